# expect: pin core_clk:
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
lassign [list [$box yMin] [$box yMax] [expr {[$box xMax] - [$box xMin]}]] y1 y2 width
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm core_clk]]
odb::dbBox_create $pin $layer $middle $y1 [expr {$middle + $width}] $y2
$pin setPlacementStatus PLACED
