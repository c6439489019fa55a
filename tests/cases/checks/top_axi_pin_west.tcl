# ============================================================================
# top_axi_pin_west.tcl  AXI4 read data port moved to the south edge's west part
# ============================================================================

read_db $::env(CASE_INPUT)
source tests/cases/checks/move_port.tcl
move_port {axi_rdata[0]} M5 100032 0 100056 192
write_db $::env(CASE_OUTPUT)
