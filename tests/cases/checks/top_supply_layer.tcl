# ============================================================================
# top_supply_layer.tcl  VDD straps taken off M8
# ============================================================================

read_db $::env(CASE_INPUT)
set removed 0
foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M8"} {
            odb::dbSBox_destroy $shape
            incr removed
        }
    }
}
if {!$removed} { error "VDD has no strap on M8" }
write_db $::env(CASE_OUTPUT)
