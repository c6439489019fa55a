# ============================================================================
# top_quadrant_row.tcl  Quadrant 2 moved one grid step south
# ============================================================================

read_db $::env(CASE_INPUT)
set instance [[ord::get_db_block] findInst u_quadrant2]
lassign [$instance getLocation] x y
$instance setPlacementStatus PLACED
$instance setLocation $x [expr {$y - 2160}]
$instance setPlacementStatus FIRM
write_db $::env(CASE_OUTPUT)
