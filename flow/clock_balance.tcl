# The tree builder pulls each branch point toward the centroid of its sinks.
# Most ungated registers sit in the front end, so the ungated registers in
# the east hung on a 110 um wire with two repair buffers, 60 ps after the
# mean, and the far leaves of the widest branches came 40 ps late. Both are
# mended here on core_clk, before the macros are hung on the tree.
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set balance_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set balance_margin 20.0
set group_limit 8
set group_span 25.0
set group_window 15.0
set ::balance_reach 45.0
set ::balance_wire 0.5
set balance_stage 30.0
set ::balance_added_limit 1
set wide_loads 8

proc lpc_balance_distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $::dbu}]
}

proc lpc_balance_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm GCLK]
  }
  if {[string match BUF* $master]} {
    return [$inst findITerm Y]
  }
  return NULL
}

# clock cells of core_clk, the registers under each cell's input pin, and
# the nets behind a clock gate, onto which nothing is moved
proc lpc_balance_walk {block} {
  set ::balance_nets {}
  set ::balance_parent {}
  set ::balance_below {}
  set ::balance_leaf {}
  set ::balance_leaf_nets {}
  set registers {}
  set frontier [list [list [$block findNet core_clk] 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net gated
      dict set ::balance_nets [$net getId] [list $net $gated]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set output [lpc_balance_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set below [$output getNet]
          dict set ::balance_parent [$below getId] $load
          lappend next [list $below [expr {$gated || [string match ICG* [[$inst getMaster] getName]]}]]
        } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
          lappend registers $load
          dict set ::balance_leaf_nets [$net getId] 1
          if {[dict exists $::balance_parent [$net getId]]} {
            set leaf [dict get $::balance_parent [$net getId]]
            if {![lindex [dict get $::balance_nets [[$leaf getNet] getId]] 1]} {
              dict set ::balance_leaf $leaf 1
            }
          }
        }
      }
    }
    set frontier $next
  }
  set total 0.0
  foreach register $registers {
    set arrival [lpc_arrival $register]
    set total [expr {$total + $arrival}]
    set net [$register getNet]
    while {[dict exists $::balance_parent [$net getId]]} {
      set pin [dict get $::balance_parent [$net getId]]
      dict lappend ::balance_below $pin $arrival
      set net [$pin getNet]
    }
  }
  return [expr {$total / [llength $registers]}]
}

