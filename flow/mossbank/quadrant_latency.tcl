# ============================================================================
# quadrant_latency.tcl  Quadrant clock latency as the top's taps see it
# ============================================================================

source flow/lib/common.tcl

# The routed quadrant is timed as its views are written, without the
# driving cell at its clock pins, since at the top a tap buffer right below
# each pin drives it. With the driving cell of its own constraints, its
# registers' mean stood 51.5 ps later at SS (335.1 against 283.6 ps), and
# flat timing of both levels put them 286.6 ps behind the pin.
read_db $output/final.odb
read_timing_views $setup(corners)
set ::clock_tree_built 1
set ::abstract_view 1
read_constraints func
set_propagated_clock [all_clocks]
foreach corner $setup(corners) {
    read_spef -corner $corner $output/final.spef
}

# Mean latency of the register clock pins, SRAMs left out as sign-off and
# the top's own mean leave them out
set channel [open $::env(QUADRANT_LATENCY_OUTPUT) w]
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach clock {clk ring_clk} {
    if {![dict exists $latencies $clock]} { error "quadrant latency: $clock reaches no register" }
    foreach corner $setup(corners) {
        set times {}
        dict for {pin corners} [dict get $latencies $clock] { lappend times [dict get $corners $corner] }
        set line [format "%-28s %.1f" ${clock}_mean_ps_$corner [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]]
        puts $channel $line
        puts "quadrant latency: $line"
    }
}
close $channel
