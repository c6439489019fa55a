# ============================================================================
# wire_high_layer.tcl  Reset net pre-routed on M6
# ============================================================================

read_db $::env(CASE_INPUT)
set net [[ord::get_db_block] findNet rst_n]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[[ord::get_db] getTech] findLayer M6] ROUTED
$encoder addPoint 52000 2000
$encoder addPoint 52000 9000
$encoder end
write_db $::env(CASE_OUTPUT)
