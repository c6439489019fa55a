# ============================================================================
# top_pin_high_layer.tcl  Tile port moved up to M8
# ============================================================================

read_db $::env(CASE_INPUT)
source tests/cases/checks/move_port.tcl
set box [[[ord::get_db_block] findBTerm {tile_data[0]}] getBBox]
move_port {tile_data[0]} M8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
write_db $::env(CASE_OUTPUT)
