# ============================================================================
# pin_high_layer.tcl  Tile pin moved up to M6
# ============================================================================

read_db $::env(CASE_INPUT)
set chip_block [ord::get_db_block]
set bterm [$chip_block findBTerm {tile_write[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
odb::dbBPin_destroy $bpin

set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M6] {*}$bounds
$bpin setPlacementStatus PLACED
write_db $::env(CASE_OUTPUT)
