# ============================================================================
# eco.tcl  Repair round on the routed database
# ============================================================================

source flow/lib/common.tcl

read_db $output/route.odb
read_timing_views [list $setup(slow) $setup(fast)]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_estimates

# ============================================================================
# Extracted parasitics
# ============================================================================

# The kit has one extraction rule set, so both corners take the same SPEF.
# Nets that the repairs change are estimated from placement, since without
# an estimate the resizer falls back to wire load models (EST-0027).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $setup(rcx_rules)
write_spef $output/route.spef
estimate_parasitics -placement -spef_file $output/route.spef
report_timing_stage eco_before
set before_figures [concat [timing_figures $setup(slow)] [hold_figures]]

# ============================================================================
# Database before the repairs
# ============================================================================

set chip_block [ord::get_db_block]
set placed_before [dict create]
foreach instance [$chip_block getInsts] {
    dict set placed_before [$instance getName] \
        [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set pins_before [dict create]
foreach net [$chip_block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# ============================================================================
# Repairs
# ============================================================================

global_route -start_incremental
source flow/$block(name)/eco.tcl
detailed_placement -max_displacement {200 100}
check_placement -verbose

# ============================================================================
# Wires of changed nets
# ============================================================================

# A net keeps its detailed wires only if its pins and their cells are as
# they were; every other net is routed again.
set changed_cells [dict create]
foreach instance [$chip_block getInsts] {
    set name [$instance getName]
    set now [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
    if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $now} {
        dict set changed_cells $name 1
    }
}
set rerouted 0
foreach net [$chip_block getNets] {
    if {[$net isSpecial]} continue
    set changed [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL" && [$net getWire] ne ""} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "eco: [dict size $changed_cells] cells new, moved or resized, $rerouted nets to route again"

# ============================================================================
# Incremental route
# ============================================================================

file delete -force $output/reports/congestion_eco.rpt
# The congestion loop is bounded, because on a database that already
# overflowed it ran for over 15 minutes without an end.
global_route -end_incremental -allow_congestion -congestion_iterations 20 \
    -congestion_report_file $output/reports/congestion_eco.rpt
set overflow [route_overflow $output/reports/congestion_eco.rpt]

# A pin that the router finds no access point for (DRT-1231) can stop the
# incremental route on a net that was not touched. The whole signal route
# is then redone on the kept guides.
if {[catch {detailed_route -output_drc $output/reports/eco_drc.rpt -droute_end_iter 20 -verbose 1} message]} {
    puts "eco: detailed route stopped ($message), every signal wire is routed again"
    foreach net [$chip_block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL" && [$net getWire] ne ""} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $output/reports/eco_drc.rpt -droute_end_iter 20 -verbose 1
}
set drc_count [route_drc_count $output/reports/eco_drc.rpt]

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_timing_stage eco
set figures [instance_figures]
foreach {name value} $before_figures { lappend figures extracted_before_$name $value }
lappend figures {*}[timing_figures $setup(slow)] {*}[hold_figures]
lappend figures eco_cells [dict size $changed_cells] eco_rerouted_nets $rerouted
lappend figures route_overflow $overflow route_drc $drc_count slvt_share_pct [slvt_share]
record_figures eco $figures
save_stage eco
