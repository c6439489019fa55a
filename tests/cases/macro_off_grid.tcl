# ============================================================================
# macro_off_grid.tcl  Context bank 0 moved off the site grid
# ============================================================================

set check macros
set bank [macro_from_west 0]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setLocation [expr {[$box xMin] + 10}] [$box yMin]
$bank setPlacementStatus FIRM
