# ============================================================================
# cts.tcl  Clock tree, timing repair and legalization
# ============================================================================

source flow/lib/common.tcl
source flow/lib/clock_tree.tcl
source flow/lib/route_ceiling.tcl

read_db $output/scan.odb
read_timing_views [list $setup(slow) $setup(fast)]
read_constraints func
set_wire_estimates

# ============================================================================
# Clock tree
# ============================================================================

set_dont_use [concat $setup(dont_use) [list $setup(slvt_pattern)]]
source flow/$block(name)/clock.tcl
estimate_parasitics -placement
report_clock_tree_stage cts_tree

# ============================================================================
# Constraints after the tree
# ============================================================================

# The port budgets count from the mean arrival at the registers, which only
# exists once the tree does, so the constraints are read a second time.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_db $output/cts_tree.odb

# ============================================================================
# Timing repair
# ============================================================================

# SLVT is allowed from here on, and the share is checked at the end.
set_dont_use $setup(dont_use)
repair_design -slew_margin $setup(margin,slew) -cap_margin $setup(margin,capacitance)
repair_timing -setup -setup_margin $setup(margin,clock) -repair_tns 100

# Hold buffers may not cost setup slack. Allowed to, they went into setup
# paths of the upper level (-159 ps after the tree).
unset_dont_use $setup(hold_cells)
repair_timing -hold -hold_margin $setup(margin,hold) -max_buffer_percent 40
set_dont_use $setup(hold_cells)

# Repair puts the buffers of a long net on the straight line between its
# ends, which at an upper level may cross a row of hardened blocks, so the
# legalizer searches wider than its default.
detailed_placement -max_displacement {200 100}
check_placement -verbose

# ============================================================================
# Re-trim on global routes
# ============================================================================

# A block that lists its clocks in block(clock_retrim) has their hubs and
# their drivers above the leaves trimmed again on a global route of the
# repaired database (clock_tree.tcl), each clock with its ladder of cells
# for those drivers, fast to slow, its delay cell and step, and its
# tolerance in ps. The delay buffers ahead of the hubs are taken out before
# the global route. The route stage routes the database again from the
# start, in a session of its own: in a trial (R35) a repair in the session
# that had routed incrementally for the trim stopped with EST-0104.
if {[info exists block(clock_retrim)]} {
    foreach {clock ladder delay_cell delay_step tolerance} $block(clock_retrim) {
        clock_retrim_hubs $clock
    }
    foreach {layers adjustment} $block(route_adjustments) {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    set_route_ceiling
    global_route -congestion_iterations 50 -allow_congestion
    estimate_parasitics -global_routing
    puts "flow: clock before the re-trim, on global routes: [clock_figures]"
    foreach {clock ladder delay_cell delay_step tolerance} $block(clock_retrim) {
        clock_retrim $clock $setup(slow) $ladder $delay_cell $delay_step $tolerance
        clock_mark_nets [[[ord::get_db_block] findBTerm $clock] getNet]
    }
    clear_route_ceiling
    estimate_parasitics -global_routing
    puts "flow: clock after the re-trim, on global routes: [clock_figures]"
    check_placement -verbose
}
estimate_parasitics -placement

# ============================================================================
# Checks and reports
# ============================================================================

check_constraints
report_clock_tree_stage cts
report_timing_stage cts
set figures [instance_figures]
lappend figures {*}[timing_figures $setup(slow)]
lappend figures {*}[hold_figures]
lappend figures {*}[clock_figures]
lappend figures {*}[clock_tree_figures $block(clock)]
lappend figures slvt_share_pct [slvt_share]
record_figures cts $figures
save_stage cts
