# ============================================================================
# clock_tap.tcl  Own clock groups matched to the quadrants after repair
# ============================================================================

source flow/lib/common.tcl
source flow/mossbank/clock_groups.tcl

read_db $output/cts.odb
read_timing_views [list $setup(slow) $setup(fast)]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_estimates
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
estimate_parasitics -placement

# ============================================================================
# Delay
# ============================================================================

# The top's registers must see the clock when the quadrants' registers do,
# that is, at the tap arrival plus the routed quadrant's mean insertion
# delay. Repair and legalization since the tree moved each group a little,
# so every group's chain is matched again, twice, since the legalizer moves
# the buffers put in.
set taps [clock_taps clk]
set target [clock_target clk]
puts [format "clock: taps at %.1f to %.1f ps, quadrant registers at %.1f ps" \
    [expr {[tcl::mathfunc::min {*}$taps] * 1e12}] [expr {[tcl::mathfunc::max {*}$taps] * 1e12}] [expr {$target * 1e12}]]
for {set round 0} {$round < 2} {incr round} {
    match_clock_groups clk $target
    legalize_clock_cells
    estimate_parasitics -placement
}

# ============================================================================
# Records
# ============================================================================

check_placement -verbose
estimate_parasitics -placement
report_clock_tree_stage cts
report_timing_stage cts
lassign [clock_group_figures clk] own_mean own_spread
set delay_buffers 0
foreach group [clock_group_list clk] { incr delay_buffers [chain_length $group] }
set figures [instance_figures]
lappend figures {*}[timing_figures $setup(slow)] {*}[hold_figures] {*}[clock_figures]
lappend figures clock_tap_min_ps [format %.1f [expr {[tcl::mathfunc::min {*}$taps] * 1e12}]]
lappend figures clock_tap_max_ps [format %.1f [expr {[tcl::mathfunc::max {*}$taps] * 1e12}]]
lappend figures clock_target_ps [format %.1f [expr {$target * 1e12}]]
lappend figures own_mean_ps [format %.1f $own_mean] own_spread_ps [format %.1f $own_spread]
lappend figures own_delay_buffers $delay_buffers
lappend figures slvt_share_pct [slvt_share]
record_figures cts $figures
save_stage cts
