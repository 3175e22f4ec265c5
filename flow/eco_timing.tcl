# timing rounds of the functional ECO, on its routed database
# The functional ECO repairs its patch with parasitics estimated from
# placement. Routed, the copied cones' wires are longer: on the signed-off
# base, sign-off then read setup -42.0 ps at SS on 8 endpoints and 2 slew
# pins over the limit, all on paths through the patch. Two rounds follow,
# each from the routed database's own extraction (LPC_ECO_ROUND):
#   route  repairs the patch alone again, with every other cell and net held
#          as in the first repair, and routes the nets that it changed;
#   swap   only swaps flavors (LVT to SLVT) on the paths still short, old
#          cells included, which keeps every cell where it is and every pin
#          shape, so that nothing is routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set round $::env(LPC_ECO_ROUND)
if {$round ni {route swap}} {
  utl::error FLW 971 "eco timing: LPC_ECO_ROUND is '$round', not route or swap"
}
set spef $results/5_eco_$round.spef
set eco_snapshot $results/5_eco_before_$round.odb

# extraction
# Extraction rewrites the wires, so it runs in a session of its own, and the
# routed database is kept as it is for the comparison after the round.
if {$::env(LPC_ECO_STEP) eq "extract"} {
  file copy -force $results/5_route.odb $eco_snapshot
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# timing
# Read back from the SPEF for each corner, as the timing ECO of the base
# does. Nets that the repair changes lose their extracted parasitics and
# are estimated by the repairs; a session that estimated every net from
# placement first stopped at the first repair (EST-0104, inconsistent
# parasitics state).
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
proc report_eco_timing {stage} {
  puts "eco timing: $stage"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
}
report_eco_timing "routed, extracted"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded
report_check_types -max_slew -violators

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [list [$mterm getName] [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# flavor swaps
# After the route round on the signed-off base, 2 endpoints of the register
# file's read path still missed by up to 5.8 ps at SS: the copied read mux
# adds three loads to an inverter of the old address decode. Flavor swaps
# change no cell's place or pins, so the routed wires stay valid.
if {$round eq "swap"} {
  set_dont_use $::env(DONT_USE_CELLS)
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  # A swap marks the cell's nets for the global router, which crashed the
  # first trial (signal 11 in GlobalRouter::addDirtyNet) until the router's
  # incremental mode was started; this session's wires are not saved.
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(LPC_ECO_SWAP_MARGIN) -repair_tns 100 -sequence vt_swap \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp \
    -match_cell_footprint -verbose
  set swaps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      utl::error FLW 972 "eco timing: the swap round added $name"
    }
    lassign [dict get $before $name] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      utl::error FLW 973 "eco timing: the swap round moved $name"
    }
    set new_master [$inst getMaster]
    if {[$new_master getName] ne $master} {
      set old_master [[ord::get_db] findMaster $master]
      if {[$new_master getWidth] != [$old_master getWidth] || [pin_shapes $new_master] ne [pin_shapes $old_master]} {
        utl::error FLW 974 "eco timing: $name went from $master to [$new_master getName], whose pins differ"
      }
      puts "eco timing: $name $master -> [$new_master getName]"
      lappend swaps $name [$new_master getName]
    }
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    utl::error FLW 975 "eco timing: the swap round removed cells"
  }
  puts "eco timing: [expr {[llength $swaps] / 2}] cells swapped"
  report_eco_timing "after the flavor swaps"
  write_verilog $results/5_eco_timed.v

  # The router's incremental mode destroys the wires of every net that a
  # swap marks: in the first run, sign-off found 102 nets without
  # parasitics. The swaps are therefore made again on a copy of the routed
  # database that no router watches, and that copy is saved, after a check
  # that every net kept its wires (the size of each wire's encoding; in Tcl,
  # getLength gives a pointer).
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $eco_snapshot
  set copy_block [[$copy getChip] getBlock]
  set lengths [dict create]
  foreach net [$copy_block getNets] {
    set wire [$net getWire]
    dict set lengths [$net getName] [expr {$wire eq "NULL" ? "none" : [list [$wire length] [$wire count]]}]
  }
  foreach {name master} $swaps {
    set inst [$copy_block findInst $name]
    if {$inst eq "NULL" || ![$inst swapMaster [$copy findMaster $master]]} {
      utl::error FLW 976 "eco timing: $name could not take $master in the routed copy"
    }
  }
  # LPC_ECO_SWAP_SPOIL names a net whose wires are destroyed here, as the
  # bad case of the check below (make eco-timing-case).
  if {[info exists ::env(LPC_ECO_SWAP_SPOIL)] && $::env(LPC_ECO_SWAP_SPOIL) ne ""} {
    odb::dbWire_destroy [[$copy_block findNet $::env(LPC_ECO_SWAP_SPOIL)] getWire]
  }
  foreach net [$copy_block getNets] {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? "none" : [list [$wire length] [$wire count]]}]
    if {![dict exists $lengths [$net getName]] || [dict get $lengths [$net getName]] ne $length} {
      utl::error FLW 977 "eco timing: net [$net getName] lost or changed its wires in the routed copy"
    }
  }
  odb::write_db $copy $results/5_eco.odb
  odb::write_db $copy $results/5_route.odb
  puts "eco timing: [dict size $lengths] nets keep their wires"
  puts "eco timing: saved routed database"
  exit
}

