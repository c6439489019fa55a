# ============================================================================
# top_mouth_open.tcl  Blockage at the mouth east of quadrant 1 removed
# ============================================================================

read_db $::env(CASE_INPUT)
set chip_block [ord::get_db_block]
set east [[[$chip_block findInst u_quadrant1] getBBox] xMax]
foreach blockage [$chip_block getBlockages] {
    if {[[$blockage getBBox] xMin] == $east} { odb::dbBlockage_destroy $blockage }
}
write_db $::env(CASE_OUTPUT)
