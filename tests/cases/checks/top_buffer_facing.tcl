# ============================================================================
# top_buffer_facing.tcl  Image buffer 0 turned to face away from the decoder
# ============================================================================

read_db $::env(CASE_INPUT)
foreach instance [[ord::get_db_block] getInsts] {
    if {[string match {u_image_buffer.u_sram_0*u_macro} [$instance getName]]} {
        set location [$instance getLocation]
        $instance setPlacementStatus PLACED
        $instance setOrient R0
        $instance setLocation {*}$location
        $instance setPlacementStatus FIRM
    }
}
write_db $::env(CASE_OUTPUT)
