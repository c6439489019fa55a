# ============================================================================
# top_ring_pin_east.tcl  Ring input port moved to the east edge
# ============================================================================

read_db $::env(CASE_INPUT)
source tests/cases/checks/move_port.tcl
set die [[ord::get_db_block] getDieArea]
move_port ring_in_valid M4 [expr {[$die xMax] - 84}] 60000 [$die xMax] 60024
write_db $::env(CASE_OUTPUT)
