# ============================================================================
# top_quadrant_channel.tcl  Quadrant 3 moved east to a 20.3 um channel
# ============================================================================

# 40 steps of the 0.432 um grid, so that the copy stays on its grid
read_db $::env(CASE_INPUT)
set instance [[ord::get_db_block] findInst u_quadrant3]
lassign [$instance getLocation] x y
$instance setPlacementStatus PLACED
$instance setLocation [expr {$x + 40 * 432}] $y
$instance setPlacementStatus FIRM
write_db $::env(CASE_OUTPUT)