proc lpc_balance_average {pin} {
  set arrivals [dict get $::balance_below $pin]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# ungated branch net that fits the wanted arrival best
proc lpc_balance_parent {location wanted skip} {
  set best NULL
  set best_error 1e9
  dict for {id entry} $::balance_nets {
    lassign $entry net gated
    set driver [$net getFirstOutput]
    if {$gated || $driver eq "NULL" || [dict exists $skip $id] || [dict exists $::balance_leaf_nets $id]} {
      continue
    }
    if {[string match lpc_clock_balance_* [$net getName]]} {
      continue
    }
    if {[dict exists $::balance_added $id] && [dict get $::balance_added $id] >= $::balance_added_limit} {
      continue
    }
    set points [list $driver]
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [dict exists $::balance_below $load]} {
        lappend points $load
      }
    }
    foreach point $points {
      set distance [lpc_balance_distance $point $location]
      if {$distance > $::balance_reach} {
        continue
      }
      set error [expr {abs([lpc_arrival $point] + $::balance_wire * $distance - $wanted)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
  }
  return [list $best $best_error]
}

# nets under a pin, which must not feed it
proc lpc_balance_subtree {pin} {
  set found {}
  set frontier [list $pin]
  while {[llength $frontier]} {
    set next {}
    foreach load $frontier {
      set output [lpc_balance_output [$load getInst]]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      dict set found [$net getId] 1
      foreach item [$net getITerms] {
        if {[$item isInputSignal] && [dict exists $::balance_below $item]} {
          lappend next $item
        }
      }
    }
    set frontier $next
  }
  return $found
}

# buffers left without loads
proc lpc_balance_prune {net} {
  while {[llength [$net getITerms]] == 1 && [$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    puts "clock balance: [$driver getName] removed"
    dict unset ::balance_nets [$net getId]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# wide branches
# A branch net that spans a whole leaf region with a dozen loads reaches
# them 60 to 80 ps after its driver. Where its registers come late, the half
# of its loads farther from the driver gets a copy of the driver at their
# center, fed from the driver's own input net. Only the builder's own
# buffers are copied. A repair buffer on a long wire, or a driver whose
# input comes late, is left to the leaf groups below.
set mean [lpc_balance_walk $block]
set copies 0
dict for {id entry} $::balance_nets {
  lassign $entry net gated
  set driver [$net getFirstOutput]
  if {$gated || $driver eq "NULL" || [dict exists $::balance_leaf_nets $id]} {
    continue
  }
  set driver_inst [$driver getInst]
  if {![string match clkbuf_* [$driver_inst getName]]} {
    continue
  }
  if {[lpc_arrival [$driver_inst findITerm A]] > $mean - 2 * $balance_stage} {
    continue
  }
  set loads {}
  set arrivals {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [dict exists $::balance_below $load]} {
      lappend loads [list $load [lpc_balance_distance $load $driver]]
      lappend arrivals {*}[dict get $::balance_below $load]
    }
  }
  if {[llength $loads] < $wide_loads} {
    continue
  }
  if {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] < $mean + $balance_margin / 2} {
    continue
  }
  set sorted [lsort -real -index 1 $loads]
  set far [lmap load [lrange $sorted [expr {[llength $sorted] / 2}] end] {lindex $load 0}]
  set sum_x 0
  set sum_y 0
  foreach pin $far {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center_x [expr {$sum_x / [llength $far]}]
  set center_y [expr {$sum_y / [llength $far]}]
  set site [lindex $far 0]
  set site_distance 1e18
  foreach pin $far {
    lassign [$pin getAvgXY] found x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$distance < $site_distance} {
      set site $pin
      set site_distance $distance
    }
  }
  lassign [$site getAvgXY] found x y
  set copy [odb::dbInst_create $block [$driver_inst getMaster] lpc_clock_copy_$copies]
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block lpc_clock_copy_$copies]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$driver_inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach pin $far {
    $pin disconnect
    $pin connect $copy_net
  }
  puts [format "clock balance: lpc_clock_copy_%d of %s for %d of %d loads" \
    $copies [$driver_inst getName] [llength $far] [llength $loads]]
  incr copies
}
estimate_parasitics -placement

set mean [lpc_balance_walk $block]
set ::balance_added {}

# late leaves, latest first
# Late leaves are gathered by location, and each group gets a buffer fed
# from the branch net nearby whose arrival brings its registers back to the
# mean. A branch net takes one such buffer, within 45 um. Longer spurs and
# more loads on one net slowed everything else behind it.
set late {}
dict for {pin unused} $::balance_leaf {
  set average [lpc_balance_average $pin]
  if {$average > $mean + $balance_margin} {
    lappend late [list $pin $average [lpc_arrival $pin]]
  }
}
set late [lsort -real -decreasing -index 1 $late]
puts [format "clock balance: mean %.1f ps, %d leaves later than %.1f ps" $mean [llength $late] [expr {$mean + $balance_margin}]]

# groups by location and input arrival
set groups {}
set taken {}
foreach seed $late {
  lassign $seed seed_pin seed_average seed_input
  if {[dict exists $taken $seed_pin]} {
    continue
  }
  set nearby {}
  foreach other $late {
    lassign $other pin average input
    if {[dict exists $taken $pin] || abs($input - $seed_input) > $group_window} {
      continue
    }
    set distance [lpc_balance_distance $pin $seed_pin]
    if {$distance <= $group_span} {
      lappend nearby [list $pin $average $input $distance]
    }
  }
  set group [lrange [lsort -real -index 3 $nearby] 0 [expr {$group_limit - 1}]]
  foreach member $group {
    dict set taken [lindex $member 0] 1
  }
  lappend groups $group
}

# a buffer for each group
set index 0
set buffers {}
foreach group $groups {
  set sum_x 0
  set sum_y 0
  set wanted 0.0
  set skip {}
  foreach member $group {
    lassign $member pin average input
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set wanted [expr {$wanted + $input + $mean - $average}]
    set skip [dict merge $skip [lpc_balance_subtree $pin]]
  }
  set count [llength $group]
  set wanted [expr {$wanted / $count - $balance_stage}]
  set center_x [expr {$sum_x / $count}]
  set center_y [expr {$sum_y / $count}]
  set site [lindex [lindex $group 0] 0]
  set site_distance 1e18
  foreach member $group {
    lassign [[lindex $member 0] getAvgXY] found x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$distance < $site_distance} {
      set site [lindex $member 0]
      set site_distance $distance
    }
  }
  lassign [lpc_balance_parent $site $wanted $skip] parent error
  if {$parent eq "NULL" || $error > $balance_margin / 2} {
    continue
  }

  lassign [$site getAvgXY] found x y
  set buffer [odb::dbInst_create $block $balance_master lpc_clock_balance_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block lpc_clock_balance_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  dict incr ::balance_added [$parent getId]
  set old_nets {}
  foreach member $group {
    set pin [lindex $member 0]
    lappend old_nets [$pin getNet]
    $pin disconnect
    $pin connect $net
  }
  foreach old [lsort -unique $old_nets] {
    lpc_balance_prune $old
  }
  lappend buffers [list $buffer $net]
  puts [format "clock balance: lpc_clock_balance_%d for %d leaves on %s, input %.0f ps wanted" $index $count [$parent getName] $wanted]
  incr index
}
estimate_parasitics -placement

# second look at each group against the new mean
set mean [lpc_balance_walk $block]
foreach entry $buffers {
  lassign $entry buffer net
  set input [$buffer findITerm A]
  set average [lpc_balance_average $input]
  puts [format "clock balance: [$buffer getName] registers %.0f ps against %.0f" $average $mean]
  if {abs($average - $mean) <= $balance_margin / 2} {
    continue
  }
  set wanted [expr {[lpc_arrival $input] + $mean - $average}]
  set skip [lpc_balance_subtree $input]
  dict set skip [[$input getNet] getId] 1
  lassign [lpc_balance_parent $input $wanted $skip] parent error
  if {$parent eq "NULL" || $error > abs($mean - $average) / 2} {
    continue
  }
  set old [$input getNet]
  $input disconnect
  $input connect $parent
  dict incr ::balance_added [$parent getId]
  lpc_balance_prune $old
  puts [format "clock balance: [$buffer getName] moved to %s, registers %.0f ps against %.0f" [$parent getName] $average $mean]
}
estimate_parasitics -placement
puts [format "clock balance: %d buffers added, mean %.1f ps" [llength $buffers] [lpc_balance_walk $block]]
