# functional ECO on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_source.odb 5_eco_source.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# netlist for the patch
# The patch is computed outside OpenROAD from this netlist, with the
# Liberty files of the flow.
if {$::env(LPC_ECO_STEP) eq "netlist"} {
  write_verilog $results/5_eco_layout.v
  set stream [open $results/5_eco_liberty.txt w]
  puts $stream [join $::env(LIB_FILES) \n]
  close $stream
  # cell centres (um), by which the patch picks the nearest of several
  # copies of a signal
  set dbu [$block getDbUnitsPerMicron]
  set stream [open $results/5_eco_positions.txt w]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $stream [format "%s %.3f %.3f" [$inst getName] \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  close $stream
  exit
}

# start of the ECO
# The database as it was routed stays as it is, for the count of changed
# cells and for the routing of the changed nets.
set eco_snapshot $results/5_eco_source.odb
set memory [exec awk {/^MemAvailable/ {print int($2 / 1048576)}} /proc/meminfo]
set route [expr {[file exists $::env(LPC_FLOW)/eco_route.tcl] && $memory >= 30
  && !([info exists ::env(LPC_ECO_ROUTE)] && $::env(LPC_ECO_ROUTE) eq "0")}]
remove_fillers
if {$route} {
  global_route -start_incremental
}

proc lpc_eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 961 "eco: net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc lpc_eco_cell {name master pins} {
  set block [ord::get_db_block]
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    utl::error FLW 962 "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $cell_master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "eco: cell $name exists already"
  }
  foreach {pin net_name} $pins {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      utl::error FLW 964 "eco: net $net_name of $name/$pin not found"
    }
    [$inst findITerm $pin] connect $net
  }
  lappend ::lpc_eco_cells $inst
}

proc lpc_eco_reconnect {inst_name pin old_name new_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 965 "eco: cell $inst_name not found"
  }
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $old_name} {
    utl::error FLW 966 "eco: $inst_name/$pin is not on $old_name"
  }
  $iterm disconnect
  $iterm connect [$block findNet $new_name]
  lappend ::lpc_eco_touched $old_name
}

proc lpc_eco_remove {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 967 "eco: cell $inst_name not found"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
      utl::error FLW 968 "eco: $inst_name still drives [$net getName]"
    }
    lappend ::lpc_eco_touched [$net getName]
  }
  odb::dbInst_destroy $inst
}

# edits
set ::lpc_eco_cells {}
set ::lpc_eco_touched {}
source $results/5_eco_edits.tcl

# Emptied nets are destroyed in the order of their names. Their IDs go back
# to the database's free list, last first, to the nets that the repair
# creates, and so set the order in which the routers take those nets.
# Sorted as Tcl handles, which spell the address from its low byte up, the
# order changed from run to run.
set emptied 0
foreach name [lsort -unique $::lpc_eco_touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: [llength $::lpc_eco_cells] cells added, $emptied nets emptied"

# placement
# A new cell goes three quarters of the way from its drivers to its loads,
# taken in reverse order from the registers back, so that a cone copied
# whole gathers at the register that it feeds. Placed at the mean of all its
# neighbours, lane 7's stop logic zig-zagged across the die and still missed
# setup by 116 ps after the repair, and placed on its loads alone, it needed
# 107 repair buffers. Legalization later moves only new cells, since every
# other cell is locked.
proc lpc_pin_mean {inst outputs} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] != $outputs || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced] || (!$outputs && ![$other isOutputSignal])} {
        continue
      }
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {$outputs} {
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          lappend xs $x
          lappend ys $y
        }
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {double([tcl::mathop::+ {*}$xs]) / [llength $xs]}] \
    [expr {double([tcl::mathop::+ {*}$ys]) / [llength $ys]}]]
}

