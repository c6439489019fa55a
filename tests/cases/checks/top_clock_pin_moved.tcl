# ============================================================================
# top_clock_pin_moved.tcl  Clock port moved up the east edge to 80 um
# ============================================================================

read_db $::env(CASE_INPUT)
source tests/cases/checks/move_port.tcl
set die [[ord::get_db_block] getDieArea]
move_port clk M4 [expr {[$die xMax] - 84}] 80016 [$die xMax] 80040
write_db $::env(CASE_OUTPUT)
