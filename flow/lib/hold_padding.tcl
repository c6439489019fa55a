# ============================================================================
# hold_padding.tcl  Hold buffers on register inputs from ports
# ============================================================================

source flow/lib/common.tcl

read_db $output/place.odb
read_timing_views [list $setup(slow) $setup(fast)]
read_constraints func
set_wire_estimates
estimate_parasitics -placement
set before_figures [concat [instance_figures] [timing_figures $setup(slow)]]

# ============================================================================
# Clock budget
# ============================================================================

# The registers behind these ports take their data straight from the port at
# a minimum input delay of 0, so their hold requirement is set by the clock
# latency alone: 5% of it early at the reference register and late at the
# capturing one. The latency is the budget of the top's own tree, the trunk
# share plus the routed quadrant's mean register latency, scaled to the fast
# corner by the quadrant's own ratio, because the fast corner binds there.
# Without a routed quadrant (the placement run of CI) the quadrant share of
# the budget stands in.
set budget_report $output/reports/quadrant_clock.txt
set slow_latency [expr {$block(trunk_budget) + $block(quadrant_budget)}]
set latency $slow_latency
if {[file exists $budget_report]} {
    set channel [open $budget_report]
    set text [read $channel]
    close $channel
    foreach corner [list $setup(slow) $setup(fast)] {
        if {![regexp -line "^$block(clock)_mean_ps_$corner\\s+(\[0-9.\]+)\\s*$" $text -> mean($corner)]} {
            error "hold padding: $budget_report gives no $block(clock)_mean_ps_$corner line"
        }
    }
    set slow_latency [expr {$block(trunk_budget) + $mean($setup(slow))}]
    set latency [expr {$slow_latency * $mean($setup(fast)) / $mean($setup(slow))}]
} else {
    puts "hold padding: $budget_report is missing, so the budget of $latency ps stands in"
}
set_clock_latency -min [expr {0.95 * $latency}] [get_clocks $block(clock)]
set_clock_latency -max [expr {1.05 * $latency}] [get_clocks $block(clock)]

# ============================================================================
# Hold checks from the padded ports alone
# ============================================================================

set padded [get_ports $block(hold_padding_inputs)]
set padded_names [lmap port $padded { get_full_name $port }]
set other_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $padded_names} { lappend other_inputs $port }
}
set macros {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} { lappend macros [get_cells [$instance getName]] }
}
set_false_path -hold -from [concat [all_registers] $macros $other_inputs]

# ============================================================================
# Repair and legalization
# ============================================================================

set_dont_use [concat $setup(dont_use) [list $setup(slvt_pattern)]]
unset_dont_use $setup(hold_cells)
repair_timing -hold -hold_margin $setup(margin,hold) -max_buffer_percent 20
set_dont_use $setup(hold_cells)
detailed_placement
check_placement -verbose
set padded_figures [hold_figures]

# ============================================================================
# Reports
# ============================================================================

unset_path_exceptions -hold -from [concat [all_registers] $macros $other_inputs]
unset_clock_latency [get_clocks $block(clock)]
estimate_parasitics -placement
report_timing_stage place_padded
set figures [instance_figures]
lappend figures {*}[timing_figures $setup(slow)]
lappend figures padding_latency_ps [format %.1f $latency] padding_slow_latency_ps [format %.1f $slow_latency]
foreach {name value} $padded_figures { lappend figures padded_$name $value }
foreach {name value} $before_figures { lappend figures unpadded_$name $value }
lappend figures slvt_share_pct [slvt_share]
record_figures place_padded $figures
save_stage place
