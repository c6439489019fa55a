# ============================================================================
# clock_tap.tcl  Delayed own tap of the top, matched to the quadrants
# ============================================================================

source flow/lib/common.tcl

read_db $output/cts.odb
read_timing_views [list $setup(slow) $setup(fast)]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_estimates
estimate_parasitics -placement

set clock_pin [[[ord::get_db_block] findBTerm clk] getBBox]
set dbu [[ord::get_db_block] getDefUnits]
set core [[ord::get_db_block] getCoreArea]
set source_x [expr {min([$clock_pin xMin], [$core xMax]) / double($dbu) - 4.0}]
set source_y [expr {max(([$clock_pin yMin] + [$clock_pin yMax]) / 2, [$core yMin]) / double($dbu) + 1.0}]
set quadrants [lsort [lmap instance [instances_of mossbank_quadrant] {string map {\\ {}} [$instance getName]}]]

# ============================================================================
# Delay
# ============================================================================

# The top's registers must see the clock when the quadrants' registers do,
# that is, at the tap arrival plus the routed quadrant's own insertion delay.
# Delay buffers go in front of the own root until the top's mean arrival
# reaches that point.
set delay_buffer BUFx4_ASAP7_75t_L
set delay_step   20
set delay_limit  24

# The quadrant's mean insertion delay at the slow corner, from its final
# report
set channel [open build/mossbank_quadrant/reports/final_figures.txt]
if {![regexp -line {^clock_mean_ps_SS\s+(\S+)} [read $channel] -> quadrant_latency]} {
    error "clock: the quadrant's final report gives no mean insertion delay"
}
close $channel
set quadrant_latency [expr {$quadrant_latency * 1e-12}]

# The arrival search runs only when a report asks for it, so a slack query
# brings the timing up to date first.
proc arrival_at {pin} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk $::setup(slow)]} {
        error "clock: [get_full_name $pin] has no clk arrival at $::setup(slow)"
    }
    return [dict get $found clk $::setup(slow)]
}

proc own_mean {} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
        lappend times [dict get $corners $::setup(slow)]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set taps {}
foreach quadrant $quadrants {
    lappend taps [arrival_at [get_pins $quadrant/clk]]
}
set tap_mean [expr {[tcl::mathop::+ {*}$taps] / [llength $taps]}]
set target [expr {$tap_mean + $quadrant_latency}]
puts [format "clock: taps at %.1f to %.1f ps, quadrant registers at %.1f ps" \
    [expr {[tcl::mathfunc::min {*}$taps] * 1e12}] [expr {[tcl::mathfunc::max {*}$taps] * 1e12}] [expr {$target * 1e12}]]

set root_pin [get_pins clock_own_root/A]
set delay_count 0
while {$delay_count < $delay_limit} {
    set gap [expr {($target - [own_mean]) * 1e12}]
    puts [format "clock: own registers %.1f ps before the quadrants' registers" $gap]
    if {$gap < $delay_step / 2.0} break
    incr delay_count
    insert_buffer -buffer_cell $delay_buffer -load_pins $root_pin \
        -location [list $source_x $source_y] \
        -buffer_name clock_own_delay_$delay_count -net_name clock_own_delay_$delay_count
    # The new buffer, whose name the command may extend, drives the old root.
    set driver [get_pins -of_objects [get_nets -of_objects $root_pin] -filter "direction == output"]
    set root_pin [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    estimate_parasitics -placement
}
puts "clock: $delay_count delay buffers ahead of the top's own tree"

# ============================================================================
# Legalization and records
# ============================================================================

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_tree_stage cts
report_timing_stage cts
set figures [instance_figures]
lappend figures {*}[timing_figures $setup(slow)] {*}[hold_figures] {*}[clock_figures]
lappend figures clock_tap_min_ps [format %.1f [expr {[tcl::mathfunc::min {*}$taps] * 1e12}]]
lappend figures clock_tap_max_ps [format %.1f [expr {[tcl::mathfunc::max {*}$taps] * 1e12}]]
lappend figures own_delay_buffers $delay_count
lappend figures slvt_share_pct [slvt_share]
record_figures cts $figures
save_stage cts
