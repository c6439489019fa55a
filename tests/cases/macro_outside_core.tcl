# ============================================================================
# macro_outside_core.tcl  Context bank 3 pushed past the east core edge
# ============================================================================

set check macros
set bank [macro_from_west 3]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setLocation [expr {[$box xMin] + 5400}] [$box yMin]
$bank setPlacementStatus FIRM
