# ============================================================================
# top_cell_in_halo.tcl  Scan flop moved into an image buffer halo
# ============================================================================

read_db $::env(CASE_INPUT)
set chip_block [ord::get_db_block]
foreach instance [$chip_block getInsts] {
    if {[string match {u_image_buffer.u_sram_1*u_macro} [$instance getName]]} { set buffer [$instance getBBox] }
}
foreach instance [$chip_block getInsts] {
    if {[string match SDFH* [[$instance getMaster] getName]]} {
        $instance setLocation [expr {[$buffer xMin] - 540}] [expr {[$buffer yMin] + 27000}]
        break
    }
}
write_db $::env(CASE_OUTPUT)
