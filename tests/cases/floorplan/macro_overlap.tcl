# expect: overlaps
set block [ord::get_db_block]
set ring [$block findInst {g_chan\[1\].u_ring.u_ram.u_macro}]
set lower [[$block findInst {g_chan\[2\].u_ring.u_ram.u_macro}] getBBox]
$ring setPlacementStatus PLACED
$ring setLocation [$lower xMin] [expr {[$lower yMin] + 10000}]
$ring setPlacementStatus FIRM
