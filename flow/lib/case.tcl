# ============================================================================
# case.tcl  One fault input applied to the quadrant floorplan
# ============================================================================

source flow/lib/common.tcl

# The index-th context bank counted from the west
proc bank_from_west {index} {
    set banks {}
    foreach instance [instances_of fakeram_256x128] {
        lappend banks [list [[$instance getBBox] xMin] $instance]
    }
    return [lindex [lsort -integer -index 0 $banks] $index 1]
}

set case $::env(FLOW_CASE)
read_db $output/floorplan.odb
read_timing_views $setup(slow)

if {[file exists tests/cases/$case.sdc]} {
    set block(sdc,func) tests/cases/$case.sdc
    read_constraints func
    check_constraints
} else {
    read_constraints func
    source tests/cases/$case.tcl
    switch -- $check {
        macros   { check_macros }
        supplies { check_supplies 1 }
        default  { error "case: unknown check $check" }
    }
}
