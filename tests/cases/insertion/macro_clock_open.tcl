# expect: macro clock pin g_chan[2].u_ring.u_ram.u_macro/clk has no propagated clock arrival
set block [ord::get_db_block]
set pin [[$block findInst {g_chan\[2\].u_ring.u_ram.u_macro}] findITerm clk]
$pin disconnect
$pin connect [odb::dbNet_create $block open_macro_clock]
