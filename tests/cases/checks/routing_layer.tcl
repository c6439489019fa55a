# ============================================================================
# routing_layer.tcl  Maximum routing layer raised to M6
# ============================================================================

read_db $::env(CASE_INPUT)
[ord::get_db_block] setMaxRoutingLayer 6
write_db $::env(CASE_OUTPUT)
