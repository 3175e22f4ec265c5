# expect: west order differs
set block [ord::get_db_block]
set first [lindex [[$block findBTerm {cap1_dq[5]}] getBPins] 0]
set second [lindex [[$block findBTerm {cap1_dq[6]}] getBPins] 0]
set box [lindex [$first getBoxes] 0]
set other [lindex [$second getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
lassign [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]] u1 v1 u2 v2
odb::dbBPin_destroy $first
odb::dbBPin_destroy $second
set pin [odb::dbBPin_create [$block findBTerm {cap1_dq[5]}]]
odb::dbBox_create $pin $layer $u1 $v1 $u2 $v2
$pin setPlacementStatus PLACED
set pin [odb::dbBPin_create [$block findBTerm {cap1_dq[6]}]]
odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
$pin setPlacementStatus PLACED
