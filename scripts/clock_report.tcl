# ============================================================================
# clock_report.tcl  Clock arrival and slew of a routed level
# ============================================================================

# One corner a session, as the sign-off times it: CLOCK_CORNER names it and
# CLOCK_DATABASE the routed database (route.odb of the level by default).
# The nets are extracted with OpenRCX once for each database, and the
# figures are written beside it.

source flow/lib/common.tcl
source flow/lib/clock_tree.tcl

if {![info exists ::env(CLOCK_CORNER)]} { error "clock report: CLOCK_CORNER is not set" }
set corner $::env(CLOCK_CORNER)
set database [expr {[info exists ::env(CLOCK_DATABASE)] ? $::env(CLOCK_DATABASE) : "$output/route.odb"}]
if {![file exists $database]} { error "clock report: $database is missing" }

read_db $database
read_timing_views [list $corner]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics
# ============================================================================

set spef [file rootname $database]_clock.spef
if {![file exists $spef] || [file mtime $spef] < [file mtime $database]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $setup(rcx_rules)
    write_spef $spef
}
read_spef $spef
set annotation [capture_output { report_parasitic_annotation }]
if {![regexp {Found 0 unannotated drivers} $annotation]} {
    error "clock report: nets without parasitics\n$annotation"
}

# ============================================================================
# Arrival
# ============================================================================

proc ps_list {values} { return [lmap value $values { expr {$value * 1e12} }] }
proc mean {values} { return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }

set macros [::clock_arrival::macros]
set latencies [::clock_arrival::latencies]
set registers [dict create]
set srams [dict create]
dict for {pin corners} [dict get $latencies clk] {
    set name [get_full_name $pin]
    if {[[[$pin instance] cell] name] in $macros} {
        dict set srams $name [expr {[dict get $corners $corner] * 1e12}]
    } else {
        dict set registers $name [expr {[dict get $corners $corner] * 1e12}]
    }
}
if {![dict size $registers] || ![dict size $srams]} { error "clock report: clk reaches no register or no SRAM" }
set register_times [dict values $registers]
set sram_times [dict values $srams]
set all_times [concat $register_times $sram_times]
set register_mean [mean $register_times]

# Register instances that a port's data reaches, forward from an input or
# back from an output, through wires and gates
proc port_registers {pin direction} {
    set found [dict create]
    set seen [dict create]
    set queue [list $pin]
    while {[llength $queue]} {
        set next {}
        foreach pin $queue {
            if {[dict exists $seen $pin]} continue
            dict set seen $pin 1
            if {$direction eq "forward"} { dict set found [get_full_name [$pin instance]] 1 }
            foreach vertex [$pin vertices] {
                set edges [expr {$direction eq "forward" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
                while {[$edges has_next]} {
                    set edge [$edges next]
                    set role [$edge role]
                    if {$role in {wire combinational}} {
                        lappend next [expr {$direction eq "forward" ? [$edge to_pin] : [$edge from_pin]}]
                    } elseif {$direction eq "back" && $role eq "Reg Clk to Q"} {
                        dict set found [get_full_name [[$edge from_pin] instance]] 1
                    }
                }
                $edges finish
            }
        }
        set queue $next
    }
    return [dict keys $found]
}

# Registers on port paths of clk. scan_en is a constant in this mode and
# reaches every flop.
set port_registers [dict create]
foreach port [get_ports *] {
    if {[get_full_name $port] in {clk ring_clk scan_en}} continue
    set direction [expr {[get_property $port direction] eq "input" ? "forward" : "back"}]
    foreach instance [port_registers [sta::get_port_pin_error port $port] $direction] {
        dict set port_registers $instance 1
    }
}
set port_offsets {}
foreach instance [dict keys $port_registers] {
    if {[dict exists $registers $instance/CLK]} {
        lappend port_offsets [expr {[dict get $registers $instance/CLK] - $register_mean}]
    }
}
if {![llength $port_offsets]} { error "clock report: no port register on clk" }

# ============================================================================
# Slew
# ============================================================================

# Largest slew at the input pins of each clock's network, at its sinks
# (register and SRAM clock pins) and at its buffers and gates
proc network_slew {port} {
    set worst [dict create sink {0.0 -} driver {0.0 -}]
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [clock_loads $net] {
                set pin [get_pins [string map {[ \\[ ] \\]} [clock_pin_name $iterm]]]
                set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
                set instance [$iterm getInst]
                set master [[$instance getMaster] getName]
                set kind [expr {[regexp {^(BUF|INV|ICG)} $master] ? "driver" : "sink"}]
                if {$slew > [lindex [dict get $worst $kind] 0]} {
                    dict set worst $kind [list $slew [get_full_name $pin]]
                }
                if {[regexp {^(BUF|INV)} $master]} {
                    lappend next [[$instance findITerm Y] getNet]
                } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend next [[$instance findITerm GCLK] getNet]
                }
            }
        }
        set nets $next
    }
    return $worst
}

# ============================================================================
# Report
# ============================================================================

set core_slew [network_slew clk]
set ring_slew [network_slew ring_clk]
set figures [list \
    register_mean_ps        [format %.1f $register_mean] \
    register_latest_ps      [format %.1f [tcl::mathfunc::max {*}$register_times]] \
    register_spread_ps      [format %.1f [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]] \
    sram_mean_ps            [format %.1f [mean $sram_times]] \
    sram_latest_ps          [format %.1f [tcl::mathfunc::max {*}$sram_times]] \
    sram_earliest_ps        [format %.1f [tcl::mathfunc::min {*}$sram_times]] \
    spread_with_srams_ps    [format %.1f [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]] \
    port_registers          [llength $port_offsets] \
    port_earliest_ps        [format %+.1f [tcl::mathfunc::min {*}$port_offsets]] \
    port_latest_ps          [format %+.1f [tcl::mathfunc::max {*}$port_offsets]] \
    port_spread_ps          [format %.1f [expr {[tcl::mathfunc::max {*}$port_offsets] - [tcl::mathfunc::min {*}$port_offsets]}]] \
    clk_sink_slew_ps        [format "%.1f at %s" {*}[dict get $core_slew sink]] \
    clk_driver_slew_ps      [format "%.1f at %s" {*}[dict get $core_slew driver]] \
    ring_clk_sink_slew_ps   [format "%.1f at %s" {*}[dict get $ring_slew sink]] \
    ring_clk_driver_slew_ps [format "%.1f at %s" {*}[dict get $ring_slew driver]]]

set channel [open [file rootname $database]_clock_$corner.txt w]
puts $channel "# [file tail $database], OpenRCX, corner $corner; port offsets from the register mean"
foreach {name value} $figures {
    puts $channel [format "%-24s %s" $name $value]
    puts [format "clock report %s: %-24s %s" $corner $name $value]
}
close $channel
