# ============================================================================
# top_routing_layer.tcl  Maximum routing layer raised to M8
# ============================================================================

read_db $::env(CASE_INPUT)
[ord::get_db_block] setMaxRoutingLayer 8
write_db $::env(CASE_OUTPUT)
