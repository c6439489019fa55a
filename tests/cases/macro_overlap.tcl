# ============================================================================
# macro_overlap.tcl  Context bank 2 pushed into bank 1
# ============================================================================

set check macros
set bank [macro_from_west 2]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setLocation [expr {[$box xMin] - 5400}] [$box yMin]
$bank setPlacementStatus FIRM
