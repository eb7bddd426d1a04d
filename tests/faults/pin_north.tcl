# Deliberate fault for the floorplan target script: one partition pin moved to the north edge.
read_db build/bank_partition/4_placed.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set bterm [$block findBTerm {req_valid[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $bpin
set moved [odb::dbBPin_create $bterm]
odb::dbBox_create $moved $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]
$moved setPlacementStatus PLACED
write_db build/bank_partition/4_placed.odb
