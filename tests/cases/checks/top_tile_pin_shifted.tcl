# ============================================================================
# top_tile_pin_shifted.tcl  Tile port moved 20 um west along the north edge
# ============================================================================

read_db $::env(CASE_INPUT)
source tests/cases/checks/move_port.tcl
set box [[[ord::get_db_block] findBTerm {tile_write[4]}] getBBox]
move_port {tile_write[4]} M5 [expr {[$box xMin] - 20016}] [$box yMin] [expr {[$box xMax] - 20016}] [$box yMax]
write_db $::env(CASE_OUTPUT)
