# macro clock gates onto the register tree
# A macro clock pin loads as much as forty register clock pins, and each
# macro's clock gate drives it alone. The gate is fed from the ungated tree
# net near the macro, trunk included, whose arrival puts the macro pin about
# 75 ps ahead of the registers that drive the macro at SS. Fed from the tap
# nets with a lead of 55 ps, as the macro buffers were, the gates came about
# 13 ps later than those buffers, and hold repair put 316 buffers on macro
# inputs after the tree, against 144.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster $::env(LPC_MACRO_GATE)]
set lead 75.0
set reach 40.0

proc lpc_arrival {iterm} {
  set name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property [get_pins $name] arrival_max_rise]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# taps of the trunk
source [file join [file dirname [info script]] clock_taps.tcl]

# ungated tree nets, through buffers alone, with the arrival at their loads
set tree {}
foreach entry $::lpc_macro_clocks {
  lassign $entry inst_name root_name
  set frontier [list [$block findNet $root_name]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      if {[dict exists $tree [$net getName]]} {
        continue
      }
      set arrival ""
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        if {$arrival eq ""} {
          set arrival [lpc_arrival $load]
        }
        set inst [$load getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
      if {$arrival ne ""} {
        dict set tree [$net getName] $arrival
      }
    }
    set frontier $next
  }
}

# A tree net feeds at most three macro gates. Six macro buffers on one
# branch net in the west once slowed the gated registers behind it by 25 ps.
proc lpc_macro_feed {tree shared wanted pin_x pin_y exclude} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best NULL
  set best_error 0
  dict for {name arrival} $tree {
    if {$name ne $exclude && [dict exists $shared $name] && [dict get $shared $name] >= 3} {
      continue
    }
    # distance to the box of the net's pins, which a trunk net spans in
    # straight wires
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set dx [expr {max(0, [tcl::mathfunc::min {*}$xs] - $pin_x, $pin_x - [tcl::mathfunc::max {*}$xs])}]
    set dy [expr {max(0, [tcl::mathfunc::min {*}$ys] - $pin_y, $pin_y - [tcl::mathfunc::max {*}$ys])}]
    set distance [expr {double($dx + $dy) / $dbu}]
    if {$distance > $::lpc_macro_reach} {
      continue
    }
    set error [expr {abs($arrival + 0.5 * $distance - $wanted)}]
    if {$best eq "NULL" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}
set ::lpc_macro_reach $reach

# mean clock arrival of the registers that drive each macro
set targets {}
foreach entry $::lpc_macro_clocks {
  lassign $entry inst_name root_name gate_name
  set total 0.0
  set count 0
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} $inst_name]] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend inputs $pin
    }
  }
  foreach start [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set launch [get_pins -quiet [get_full_name $start]/CLK]
    if {[llength $launch] == 1} {
      set total [expr {$total + [get_property $launch arrival_max_rise]}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 931 "no register drives $inst_name"
  }
  dict set targets $inst_name [expr {$total / $count}]
}

# first placement of each gate, with an assumed delay
# The gate goes just outside the macro edge that carries the pin, and its
# delay is then measured and the feed chosen again once.
set gate_delay 45.0
set shared {}
set feeds {}
foreach entry $::lpc_macro_clocks {
  lassign $entry inst_name root_name gate_name
  set macro [$block findInst $inst_name]
  set gate [$block findInst $gate_name]
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  set wanted [expr {[dict get $targets $inst_name] - $lead - $gate_delay}]
  set best [lpc_macro_feed $tree $shared $wanted $pin_x $pin_y ""]
  if {$best eq "NULL"} {
    utl::error FLW 930 "no tree net of $root_name within $reach um of $inst_name"
  }
  dict incr shared [$best getName]
  dict set feeds $inst_name [$best getName]

  $gate swapMaster $gate_master
  set box [$macro getBBox]
  set step [expr {2 * $dbu}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $step - [$gate_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $step}]
  }
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $best
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
}
estimate_parasitics -placement

# feeds chosen again from each gate's own delay
foreach entry $::lpc_macro_clocks {
  lassign $entry inst_name root_name gate_name
  set macro [$block findInst $inst_name]
  set gate [$block findInst $gate_name]
  set gate_clock [$gate findITerm CLK]
  set feed [dict get $feeds $inst_name]
  set delay [expr {[lpc_arrival [$macro findITerm clk]] - [lpc_arrival $gate_clock]}]
  lassign [[$macro findITerm clk] getAvgXY] found pin_x pin_y
  set wanted [expr {[dict get $targets $inst_name] - $lead - $delay}]
  set best [lpc_macro_feed $tree $shared $wanted $pin_x $pin_y $feed]
  if {[$best getName] ne $feed} {
    dict incr shared $feed -1
    dict incr shared [$best getName]
    dict set feeds $inst_name [$best getName]
    $gate_clock disconnect
    $gate_clock connect $best
  }
  puts [format "macro clocks: %s gated by %s on %s, registers at %.0f ps, net at %.0f ps, gate %.0f ps" \
    $inst_name $gate_name [$best getName] [dict get $targets $inst_name] [dict get $tree [$best getName]] $delay]
}

# constraints against the built tree
set ::clock_tree_built 1
source $::env(LPC_SDC)
source $::env(LPC_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# shift order along the tree
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# setup and hold repair
# The platform bars the hold cells (HB*xp67) with every other xp67 cell. They
# give more delay for their area than buffers, so hold repair
# may use them.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
