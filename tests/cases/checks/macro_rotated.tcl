# ============================================================================
# macro_rotated.tcl  Context bank rotated by 180 degrees
# ============================================================================

read_db $::env(CASE_INPUT)
foreach instance [[ord::get_db_block] getInsts] {
    if {[string match {g_bank\\\[1\\\]*u_macro} [$instance getName]]} {
        set location [$instance getLocation]
        $instance setPlacementStatus PLACED
        $instance setOrient R180
        $instance setLocation {*}$location
        $instance setPlacementStatus FIRM
    }
}
write_db $::env(CASE_OUTPUT)
