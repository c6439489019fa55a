# ============================================================================
# macro_rotated.tcl  Context bank 1 turned R180 in place
# ============================================================================

set check macros
set bank [macro_from_west 1]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setOrient R180
$bank setLocation [$box xMin] [$box yMin]
$bank setPlacementStatus FIRM
