# ============================================================================
# chain_first_stage.tcl  Core chain ending on a synchronizer first stage
# ============================================================================

read_db $::env(CASE_INPUT)
set chip_block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
foreach instance [$chip_block getInsts] {
    if {[string match {u_ring_node.u_core_toggle_sync.first_stage*} [$instance getName]]} {
        set stage $instance
        break
    }
}

# The first stage becomes a scan flop, as a wrong swap would make it.
set name [$stage getName]
set replacement [odb::dbInst_create $chip_block $scan_master case_first_stage]
foreach pin {D CLK QN} {
    [$replacement findITerm $pin] connect [[$stage findITerm $pin] getNet]
}
[$replacement findITerm SE] connect [$chip_block findNet scan_en]
$replacement setLocation {*}[$stage getLocation]
$replacement setPlacementStatus PLACED
odb::dbInst_destroy $stage
$replacement rename $name

# It is put at the end of the core chain, ahead of the scan_out buffer.
set out_net [[$chip_block findBTerm {scan_out[0]}] getNet]
foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} { set buffer_input [[$iterm getInst] findITerm A] }
}
[$replacement findITerm SI] connect [$buffer_input getNet]
$buffer_input disconnect
$buffer_input connect [[$replacement findITerm QN] getNet]
write_db $::env(CASE_OUTPUT)
