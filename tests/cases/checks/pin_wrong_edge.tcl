# ============================================================================
# pin_wrong_edge.tcl  Scan output pin moved to the west edge
# ============================================================================

read_db $::env(CASE_INPUT)
set chip_block [ord::get_db_block]
set bterm [$chip_block findBTerm {scan_out[0]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [[[ord::get_db] getTech] findLayer M4]
odb::dbBPin_destroy $bpin

set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer 0 40000 84 40024
$bpin setPlacementStatus PLACED
write_db $::env(CASE_OUTPUT)