# the patch
# Every cell that the start database of the ECO lacks belongs to the patch:
# the copied cones and the first round's repair cells.
set source_db [odb::dbDatabase_create]
odb::read_db $source_db $results/5_eco_source.odb
set source_block [[$source_db getChip] getBlock]
remove_fillers
set patch [dict create]
foreach inst [$block getInsts] {
  if {[$source_block findInst [$inst getName]] eq "NULL"} {
    dict set patch [$inst getName] 1
  }
}
odb::dbDatabase_destroy $source_db
puts "eco timing: [dict size $patch] patch cells"
global_route -start_incremental

# held cells and nets, as in the first round
# Only nets with a pin of the patch are free, except the leaf clock nets
# that the new flops joined. The old cells on free nets stay free, since a
# held cell's pins cannot take a buffer, and get their masters back after
# the repair.
set_dont_use $::env(DONT_USE_CELLS)
set held {}
set free_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net isSpecial]} {
    continue
  }
  set free 0
  foreach iterm [$net getITerms] {
    if {[dict exists $patch [[$iterm getInst] getName]]} {
      set free [expr {[[$iterm getMTerm] getName] eq "CLK" ? -1 : max($free, 1)}]
      if {$free < 0} {
        break
      }
    }
  }
  if {$free == 1} {
    lappend free_nets $net
  } else {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set neighbours [dict create]
foreach net $free_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $patch [$inst getName]]} {
      dict set neighbours [$inst getName] [[$inst getMaster] getName]
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $patch $name] && ![dict exists $neighbours $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "eco timing: [llength $free_nets] nets and [dict size $neighbours] neighbour cells free for the repair"

# repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design -slew_margin $::env(LPC_ECO_SLEW_MARGIN) -cap_margin $::env(LPC_ECO_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(LPC_ECO_SETUP_MARGIN) -repair_tns 100 \
  -sequence "vt_swap,sizeup,buffer" -skip_pin_swap -skip_gate_cloning -verbose
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(LPC_ECO_HOLD_MARGIN) -verbose
set_dont_use $hold_cells

foreach object $held {
  $object setDoNotTouch 0
}
set restored 0
dict for {name master} $neighbours {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
puts "eco timing: $restored neighbour cells given back their masters"
report_eco_timing "after repair, changed nets estimated"

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    incr added
  }
}
puts "eco timing: $added cells added by the repair"
write_verilog $results/5_eco_timed.v

# routing of the changed nets, against the first round's routed database
set eco_nets_file $::env(REPORTS_DIR)/5_eco_route_nets.txt
set ::lpc_eco_full_reroute 0
source [file join [file dirname $::env(LPC_FLOW)] eco eco_route_hooks.tcl]
source $::env(LPC_FLOW)/eco_route.tcl

orfs_write_db $results/5_eco.odb
orfs_write_db $results/5_route.odb
puts "eco timing: saved routed database"
