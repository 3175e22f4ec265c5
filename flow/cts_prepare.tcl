# clock wires on M5
set_wire_rc -clock -layer M5

# The tree builder would put the macros on a tree of their own, balanced
# apart from the registers that drive them. Their clock pins are taken off
# the net here and hung on the register tree once it is built.
set ::lpc_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::lpc_macro_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "macro clocks: [llength $::lpc_macro_clocks] clock pins taken off the tree"
