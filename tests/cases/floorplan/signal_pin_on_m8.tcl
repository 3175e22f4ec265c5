# expect: outside the routing layers
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm xtrig_out] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm xtrig_out]]
odb::dbBox_create $pin [[$block getTech] findLayer M8] $x1 $y1 $x2 $y2
$pin setPlacementStatus PLACED