proc lpc_eco_place {inst} {
  set loads [lpc_pin_mean $inst 1]
  if {$loads eq {}} {
    return 0
  }
  lassign $loads x y
  set drivers [lpc_pin_mean $inst 0]
  if {$drivers ne {}} {
    set x [expr {0.75 * $x + 0.25 * [lindex $drivers 0]}]
    set y [expr {0.75 * $y + 0.25 * [lindex $drivers 1]}]
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return 1
}

set unplaced [lreverse $::lpc_eco_cells]
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    if {![lpc_eco_place $inst]} {
      lappend waiting $inst
    }
  }
  if {[llength $waiting] == [llength $unplaced]} {
    utl::error FLW 969 "eco: no placed load for [llength $waiting] cells, first [[lindex $waiting 0] getName]"
  }
  set unplaced $waiting
}

# timing of the patch
# The patch comes from synthesis without wires, and a cone copied whole can
# span the die: on the signed-off base, lane 7's new stop logic ran from the
# trace writer at the east edge to its flop in the west, unbuffered, and
# missed setup by 599.6 ps at SS. The repair may buffer and size only the
# patch, so every other cell and every net without a patch pin is held, and
# so are the leaf clock nets that the new flops joined.
set_dont_use $::env(DONT_USE_CELLS)
set patch [dict create]
foreach inst $::lpc_eco_cells {
  dict set patch [$inst getName] 1
}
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

# A held cell's pins cannot take a buffer, so the old cells on free nets
# stay free. Each keeps its master, which is put back after the repair.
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
puts "eco: [dict size $patch] patch cells, [llength $free_nets] nets and [dict size $neighbours] neighbour cells free for the repair"

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_design -verbose

# Pin swaps and cloning stop the session on a held net (ODB-0372), so the
# setup repair only swaps flavors, sizes and buffers.
repair_timing -setup -setup_margin $::env(LPC_ECO_SETUP_MARGIN) -repair_tns 100 -sequence "vt_swap,sizeup,buffer" -skip_pin_swap -skip_gate_cloning -verbose

# The hold cells are freed for hold repair alone.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(LPC_ECO_HOLD_MARGIN) -verbose
set_dont_use $hold_cells
report_worst_slack -max
report_worst_slack -min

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
puts "eco: $restored neighbour cells given back their masters"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
set snapshot [odb::dbDatabase_create]
odb::read_db $snapshot $eco_snapshot
set old_block [[$snapshot getChip] getBlock]
foreach inst [$block getInsts] {
  if {![dict exists $patch [$inst getName]] && [$old_block findInst [$inst getName]] eq "NULL"} {
    lappend ::lpc_eco_cells $inst
  }
}
odb::dbDatabase_destroy $snapshot
puts "eco: [expr {[llength $::lpc_eco_cells] - [dict size $patch]}] cells added by the repair"

write_verilog $results/5_eco_patched.v

# routing
# Without flow/eco_route.tcl, or with less than 30 GB free, the new cells
# are only legalized, with every other cell locked.
if {$route} {
  set eco_nets_file $::env(REPORTS_DIR)/5_eco_nets.txt
  set ::lpc_eco_full_reroute $::env(LPC_ECO_FULL_REROUTE)
  source [file join [file dirname $::env(LPC_FLOW)] eco eco_route_hooks.tcl]
  source $::env(LPC_FLOW)/eco_route.tcl
} else {
  puts "eco: routing left out (eco_route.tcl [expr {[file exists $::env(LPC_FLOW)/eco_route.tcl] ? "present" : "missing"}], $memory GB free)"
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::lpc_eco_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

foreach inst $::lpc_eco_cells {
  lassign [$inst getLocation] x y
  puts [format "eco: %-40s %-24s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}

orfs_write_db $results/5_eco.odb
if {$route} {
  orfs_write_db $results/5_route.odb
  file copy -force $results/5_eco_source.sdc $results/5_route.sdc
  close [open $results/5_eco_routed w]
}
puts "eco: saved [expr {$route ? "routed" : "placed"}] database"
