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

# The kit has one extraction rule set, so both corners read the same SPEF.
# The placement estimate comes first, so that the resizer estimates the nets
# that it changes, and the SPEF then annotates every net. Without an
# estimate the resizer falls back to wire load models (EST-0027), and with
# the SPEF given to estimate_parasitics it timed placement estimates only.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $setup(rcx_rules)
write_spef $output/route.spef
estimate_parasitics -placement
foreach corner [list $setup(slow) $setup(fast)] {
    read_spef -corner $corner $output/route.spef
}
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

source flow/$block(name)/eco.tcl
detailed_placement -max_displacement {200 100}
check_placement -verbose

# ============================================================================
# Changed cells and nets
# ============================================================================

set changed_cells [dict create]
foreach instance [$chip_block getInsts] {
    set name [$instance getName]
    set now [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
    if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $now} {
        dict set changed_cells $name 1
    }
}
set changed_nets 0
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
    incr changed_nets $changed
}
puts "eco: [dict size $changed_cells] cells new, moved or resized, $changed_nets nets changed"

# ============================================================================
# Route
# ============================================================================

# The whole design is routed again. The detailed router does not keep the
# wires of unchanged nets: given the routed database with only the changed
# nets cleared, it routed every net again over the old wires and ended its
# first pass with 815,950 markers. Incremental global routing during the
# repairs stopped the top at GRT-0703 (no segment at a pin position).
foreach net [$chip_block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
}
foreach {layers adjustment} $block(route_adjustments) {
    set_global_routing_layer_adjustment $layers $adjustment
}
file delete -force $output/reports/congestion_eco.rpt
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $output/reports/congestion_eco.rpt
set overflow [route_overflow $output/reports/congestion_eco.rpt]
detailed_route -output_drc $output/reports/eco_drc.rpt -droute_end_iter 20 -verbose 1
set drc_count [route_drc_count $output/reports/eco_drc.rpt]

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_timing_stage eco
set figures [instance_figures]
foreach {name value} $before_figures { lappend figures extracted_before_$name $value }
lappend figures {*}[timing_figures $setup(slow)] {*}[hold_figures]
lappend figures eco_cells [dict size $changed_cells] eco_changed_nets $changed_nets
lappend figures route_overflow $overflow route_drc $drc_count slvt_share_pct [slvt_share]
record_figures eco $figures
save_stage eco
