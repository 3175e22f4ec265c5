# expect: pins face west, expected east
set block [ord::get_db_block]
set macro [$block findInst {g_lane\[3\].u_trace.u_data_ram.u_macro}]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
