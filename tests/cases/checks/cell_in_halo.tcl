# ============================================================================
# cell_in_halo.tcl  Scan flop moved into an SRAM halo
# ============================================================================

read_db $::env(CASE_INPUT)
set chip_block [ord::get_db_block]
foreach instance [$chip_block getInsts] {
    if {[string match {g_bank\\\[1\\\]*u_macro} [$instance getName]]} { set bank [$instance getBBox] }
}
foreach instance [$chip_block getInsts] {
    if {[string match SDFH* [[$instance getMaster] getName]]} {
        $instance setLocation [expr {[$bank xMin] - 540}] [expr {[$bank yMin] + 27000}]
        break
    }
}
write_db $::env(CASE_OUTPUT)
