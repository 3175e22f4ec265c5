# macros onto the register tree
# A macro clock pin loads as much as forty register clock pins, so each macro
# gets a buffer of its own. The buffer is fed from the ungated tree net near
# the macro whose arrival puts the macro pin about 55 ps ahead of the
# registers that drive the macro at SS. The lead shrinks to about 40 ps at FF,
# where the macro's 50 ps hold time binds.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set lead 55.0
set buffer_delay 40.0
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

# A tree net takes at most two macro buffers. Six of them on one branch net
# in the west once slowed the gated registers behind it by 25 ps.
set macro_share 2
set shared {}
set index 0
foreach entry $::lpc_macro_clocks {
  lassign $entry inst_name root_name
  set macro [$block findInst $inst_name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y

  # mean clock arrival of the registers that drive the macro
  set total 0.0
  set count 0
  set inputs [get_pins -of_objects [get_cells [string map {\\ {}} $inst_name]] -filter "direction == input"]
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
  set wanted [expr {$total / $count - $lead - $buffer_delay}]

  set best NULL
  set best_error 0
  dict for {name arrival} $tree {
    if {[string match lpc_trunk_* $name]} {
      continue
    }
    set net [$block findNet $name]
    set distance 1e9
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set distance [expr {min($distance, double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu)}]
    }
    if {$distance > $reach} {
      continue
    }
    if {[dict exists $shared $name] && [dict get $shared $name] >= $macro_share} {
      continue
    }
    set error [expr {abs($arrival + 0.5 * $distance - $wanted)}]
    if {$best eq "NULL" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 930 "no tree net of $root_name within $reach um of $inst_name"
  }
  dict incr shared [$best getName]

  # buffer just outside the macro edge that carries the pin
  set box [$macro getBBox]
  set step [expr {2 * $dbu}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - $step - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + $step}]
  }
  set buffer [odb::dbInst_create $block $buffer_master lpc_macro_clkbuf_$index]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block lpc_macro_clk_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $clock_net
  $pin connect $clock_net
  incr index
  puts [format "macro clocks: %s on %s, registers at %.0f ps, net at %.0f ps" \
    $inst_name [$best getName] [expr {$total / $count}] [dict get $tree [$best getName]]]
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
