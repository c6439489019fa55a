# ============================================================================
# move_port.tcl  Port moved to a new box, for the pin cases
# ============================================================================

proc move_port {name layer x1 y1 x2 y2} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2
    $bpin setPlacementStatus PLACED
}
