# ============================================================================
# top_wire_high_layer.tcl  Switch command net pre-routed on M8
# ============================================================================

read_db $::env(CASE_INPUT)
set net [[[ord::get_db_block] findBTerm switch_valid] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
$encoder addPoint 380000 2000
$encoder addPoint 380000 20000
$encoder end
write_db $::env(CASE_OUTPUT)
