# ============================================================================
# mouth_open.tcl  One channel mouth left without its blockage
# ============================================================================

read_db $::env(CASE_INPUT)
odb::dbBlockage_destroy [lindex [[ord::get_db_block] getBlockages] 0]
write_db $::env(CASE_OUTPUT)
