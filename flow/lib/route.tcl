# ============================================================================
# route.tcl  Global route and repairs on its parasitics
# ============================================================================

source flow/lib/common.tcl
source flow/lib/upper_layers.tcl
source flow/lib/route_ceiling.tcl

read_db $output/cts.odb
read_timing_views [list $setup(slow) $setup(fast)]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_estimates

# ============================================================================
# Global route
# ============================================================================

set_route_adjustments
set_route_ceiling
# The router writes its congestion report only where it overflows.
file delete -force $output/reports/congestion.rpt $output/reports/congestion_repaired.rpt
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $output/reports/congestion.rpt
set global_overflow [route_overflow]
estimate_parasitics -global_routing
report_timing_stage global_route
set global_figures [concat [timing_figures $setup(slow)] [hold_figures]]

# ============================================================================
# Repair on global routes
# ============================================================================

# The bulk of the repairs is done here, on global-route parasitics, so that
# detailed routing runs once on a database that nearly meets timing and the
# repair round on the routed database changes few nets. Each repair runs on
# the routes of the last global route, and the router then routes again only
# the nets that the repair and the legalization changed. The router may
# overflow while it does so: without -allow_congestion the third pass stopped
# a partition with GRT-0232 once 325 hold buffers were in.
set_dont_use $setup(dont_use)
repair_design -slew_margin $setup(margin,slew) -cap_margin $setup(margin,capacitance)
global_route -start_incremental
detailed_placement -max_displacement {200 100}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup(margin,route) -repair_tns 100

# Hold buffers may not cost setup slack, as after the clock tree.
unset_dont_use $setup(hold_cells)
repair_timing -hold -hold_margin $setup(margin,hold) -max_buffer_percent 20
set_dont_use $setup(hold_cells)
global_route -start_incremental
detailed_placement -max_displacement {200 100}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

# The router takes some changed nets around crowded channels between
# macros (one 724 ps slew in R16), so slew and setup are repaired once more.
# The incremental routes write no congestion report, so the repaired
# database is routed once more in full, and that report gives the overflow
# that detailed routing starts from.
repair_design -slew_margin $setup(margin,slew) -cap_margin $setup(margin,capacitance)
repair_timing -setup -setup_margin $setup(margin,route) -repair_tns 100
detailed_placement -max_displacement {200 100}
check_placement -verbose
global_route -congestion_iterations 50 -allow_congestion \
    -congestion_report_file $output/reports/congestion_repaired.rpt
set overflow [route_overflow $output/reports/congestion_repaired.rpt]
estimate_parasitics -global_routing
report_timing_stage global_route_repaired
set repaired_figures [concat [timing_figures $setup(slow)] [hold_figures]]

# ============================================================================
# Long nets on the upper layers
# ============================================================================

# After this the router holds the routes of the long nets alone, and the
# estimates of the other nets come only from the guides in a new session,
# so the detailed route runs in a session of its own.
set upper_figures {}
if {[info exists block(upper_layers)]} {
    lassign [route_upper_layers $block(upper_min_span) $block(upper_layers) $block(signal_layers) $block(clock_layers)] \
        upper_nets upper_length
    set upper_overflow [route_overflow $output/reports/congestion_upper.rpt]
    puts "flow: $upper_nets nets of $block(upper_min_span) um or more routed on $block(upper_layers), $upper_length um, overflow $upper_overflow"
    set upper_figures [list upper_nets $upper_nets upper_length_um $upper_length upper_overflow $upper_overflow]
}

clear_route_ceiling
set figures [instance_figures]
lappend figures global_route_overflow $global_overflow route_overflow $overflow
foreach {name value} $global_figures { lappend figures global_route_$name $value }
foreach {name value} $repaired_figures { lappend figures global_repaired_$name $value }
lappend figures {*}$upper_figures
lappend figures slvt_share_pct [slvt_share]
record_figures global_route $figures
save_stage global_route
