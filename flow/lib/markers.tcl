# ============================================================================
# markers.tcl  Router markers left by the repair round, cleared on the
# routed database
# ============================================================================

# A marker that the repair round leaves lies, in the runs so far, between a
# net and a context bank at the bank's pin edge. Such a net has a guide on a
# vertical layer in the gcell column that holds the edge, along the bank's
# height (R46: net1922 on M5 at x 63.84 to 64.41 um, over 88 um, against
# bank 2's edge at 64.024 um). The bank's pin access vias take that column's
# tracks, so the net drops to the lower layers in the 0.39 um left beside
# the bank and meets its obstruction there, and a pass that routes the net
# again on the same guides comes back to it (the round's marker passes:
# 1, 2, 2, 3 markers in R46). Each marker net's guides that lie on such a
# column are moved one gcell away from the macro, with guides on the layer
# below at the column's two ends to join the old and the new column, and
# the marker nets are routed again among the others' kept wires.

source flow/lib/common.tcl

read_db $output/eco.odb
read_timing_views [list $setup(slow) $setup(fast)]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_estimates
set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]

# ============================================================================
# The round's markers
# ============================================================================

# The marker report of the round's last route, whose count the round wrote
# in its figures
proc figure_of {file name} {
    if {![file exists $file]} { error "markers: $file is missing" }
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp -line "^$name\\s+(\\S+)\$" $text -> value]} { error "markers: no $name in $file" }
    return $value
}
set reports [glob -nocomplain $output/reports/eco_drc.rpt $output/reports/eco_drc_\[0-9\].rpt]
if {$reports eq {}} { error "markers: no marker report of the repair round in $output/reports" }
set report [lindex [lsort -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $reports] end]
set markers_before [route_drc_count $report]
set round_count [figure_of $output/reports/eco_figures.txt route_drc]
if {$markers_before != $round_count} {
    error "markers: $report holds $markers_before markers, the round's figures $round_count"
}
puts "markers: $markers_before router markers in [file tail $report]"

# ============================================================================
# Guides off the pin edge columns
# ============================================================================

# The grid line at or below a coordinate, and the one above it
proc grid_span {lines value} {
    set low {}
    set high {}
    foreach line $lines {
        if {$line <= $value} { set low $line } elseif {$high eq {}} { set high $line }
    }
    if {$low eq {} || $high eq {}} { error "markers: $value lies outside the gcell grid" }
    return [list $low $high]
}

# A join guide on the layer below a moved column, with the column's layer
# as its via layer, as the global router writes them
proc add_guide {net layer via_layer x1 y1 x2 y2} {
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
    puts [format "markers: %s guide on %s at %.3f %.3f %.3f %.3f" [$net getName] [$layer getName] \
        [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}] [expr {$x2 / double($::dbu)}] [expr {$y2 / double($::dbu)}]]
}

set macros {}
foreach instance [$chip_block getInsts] {
    if {[[$instance getMaster] isBlock]} { lappend macros [$instance getBBox] }
}
set grid_y [[$chip_block getGCellGrid] getGridY]
set tech [ord::get_db_tech]
set marker_nets [expr {$markers_before > 0 ? [route_drc_nets $report] : {}}]
set moved 0
foreach name $marker_nets {
    set net [$chip_block findNet $name]
    if {$net eq "NULL" || $net eq "" || [$net isSpecial]} continue
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    set new {}
    set joins {}
    foreach guide $guides {
        lassign $guide layer via_layer x1 y1 x2 y2 congested
        if {[$layer getDirection] eq "VERTICAL"} {
            foreach macro $macros {
                if {$y2 <= [$macro yMin] || $y1 >= [$macro yMax]} continue
                set shift 0
                if {$x1 < [$macro xMax] && [$macro xMax] < $x2} { set shift [expr {$x2 - $x1}] }
                if {$x1 < [$macro xMin] && [$macro xMin] < $x2} { set shift [expr {$x1 - $x2}] }
                if {$shift == 0} continue
                set below [$tech findRoutingLayer [expr {[$layer getRoutingLevel] - 1}]]
                set left [expr {min($x1, $x1 + $shift)}]
                set right [expr {max($x2, $x2 + $shift)}]
                lassign [grid_span $grid_y $y1] row_low row_high
                lappend joins [list $below $layer $left $row_low $right $row_high]
                lassign [grid_span $grid_y [expr {$y2 - 1}]] row_low row_high
                lappend joins [list $below $layer $left $row_low $right $row_high]
                puts [format "markers: %s guide on %s at x %.3f to %.3f along a macro edge moves by %.3f um" \
                    $name [$layer getName] [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$shift / double($dbu)}]]
                set x1 [expr {$x1 + $shift}]
                set x2 [expr {$x2 + $shift}]
                incr moved
                break
            }
        }
        lappend new [list $layer $via_layer $x1 $y1 $x2 $y2 $congested]
    }
    $net clearGuides
    foreach guide $new {
        lassign $guide layer via_layer x1 y1 x2 y2 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    }
    foreach join $joins { add_guide $net {*}$join }
}
puts "markers: $moved guides moved off a macro edge"

# ============================================================================
# Route of the marker nets
# ============================================================================

set markers_after 0
if {$marker_nets ne {}} {
    puts "markers: [llength $marker_nets] nets routed again: [join $marker_nets]"
    foreach name $marker_nets {
        set net [$chip_block findNet $name]
        if {$net eq "NULL" || $net eq "" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
    }
    detailed_route -output_drc $output/reports/markers_drc.rpt -droute_end_iter $block(route_passes) -verbose 1
    set markers_after [route_drc_count $output/reports/markers_drc.rpt]
} else {
    set channel [open $output/reports/markers_drc.rpt w]
    close $channel
}
puts "markers: $markers_after router markers left"

# ============================================================================
# Reports
# ============================================================================

save_stage markers
estimate_parasitics -global_routing
report_timing_stage markers
set figures [instance_figures]
lappend figures {*}[timing_figures $setup(slow)] {*}[hold_figures]
lappend figures markers_before $markers_before guides_moved $moved markers_nets [llength $marker_nets]
lappend figures route_drc $markers_after
record_figures markers $figures
