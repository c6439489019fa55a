# ============================================================================
# case.tcl  One fault input applied to a level's floorplan
# ============================================================================

source flow/lib/common.tcl

# The index-th macro of the level's first macro master, counted from the west
proc macro_from_west {index} {
    global block
    set macros {}
    foreach instance [instances_of [lindex $block(macro_masters) 0]] {
        lappend macros [list [[$instance getBBox] xMin] $instance]
    }
    return [lindex [lsort -integer -index 0 $macros] $index 1]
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
