# ============================================================================
# detail_route.tcl  Antenna check and detailed route
# ============================================================================

source flow/lib/common.tcl

read_db $output/global_route.odb
read_timing_views [list $setup(slow) $setup(fast)]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_estimates
estimate_parasitics -global_routing
report_timing_stage global_route_guides
set guide_figures [concat [timing_figures $setup(slow)] [hold_figures]]
set overflow [route_overflow $output/reports/congestion_repaired.rpt]

# ============================================================================
# Antennas
# ============================================================================

# The kit's technology LEF has no antenna rules, so the check can only
# confirm that nothing is flagged, and no diode is inserted.
set antenna_violations [check_antennas]

# ============================================================================
# Detailed route
# ============================================================================

detailed_route -output_drc $output/reports/route_drc.rpt -droute_end_iter $block(route_passes) -verbose 1
set drc_count [route_drc_count $output/reports/route_drc.rpt]

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_timing_stage route
set figures [instance_figures]
lappend figures {*}[timing_figures $setup(slow)] {*}[hold_figures]
lappend figures route_overflow $overflow antenna_violations $antenna_violations route_drc $drc_count
lappend figures slvt_share_pct [slvt_share]
foreach {name value} $guide_figures { lappend figures global_guides_$name $value }
record_figures route $figures
save_stage route
