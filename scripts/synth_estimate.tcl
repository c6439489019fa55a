# ============================================================================
# synth_estimate.tcl  Coarse placed timing of the synthesized netlist
# ============================================================================

# Sourced by the synthesis session of stage_margins.tcl, which has set
# database, floorplan and input.

# ============================================================================
# Clock budget
# ============================================================================

# The top's own sinks are matched to the quadrants' mean, the trunk's share
# plus the routed quadrant's mean register latency. The ring clock stays
# ideal, because it crosses to the core clock only under bounds that ignore
# latency.
set trunk_latency    265
set quadrant_latency 265

if {[llength $block(hard_blocks)]} {
    set latency_report $input/reports/quadrant_clock.txt
    if {![file exists $latency_report]} {
        margin_fault missing_input "$latency_report is missing, which gives the quadrant's mean register latency"
        exit 1
    }
    set channel [open $latency_report]
    set text [read $channel]
    close $channel
    if {![regexp -line "^$block(clock)_mean_ps_$setup(slow)\\s+(\[0-9.\]+)\\s*$" $text -> quadrant_mean]} {
        margin_fault unparsed_line "$latency_report gives no $block(clock)_mean_ps_$setup(slow) line"
        exit 1
    }
    set own_latency [expr {$trunk_latency + $quadrant_mean}]
} else {
    set own_latency $quadrant_latency
}

# ============================================================================
# Netlist on the floorplan
# ============================================================================

# The floorplan database holds the synthesized netlist with its scan flops
# swapped and its ties spread, and the macros, pins and grid in place. Every
# other instance of the netlist must be in it under its own master or its
# scan twin, or the two files do not belong together.
read_db $floorplan
read_timing_views $setup(slow)
read_constraints func
set_wire_estimates

set masters [dict create]
foreach instance [[ord::get_db_block] getInsts] {
    dict set masters [string map {\\ {}} [$instance getName]] [[$instance getMaster] getName]
}
set ties [list [lindex $setup(tie_low) 0] [lindex $setup(tie_high) 0]]
set listed 0
set strays {}
set channel [open $database]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> master instance]} continue
    incr listed
    if {$master in $ties} continue
    set instance [string map {\\ {}} $instance]
    set twin [expr {[dict exists $setup(scan_map) $master] ? [dict get $setup(scan_map) $master] : $master}]
    if {![dict exists $masters $instance] || [dict get $masters $instance] ni [list $master $twin]} {
        lappend strays "$instance ($master)"
    }
}
close $channel
if {!$listed} {
    margin_fault unparsed_line "$database lists no instance"
    exit 1
}
if {[llength $strays]} {
    margin_fault netlist_mismatch "$floorplan lacks [llength $strays] of the $listed instances of $database or holds them with another master, first [lindex $strays 0]"
    exit 1
}

# ============================================================================
# Coarse placement and repair
# ============================================================================

# As the placement stage does it, but driven by wire length alone and left
# unlegalized.
set_dont_use [concat $setup(dont_use) [list $setup(slvt_pattern)]]
buffer_ports -inputs -outputs -buffer_cell $setup(port_buffer)
global_placement -density $block(place_density)
estimate_parasitics -placement

unset_case_analysis [get_ports $block(scan_enable)]
repair_design -slew_margin $setup(margin,slew) -cap_margin $setup(margin,capacitance)
set_case_analysis 0 [get_ports $block(scan_enable)]
estimate_parasitics -placement

# ============================================================================
# Budgeted clock latency
# ============================================================================

set_clock_latency $own_latency [get_clocks $block(clock)]
set clocks "ideal, $block(clock) at [format %.1f $own_latency] ps"
foreach hard $block(hard_blocks) {
    set pins {}
    foreach instance [instances_of $hard] {
        lappend pins [string map {\\ {}} [$instance getName]]/$block(clock)
    }
    set_clock_latency $trunk_latency [get_pins $pins]
    append clocks " and at $trunk_latency ps at the clock pins of [llength $pins] $hard"
}
set parasitics "placement estimates of a coarse placement"
puts "stage-margins: synthesis estimate placed and repaired, $clocks"
puts "stage-margins: synthesis estimate [timing_figures $setup(slow)], margin not taken off"
