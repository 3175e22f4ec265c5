# Each chain keeps its flops, but is ordered again along the built tree:
# flops on one leaf net follow each other, and the leaf groups follow the
# serpentine of their centers. Neighbors in the chain then share a clock
# buffer, so shift paths need hold buffers only where the chain changes leaf.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {4.0 * $dbu}]

proc lpc_serpentine_key {x y column_width} {
  set column [expr {int($x / $column_width)}]
  return [list $column [expr {$column % 2 ? $y : -$y}]]
}

proc lpc_first_stage {inst} {
  return [regexp {_sync\.stage} [$inst getName]]
}

proc lpc_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# flops from scan_in to scan_out, through the buffers that repair put on the
# shift nets
proc lpc_chain_flops {block chain} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set frontier [list $net]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set frontier [list [[$inst findITerm QN] getNet]]
        break
      } elseif {[$iterm isInputSignal] && [lpc_is_buffer $inst]} {
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
    if {[llength $flops] > 100000} {
      utl::error FLW 924 "scan chain $chain does not end"
    }
  }
  return $flops
}

# the pin that carries the last flop's output toward scan_out
proc lpc_chain_tail {block chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [$bterm getNet]
  set tail $bterm
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 926 "scan_out\[$chain\] has no driver"
    }
    if {![lpc_is_buffer $driver]} {
      return $tail
    }
    set tail [$driver findITerm A]
    set net [$tail getNet]
  }
  utl::error FLW 927 "scan_out\[$chain\] is behind more than 64 buffers"
}

for {set chain 0} {$chain < 16} {incr chain} {
  set flops [lpc_chain_flops $block $chain]

  # leaf groups, each with its center
  set groups {}
  foreach inst $flops {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set inner {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend inner [concat [lpc_serpentine_key $x $y $column_width] [list $inst]]
    }
    set center [lpc_serpentine_key [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $column_width]
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $inner]] {
      lappend ordered [lindex $entry 2]
    }
    lappend keyed [concat $center [list $ordered]]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    set order [concat $order [lindex $entry 2]]
  }
  if {[lpc_first_stage [lindex $order end]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  # restitch, with the output path moved to the new last flop
  set tail [lpc_chain_tail $block $chain]
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  set old_nets {}
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if {[llength [$previous getBTerms]]} {
    utl::error FLW 925 "last flop of chain $chain already drives a port"
  }
  $tail disconnect
  $tail connect $previous

  # buffers of the old order that now drive nothing
  set removed 0
  foreach net $old_nets {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      set driver [[lindex [$net getITerms] 0] getInst]
      if {![lpc_is_buffer $driver]} {
        break
      }
      set input [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
  puts [format "scan reorder: chain %2d, %5d flops on %4d leaf nets, %d buffers removed" \
    $chain [llength $order] [dict size $groups] $removed]
}
