# ============================================================================
# top_start_utilization.tcl  Core cut by a tenth of its height
# ============================================================================

read_db $::env(CASE_INPUT)
set chip_block [ord::get_db_block]
set core [$chip_block getCoreArea]
set smaller [odb::Rect]
$smaller init [$core xMin] [expr {[$core yMin] + [$core dy] / 10}] [$core xMax] [$core yMax]
$chip_block setCoreArea $smaller
write_db $::env(CASE_OUTPUT)
