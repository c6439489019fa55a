# ============================================================================
# supply_unconnected.tcl  Grid vias to context bank 0 removed
# ============================================================================

set check supplies
set bank [macro_from_west 0]
set box [$bank getBBox]
set removed 0
foreach net {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach shape [$wire getWires] {
            if {![$shape isVia]} continue
            if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] &&
                [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                odb::dbSBox_destroy $shape
                incr removed
            }
        }
    }
}
puts "case: removed $removed vias over [$bank getName]"
