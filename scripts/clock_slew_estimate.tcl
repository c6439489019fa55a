# ============================================================================
# clock_slew_estimate.tcl  Clock pin slew of a clock tree on placement estimates
# ============================================================================

# Judges a clock tree before routing: the slew at every register and SRAM
# clock pin of each clock port, with the wires estimated from placement, at
# the corner named in CLOCK_CORNER, on the database named in CLOCK_DATABASE
# (cts.odb of the level by default). It prints, for each clock port, the
# worst pin and the count of pins over CLOCK_SLEW_PS (default 60, the
# specification's clock pin slew at TT). It checks nothing: the sign-off
# command judges the routed block, and an estimate reads lower than its
# extraction.

source flow/lib/common.tcl
source flow/lib/clock_tree.tcl

if {![info exists ::env(CLOCK_CORNER)]} { error "clock slew: CLOCK_CORNER is not set" }
set corner $::env(CLOCK_CORNER)
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "$output/cts.odb"}]
if {![file exists $database]} { error "clock slew: $database is missing" }
set threshold [expr {[info exists ::env(CLOCK_SLEW_PS)] ? $::env(CLOCK_SLEW_PS) : 60.0}]

read_db $database
read_timing_views [list $corner]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_estimates
estimate_parasitics -placement

# Worst slew and the count over the threshold at the sinks of a clock port's
# network, through buffers, inverters and clock gates
proc sink_slew {port} {
    global threshold
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "clock slew: no port $port" }
    set worst {0.0 -}
    set sinks 0
    set over 0
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [clock_loads $net] {
                set instance [$iterm getInst]
                set master [[$instance getMaster] getName]
                if {[regexp {^(BUF|INV)} $master]} {
                    lappend next [[$instance findITerm Y] getNet]
                    continue
                }
                if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend next [[$instance findITerm GCLK] getNet]
                    continue
                }
                set pin [get_pins [string map {[ \\[ ] \\]} [clock_pin_name $iterm]]]
                set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                incr sinks
                if {$slew > $threshold} { incr over }
                if {$slew > [lindex $worst 0]} { set worst [list $slew [get_full_name $pin]] }
            }
        }
        set nets $next
    }
    if {!$sinks} { error "clock slew: $port reaches no sink" }
    return [list {*}$worst $over $sinks]
}

foreach port $block(scan_clocks) {
    lassign [sink_slew $port] slew pin over sinks
    puts [format "clock slew %s: %-8s worst %.1f ps at %s, %d of %d sink pins over %.0f ps (placement estimates, %s)" \
        $corner $port $slew $pin $over $sinks $threshold [file tail $database]]
}
