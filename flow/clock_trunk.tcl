# core clock trunk
# The trunk runs from core_clk down the channel nearest the pin to the
# middle row, along the middle row to every channel, the front end and the
# east strip, and ends in taps. Each tap buffer drives the registers and
# clock gates of one region, and the tree builder is run on the tap nets
# alone, so that no builder net spans a macro column. Near taps are delayed
# after the builder has run (clock_taps.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]

# macro columns and the middle row
set columns {}
set ring_tops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  lappend columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  if {[string match *u_ring* [$inst getName]]} {
    lappend ring_tops [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
  }
}
set merged {}
foreach column [lsort -real -index 0 $columns] {
  lassign $column x1 x2
  if {[llength $merged] && $x1 <= [lindex $merged end 1] + 0.5} {
    lset merged end 1 [expr {max([lindex $merged end 1], $x2)}]
  } else {
    lappend merged [list $x1 $x2]
  }
}
set channels {}
for {set i 1} {$i < [llength $merged]} {incr i} {
  set x1 [lindex $merged [expr {$i - 1}] 1]
  set x2 [lindex $merged $i 0]
  lappend channels [expr {($x1 + $x2) / 2}]
}
set front_end_x2 [lindex $merged 0 0]
set east_x1 [lindex $merged end 1]

# The middle row is the gap between the second and third ring macro.
set ring_edges [lsort -real $ring_tops]
set middle_y [expr {([lindex $ring_edges 3] + [lindex $ring_edges 4]) / 2}]
set north_y [expr {($middle_y + $core_y2) / 2}]
set south_y [expr {($core_y1 + $middle_y) / 2}]
puts [format "clock trunk: front end to %.2f, channels at %s, east strip from %.2f, middle row at %.2f" \
  $front_end_x2 [join [lmap x $channels {format %.2f $x}] " "] $east_x1 $middle_y]

proc lpc_trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x * $dbu) - [$master getWidth] / 2}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# sinks of the root net
set root [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$root getITerms] {
  lassign [$iterm getAvgXY] found x y
  lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The trunk drops to the middle row in the channel next to the front end,
# which holds most registers, so that the front end is one hop from the
# drop. Two buffers at the foot of the drop feed the west and east halves,
# each over a single long wire. The east strip is two hops away, with a
# repeater in the third channel.
set drop_x [lindex $channels 0]
set net [lpc_trunk_buffer lpc_trunk_root $trunk_master $drop_x [expr {$core_y2 - 3.0}] $root]
set west_center [lpc_trunk_buffer lpc_trunk_center_west $trunk_master $drop_x $middle_y $net]
set east_center [lpc_trunk_buffer lpc_trunk_center_east $trunk_master $drop_x $middle_y $net]
set front_end_x [expr {($core_x1 + $front_end_x2) / 2}]
set east_x [expr {($east_x1 + $core_x2) / 2}]
set front_end [lpc_trunk_buffer lpc_trunk_west $trunk_master $front_end_x $middle_y $west_center]
set repeater_x [lindex $channels 2]
set repeater [lpc_trunk_buffer lpc_trunk_east_0 $trunk_master $repeater_x $middle_y $east_center]
set east [lpc_trunk_buffer lpc_trunk_east_1 $trunk_master $east_x $middle_y $repeater]

# channel branches
# Each channel's branch buffer drives the channel's two taps. The second
# channel, which is early, hangs on the branch of the first, so the west
# spine carries only the front end and one branch.
set taps {}
set index 0
foreach x $channels feed [list $west_center chain $repeater $repeater] {
  if {$feed eq "chain"} {
    set feed $branch
  }
  set branch [lpc_trunk_buffer lpc_trunk_branch_$index $trunk_master $x $middle_y $feed]
  foreach y [list $north_y $south_y] {
    set net [lpc_trunk_buffer lpc_tap_$index $tap_master $x $y $branch]
    lappend taps [list $net $x $y]
    incr index
  }
}
foreach y [list $north_y $south_y] {
  set net [lpc_trunk_buffer lpc_tap_$index $tap_master $east_x $y $east]
  lappend taps [list $net $east_x $y]
  incr index
}

# front end taps
# The front end gets two columns of four taps, fed from a node north and
# south of the middle row.
set quarter [expr {($front_end_x2 - $core_x1) / 4}]
set rows [expr {($core_y2 - $core_y1) / 8}]
foreach half {north south} y [list $north_y $south_y] {
  set feed [lpc_trunk_buffer lpc_trunk_front_$half $trunk_master $front_end_x $y $front_end]
  foreach dy [list $rows [expr {-$rows}]] {
    foreach x [list [expr {$core_x1 + $quarter}] [expr {$front_end_x2 - $quarter}]] {
      set net [lpc_trunk_buffer lpc_tap_$index $tap_master $x [expr {$y + $dy}] $feed]
      lappend taps [list $net $x [expr {$y + $dy}]]
      incr index
    }
  }
}

# every sink onto its nearest tap
# A sink over a macro column can only sit in the middle row, which the
# taps of the channels on either side reach without crossing a macro.
set counts {}
foreach sink $sinks {
  lassign $sink iterm x y
  set best ""
  set best_distance 1e9
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    set front_end_tap [expr {$tap_x < $front_end_x2}]
    set front_end_sink [expr {$x < $front_end_x2}]
    if {$front_end_tap != $front_end_sink} {
      continue
    }
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm disconnect
  $iterm connect $best
  dict incr counts [$best getName]
}

dict for {name count} $counts {
  puts "clock trunk: $name drives $count sinks"
}

# the builder works on the tap nets alone
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join [concat [lmap tap $taps {[lindex $tap 0] getName}] apb_clk]]}"
puts "clock trunk: [llength $taps] taps"
detailed_placement
