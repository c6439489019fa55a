# ============================================================================
# chain_cut.tcl  One SI of the core chain left open
# ============================================================================

read_db $::env(CASE_INPUT)
set chip_block [ord::get_db_block]
foreach instance [$chip_block getInsts] {
    if {[string match {tile_data\\\[200\\\]_reg} [$instance getName]]} {
        [$instance findITerm SI] disconnect
    }
}
write_db $::env(CASE_OUTPUT)
