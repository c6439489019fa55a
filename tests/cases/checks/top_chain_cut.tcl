# ============================================================================
# top_chain_cut.tcl  Scan input 0 of quadrant 2 left open
# ============================================================================

read_db $::env(CASE_INPUT)
[[[ord::get_db_block] findInst u_quadrant2] findITerm {scan_in[0]}] disconnect
write_db $::env(CASE_OUTPUT)
