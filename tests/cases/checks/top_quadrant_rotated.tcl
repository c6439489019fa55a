# ============================================================================
# top_quadrant_rotated.tcl  Quadrant 1 mirrored to MY
# ============================================================================

read_db $::env(CASE_INPUT)
set instance [[ord::get_db_block] findInst u_quadrant1]
set location [$instance getLocation]
$instance setPlacementStatus PLACED
$instance setOrient MY
$instance setLocation {*}$location
$instance setPlacementStatus FIRM
write_db $::env(CASE_OUTPUT)
