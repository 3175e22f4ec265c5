# Buffers whose output reaches no pin are removed, over and over, so that a
# chain of them left behind by a rewired path goes as a whole. A net that has
# lost its port keeps its name otherwise, which a netlist then shows as a
# second driver of the port.
set block [ord::get_db_block]
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}

set renamed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && [$bterm getNet] ne $net && [llength [$net getBTerms]] == 0} {
    $net rename "lpc_former_[string map {[ _ ] {}} [$bterm getName]]"
    incr renamed
  }
}
puts "dead buffers: $removed removed, $renamed nets renamed"
