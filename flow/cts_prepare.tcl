# clock wires on M5
set_wire_rc -clock -layer M5

# The tree builder would put the macros on a tree of their own, balanced
# apart from the registers that drive them. Each macro clock pin is behind
# its own clock gate, whose clock pin is taken off the net here and hung on
# the register tree once it is built, in place of the level above the macro.
set ::lpc_macro_clocks {}
set macro_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 932 "the clock pin of [$inst getName] is not driven by a clock gate"
  }
  set gate [$driver getInst]
  set gate_clock [$gate findITerm CLK]
  lappend ::lpc_macro_clocks [list [$inst getName] [[$gate_clock getNet] getName] [$gate getName]]
  dict set macro_gates [$gate getName] 1
  $gate_clock disconnect
}
puts "macro clocks: [llength $::lpc_macro_clocks] macro clock gates taken off the tree"

# clock gates at the taps
# A gate of the RTL can clock up to 320 registers across a channel. Built
# from one gate, such a branch came 250 ps after the ungated registers. Each
# gate is split here into copies of the same enable that clock at most 24
# registers each within 15 um, grouped by location, and every copy sits at
# its group's center, so that the gates take the place of the leaf buffers.
set lpc_gate_sinks 24
set lpc_gate_span [expr {15 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set block [ord::get_db_block]
# ICGx8DC drives its registers about 14 ps faster than ICGx4 at SS.
set gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]

proc lpc_split_sinks {sinks limit span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $limit && max($width, $height) <= $span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set parts [expr {max(2, int(ceil(double([llength $sinks]) / $limit)))}]
  set half [expr {int(round(double([llength $sinks]) * ($parts / 2) / $parts))}]
  return [concat [lpc_split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [lpc_split_sinks [lrange $sorted $half end] $limit $span]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $macro_gates [$inst getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] ne $gate} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
      }
    }
  }
  set inputs {}
  foreach pin {CLK ENA SE} {
    dict set inputs $pin [[$gate findITerm $pin] getNet]
  }
  $gate swapMaster $gate_master

  set index 0
  foreach group [lpc_split_sinks $sinks $lpc_gate_sinks $lpc_gate_span] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set center_x [expr {$sum_x / [llength $group]}]
    set center_y [expr {$sum_y / [llength $group]}]
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_tap$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [dict get $inputs $pin]
      }
      set net [odb::dbNet_create $block "[$output getName]_tap$index"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    $copy setLocation [expr {$center_x - [$gate_master getWidth] / 2}] $center_y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts "clock gates: [llength $gates] gates of the RTL, $copies copies added at the taps"
detailed_placement
check_placement

source [file join [file dirname [info script]] clock_trunk.tcl]
