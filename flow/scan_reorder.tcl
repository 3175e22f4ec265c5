# Each chain keeps its flops, but is ordered again along the built tree:
# flops on one leaf net follow each other in a serpentine, so neighbors share
# a clock buffer. The leaf groups follow each other from the latest clock to
# the earliest, so that where the chain changes leaf the capturing flop is
# clocked no later than the launching one. In the serpentine of their
# centers, 477 of the 1,422 hold buffers after the tree of release 1.0 were
# on shift paths between leaves.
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
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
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

# A port buffer at the core edge beside its pin, on a net of its own. The
# path that led to scan_out before is left to the clean-up below, because its
# buffers can also drive functional loads.
proc lpc_port_buffer {block bterm name} {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {[$core xMax] - 4 * [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# functional connections, which the reorder must leave as they are
set connections {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [[$iterm getMTerm] getName] ne "SI"} {
      dict set connections [list [$inst getName] [[$iterm getMTerm] getName]] [list [$net getId] [$net getName]]
    }
  }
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
    set inner {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      lappend inner [concat [lpc_serpentine_key $x $y $column_width] [list $inst]]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $inner]] {
      lappend ordered [lindex $entry 2]
    }
    set arrival [lpc_arrival [[lindex $members 0] findITerm CLK]]
    lappend keyed [list $arrival $leaf $ordered]
  }

  set order {}
  foreach entry [lsort -real -decreasing -index 0 [lsort -index 1 $keyed]] {
    set order [concat $order [lindex $entry 2]]
  }
  if {[lpc_first_stage [lindex $order end]]} {
    set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
  }

  # restitch from the chain's input, through a port buffer
  set previous [[[lindex $flops 0] findITerm SI] getNet]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {[$scan_in getNet] eq $previous} {
    set buffer [lpc_port_buffer $block $scan_in "lpc_scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block "lpc_scan_in_$chain"]
    [$buffer findITerm Y] connect $previous
  }
  set old_nets {}
  foreach inst $order {
    set si [$inst findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out from the new last flop through a port buffer
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  lappend old_nets [$scan_out getNet]
  $scan_out disconnect
  set buffer [lpc_port_buffer $block $scan_out "lpc_scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  set output [odb::dbNet_create $block "lpc_scan_out_$chain"]
  [$buffer findITerm Y] connect $output
  $scan_out connect $output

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

source [file join [file dirname [info script]] dead_buffers.tcl]

# every functional pin on the net that it had before
set changed 0
dict for {key old} $connections {
  lassign $key inst_name pin
  lassign $old id name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || [$net getId] != $id} {
    puts "scan reorder: $inst_name/$pin moved from $name"
    incr changed
  }
}
if {$changed} {
  utl::error FLW 928 "scan reorder changed $changed functional connections"
}
