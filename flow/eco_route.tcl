# incremental routing after an ECO
# Before its edits, the caller saves the routed database unchanged as
# $eco_snapshot, removes the fillers and starts the incremental global
# route. It names the list of rerouted nets in $eco_nets_file.
set block [ord::get_db_block]
set snapshot [odb::dbDatabase_create]
odb::read_db $snapshot $eco_snapshot
set old_block [[$snapshot getChip] getBlock]

proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
          set layer [$layer getName]
        }
        lappend shapes [list [$mterm getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}

# placement
# Cells that kept their master or took one of the same size are locked, so
# that the legalizer moves only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  set old [$old_block findInst [$inst getName]]
  if {$old eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set master [$inst getMaster]
  set old_master [$old getMaster]
  if {[$master getWidth] == [$old_master getWidth] && [$master getHeight] == [$old_master getHeight]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# touched nets
# A net is touched when it gained or lost a pin, or when one of its pins
# moved or changed shape. A master swap between flavors of one cell, which
# differ only in implant layers, keeps every pin.
set touched [dict create]
set same_pins [dict create]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set old [$old_block findInst [$inst getName]]
  set moved_pins 1
  if {$old ne "NULL" && [$inst getLocation] eq [$old getLocation] && [$inst getOrient] eq [$old getOrient]} {
    set pair [list [$master getName] [[$old getMaster] getName]]
    if {![dict exists $same_pins $pair]} {
      dict set same_pins $pair [expr {[pin_shapes $master] eq [pin_shapes [$old getMaster]]}]
    }
    set moved_pins [expr {![dict get $same_pins $pair]}]
  }
  if {$old ne "NULL" && $moved_pins && [$master getType] ne "CORE_SPACER"} {
    incr moved
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set old_net NULL
    if {$old ne "NULL"} {
      set old_iterm [$old findITerm [[$iterm getMTerm] getName]]
      if {$old_iterm ne "NULL"} {
        set old_net [$old_iterm getNet]
      }
    }
    if {$old_net ne "NULL" && ($net eq "NULL" || [$net getName] ne [$old_net getName])} {
      set former [$block findNet [$old_net getName]]
      if {$former ne "NULL"} {
        dict set touched [$former getName] 1
      }
    }
    if {$net eq "NULL"} {
      continue
    }
    if {$moved_pins || $old_net eq "NULL" || [$net getName] ne [$old_net getName]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach bterm [$block getBTerms] {
  set old [$old_block findBTerm [$bterm getName]]
  set net [$bterm getNet]
  if {$net ne "NULL" && ($old eq "NULL" || [$old getNet] eq "NULL" || [[$old getNet] getName] ne [$net getName])} {
    dict set touched [$net getName] 1
  }
}
foreach net [$block getNets] {
  if {[$old_block findNet [$net getName]] eq "NULL"} {
    dict set touched [$net getName] 1
  }
}
odb::dbDatabase_destroy $snapshot

# Nets named in LPC_ECO_REROUTE_NETS (a file of net names, '#' starts a
# comment) are routed again although the repair did not touch them: nets at
# a sign-off DRC marker of a rule that the router does not model. A name may
# be followed by 'keepout LAYER X0 Y0 X1 Y1' (um): an obstruction on that
# layer over the box while the router runs, so that it cannot put the
# marker's shape back where it was. The obstructions are removed before the
# database is saved.
set keepouts {}
set obstructions_before [$block getObstructions]
if {[info exists ::env(LPC_ECO_REROUTE_NETS)] && $::env(LPC_ECO_REROUTE_NETS) ne ""} {
  set names_file [open $::env(LPC_ECO_REROUTE_NETS)]
  foreach line [split [read $names_file] "\n"] {
    set words [string trim [lindex [split $line "#"] 0]]
    if {$words eq ""} {
      continue
    }
    set name [lindex $words 0]
    if {[$block findNet $name] eq "NULL"} {
      error "eco route: net $name of $::env(LPC_ECO_REROUTE_NETS) is not in the block"
    }
    if {[llength $words] > 1} {
      if {[llength $words] != 7 || [lindex $words 1] ne "keepout"} {
        error "eco route: line '$words' of $::env(LPC_ECO_REROUTE_NETS) is neither a net nor a net with 'keepout LAYER X0 Y0 X1 Y1'"
      }
      lassign [lrange $words 2 end] layer_name x0 y0 x1 y1
      set layer [[ord::get_db_tech] findLayer $layer_name]
      if {$layer eq "NULL"} {
        error "eco route: layer $layer_name of $::env(LPC_ECO_REROUTE_NETS) is not in the technology"
      }
      set dbu [$block getDbUnitsPerMicron]
      set box {}
      foreach value [list $x0 $y0 $x1 $y1] {
        if {![string is double -strict $value]} {
          error "eco route: '$value' in line '$words' of $::env(LPC_ECO_REROUTE_NETS) is not a number"
        }
        lappend box [expr {round($value * $dbu)}]
      }
      lappend keepouts [odb::dbObstruction_create $block $layer {*}$box]
      puts "eco route: $name routed again with $layer_name kept out of $x0 $y0 $x1 $y1 um"
    }
    dict set touched $name 1
    puts "eco route: $name routed again as $::env(LPC_ECO_REROUTE_NETS) asks"
  }
  close $names_file
}

set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco route: $moved cells placed again, [llength $rerouted] nets to route"

global_route -end_incremental

# detailed routing
# The stock step's arguments. On a routed block the router can stop with
# DRT-1231 on a pin without an access point, also on a net that the ECO
# did not touch. That net loses its wires too, and the router runs again.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
lappend route_args -verbose 1 -drc_report_iter_step 5 \
  -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log
set_propagated_clock [all_clocks]

for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt > 3 || ![string match "*DRT-1231*" $message$output]} {
    error $message
  }

  # The error names the pin or the net. Words of its lines that name a pin
  # or a net of the block are taken.
  set blocked {}
  foreach line [split $output \n] {
    if {![string match "*DRT-1231*" $line]} {
      continue
    }
    foreach word [regexp -all -inline {[^\s'"(),:;]+} $line] {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend blocked [[$iterm getNet] getName]
      } elseif {[$block findNet $word] ne "NULL"} {
        lappend blocked $word
      }
    }
  }
  if {$blocked eq {}} {
    error "eco route: no net found after $message"
  }
  foreach name [lsort -unique $blocked] {
    set net [$block findNet $name]
    puts "eco route: $name has a pin without access, routed again"
    lappend rerouted $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {![design_is_routed]} {
  error "eco route: unrouted nets are left"
}
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
if {[llength [[ord::get_db_block] getObstructions]] != [llength $obstructions_before]} {
  error "eco route: the block has [llength [[ord::get_db_block] getObstructions]] obstructions after the route, [llength $obstructions_before] before it"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set stream [open $eco_nets_file w]
puts $stream [join [lsort -unique $rerouted] \n]
close $stream
puts "eco route: [llength [lsort -unique $rerouted]] nets routed again, listed in $eco_nets_file"
