# ============================================================================
# flop_unscanned.tcl  Scan flop swapped back to a plain flop
# ============================================================================

read_db $::env(CASE_INPUT)
set chip_block [ord::get_db_block]
set plain_master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
foreach instance [$chip_block getInsts] {
    if {[[$instance getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} continue
    if {![string match *corrected_count* [$instance getName]]} continue
    set name [$instance getName]
    set replacement [odb::dbInst_create $chip_block $plain_master case_plain_flop]
    foreach pin {D CLK QN} {
        [$replacement findITerm $pin] connect [[$instance findITerm $pin] getNet]
    }
    $replacement setLocation {*}[$instance getLocation]
    $replacement setPlacementStatus PLACED
    odb::dbInst_destroy $instance
    $replacement rename $name
    break
}
write_db $::env(CASE_OUTPUT)
