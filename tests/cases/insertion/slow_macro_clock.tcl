# expect: latest macro clock pin g_lane[0].u_trace.u_data_ram.u_macro/clk at
set block [ord::get_db_block]
set pin [[$block findInst {g_lane\[0\].u_trace.u_data_ram.u_macro}] findITerm clk]
set master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_SL]
lassign [$pin getAvgXY] found x y
set net [$pin getNet]
$pin disconnect
for {set index 0} {$index < 16} {incr index} {
  set buffer [odb::dbInst_create $block $master slow_clock_buffer_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block slow_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$pin connect $net
