# ============================================================================
# cell_density.tcl  Buffers added beyond the target density
# ============================================================================

read_db $::env(CASE_INPUT)
set chip_block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
for {set index 0} {$index < 5000} {incr index} {
    set instance [odb::dbInst_create $chip_block $master case_filler_$index]
    $instance setLocation 40000 140000
    $instance setPlacementStatus PLACED
}
write_db $::env(CASE_OUTPUT)
