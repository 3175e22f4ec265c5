# Scan flops are stitched by their global placement. Chains 0 to 14 take the
# core_clk flops along a serpentine of narrow columns from west to east, cut
# into equal parts, and chain 15 takes the apb_clk flops. SDFH has only QN, so
# every stage inverts the shifted data.
if {!$::env(LPC_SCAN_SWAP)} {
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 15
set apb_chain 15
set column_width [expr {4.0 * $dbu}]

proc lpc_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc lpc_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# flops by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [lpc_clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set entry [list $inst [expr {$x / $column_width}] $y]
  switch -- $root {
    core_clk { lappend core_flops $entry }
    apb_clk  { lappend apb_flops $entry }
    default  { utl::error FLW 920 "scan flop [$inst getName] is clocked from '$root', not from core_clk or apb_clk" }
  }
}

# serpentine: north to south in even columns, south to north in odd ones
proc lpc_serpentine {flops} {
  set keyed {}
  foreach entry $flops {
    lassign $entry inst column y
    set column [expr {int($column)}]
    lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, whose output is
# unsettled after a capture.
proc lpc_first_stage {inst} {
  return [regexp {u_sync\.stage|_sync\.stage} [$inst getName]]
}

proc lpc_stitch {block chain flops} {
  set count [llength $flops]
  if {$count < 2} {
    utl::error FLW 921 "scan chain $chain has $count flops"
  }
  if {[lpc_first_stage [lindex $flops end]]} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 922 "scan ports of chain $chain not found"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }

  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [lpc_net_of $block [$inst findITerm QN] "lpc_scan_[$inst getId]"]
  }

  # The output port was tied low in the RTL. Its tie cell goes, and the
  # port takes the last flop's output net.
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    set iterms [$old getITerms]
    if {[llength [$old getBTerms]] == 0 && [llength $iterms] == 1 \
        && [string match TIE* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
      odb::dbNet_destroy $old
    }
  }
  if {[llength [$previous getBTerms]]} {
    utl::error FLW 923 "last flop of chain $chain already drives a port"
  }
  $scan_out connect $previous
  puts [format "scan stitch: chain %2d, %5d flops, ends on %s" $chain $count [[lindex $flops end] getName]]
}

# core chains, equal parts of the serpentine
set order [lpc_serpentine $core_flops]
set total [llength $order]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lpc_stitch $block $chain [lrange $order $first $last]
}

# apb chain
lpc_stitch $block $apb_chain [lpc_serpentine $apb_flops]
puts "scan stitch: [llength $core_flops] core_clk flops in $core_chains chains, [llength $apb_flops] apb_clk flops in one"
