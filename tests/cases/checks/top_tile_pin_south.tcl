# ============================================================================
# top_tile_pin_south.tcl  Tile port moved to the south edge
# ============================================================================

read_db $::env(CASE_INPUT)
source tests/cases/checks/move_port.tcl
move_port {tile_data[7]} M5 200016 0 200040 192
write_db $::env(CASE_OUTPUT)
