# ============================================================================
# macro_facing.tcl  West bank of a pair turned to face away
# ============================================================================

read_db $::env(CASE_INPUT)
foreach instance [[ord::get_db_block] getInsts] {
    if {[string match {g_bank\\\[0\\\]*u_macro} [$instance getName]]} {
        set location [$instance getLocation]
        $instance setPlacementStatus PLACED
        $instance setOrient R0
        $instance setLocation {*}$location
        $instance setPlacementStatus FIRM
    }
}
write_db $::env(CASE_OUTPUT)
