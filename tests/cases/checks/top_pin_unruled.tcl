# ============================================================================
# top_pin_unruled.tcl  Spare port that no pin rule names
# ============================================================================

read_db $::env(CASE_INPUT)
set chip_block [ord::get_db_block]
set net [odb::dbNet_create $chip_block spare_out]
set bterm [odb::dbBTerm_create $net spare_out]
$bterm setIoType OUTPUT
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M4] 0 30000 84 30024
$bpin setPlacementStatus PLACED
write_db $::env(CASE_OUTPUT)
