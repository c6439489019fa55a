# ============================================================================
# top_scan_pin_south.tcl  Top scan output port moved to the south edge
# ============================================================================

read_db $::env(CASE_INPUT)
source tests/cases/checks/move_port.tcl
move_port {scan_out[8]} M5 50016 0 50040 192
write_db $::env(CASE_OUTPUT)
