# ============================================================================
# layer_rc.tcl  Set-up layer RC against OpenRCX on routed nets
# ============================================================================

set failed 0
set lines {}

proc report {verdict item figure} {
    global failed lines
    if {$verdict eq "FAIL"} { set failed 1 }
    set line [format "%-4s  %-16s %s" $verdict $item $figure]
    puts $line
    lappend lines $line
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $sorted $middle] }
    return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc plain {name} { string map {\\ {}} $name }

# Estimate over extraction for a list of nets, judged on the median
proc compare {item nets resistance_of capacitance_of} {
    global wire_resistance spef_capacitance table minimum_nets tolerance
    set r_ratios {}
    set c_ratios {}
    foreach net $nets {
        set r_estimate [$resistance_of $net]
        set c_estimate [$capacitance_of $net]
        lappend r_ratios [expr {$r_estimate / $wire_resistance($net)}]
        lappend c_ratios [expr {$c_estimate / $spef_capacitance($net)}]
    }
    set count [llength $nets]
    if {!$count} {
        report FAIL $item "no net qualifies, at least $minimum_nets needed"
        lappend table [format "%-8s %6d %9s %9s %9s %9s  %s" $item 0 - - - - FAIL]
        return
    }
    set r_median [median $r_ratios]
    set c_median [median $c_ratios]
    set r_mean [mean $r_ratios]
    set c_mean [mean $c_ratios]
    set r_ok [expr {abs($r_median - 1.0) <= $tolerance}]
    set c_ok [expr {abs($c_median - 1.0) <= $tolerance}]
    set verdict [expr {$r_ok && $c_ok && $count >= $minimum_nets ? "PASS" : "FAIL"}]
    set faults {}
    if {!$r_ok} { lappend faults "R outside 5%" }
    if {!$c_ok} { lappend faults "C outside 5%" }
    if {$count < $minimum_nets} { lappend faults "too few nets, at least $minimum_nets needed" }
    set figure [format "%5d nets, R %.3f median %.3f mean, C %.3f median %.3f mean" \
        $count $r_median $r_mean $c_median $c_mean]
    if {[llength $faults]} { append figure ", [join $faults {, }]" }
    report $verdict $item $figure
    lappend table [format "%-8s %6d %9.3f %9.3f %9.3f %9.3f  %s" \
        $item $count $r_median $r_mean $c_median $c_mean $verdict]
}

if {[catch {

# ============================================================================
# Inputs
# ============================================================================

foreach name {RC_LEVEL RC_ODB RC_SPEF RC_SETUP RC_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set level $::env(RC_LEVEL)
foreach name {RC_ODB RC_SPEF RC_SETUP} {
    if {![file exists $::env($name)]} { error "no file $::env($name)" }
}
# ============================================================================
# Flow wire estimates
# ============================================================================

# The flow's own procedure sets the estimates, so the values compared are
# those that placement and routing use. The set-up file names its generated
# files by absolute path, and they are taken from the folder of the set-up
# file given instead, so that a copied set-up is read whole.
set ::env(FLOW_BLOCK)  $level
set ::env(FLOW_SETUP)  $::env(RC_SETUP)
set ::env(FLOW_OUTPUT) [file dirname $::env(RC_REPORT)]
source flow/lib/common.tcl
set setup_dir [file dirname $::env(RC_SETUP)]
foreach key [list layer_rc lib,$setup(slow)] {
    set setup($key) [file join $setup_dir [file tail $setup($key)]]
    if {![file exists $setup($key)]} { error "no file $setup($key)" }
}

read_db $::env(RC_ODB)

# The Liberty only sets the units that set_wire_rc takes its values in.
read_liberty $setup(lib,$setup(slow))

# Via resistance as the database held it for extraction
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} { set cut_resistance([$layer getName]) [$layer getResistance] }
}

set_wire_estimates
set scene [lindex [sta::scenes] 0]
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || ![string match M* [$layer getName]]} continue
    set name [$layer getName]
    lappend routing_layers $name
    # ohm/m and F/m to ohm/um and fF/um
    set layer_r($name) [expr {[est::layer_resistance $layer $scene] * 1e-6}]
    set layer_c($name) [expr {[est::layer_capacitance $layer $scene] * 1e9}]
}
set signal_r [expr {[est::wire_signal_resistance $scene] * 1e-6}]
set signal_c [expr {[est::wire_signal_capacitance $scene] * 1e9}]
set clock_r  [expr {[est::wire_clk_resistance $scene] * 1e-6}]
set clock_c  [expr {[est::wire_clk_capacitance $scene] * 1e9}]

if {![regexp {^M(\d+)-M(\d+)$} $block(signal_layers) -> low high]} {
    error "signal layers $block(signal_layers) not understood"
}
set judged_layers {}
for {set index $low} {$index <= $high} {incr index} { lappend judged_layers M$index }

# ============================================================================
# Routed length per layer
# ============================================================================

set chip_block [ord::get_db_block]
set dbu [$chip_block getDefUnits]
set decoder [odb::dbWireDecoder]
set routed_nets {}
set patches 0
set start [clock milliseconds]
foreach net [$chip_block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [plain [$net getName]]
    set lengths [dict create]
    set via_resistance 0.0
    set last {}
    set virtual 0
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode {
            0 - 1 - 2 - 3 {
                # path, junction, short or virtual wire
                set layer [[$decoder getLayer] getName]
                set last {}
                set virtual [expr {$opcode == $odb::dbWireDecoder_VWIRE}]
            }
            4 - 5 {
                # point
                if {$opcode == $odb::dbWireDecoder_POINT} {
                    set point [$decoder getPoint]
                } else {
                    set point [lrange [$decoder getPoint_ext] 0 1]
                }
                if {[llength $last] && !$virtual} {
                    set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    dict incr lengths $layer $step
                }
                set last $point
            }
            6 - 7 {
                # via
                if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                    set via [$decoder getTechVia]
                } else {
                    set via [$decoder getVia]
                }
                set via_name [$via getName]
                if {![info exists via_r($via_name)]} {
                    set cuts {}
                    foreach box [$via getBoxes] {
                        set box_layer [$box getTechLayer]
                        if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} { lappend cuts [$box_layer getName] }
                    }
                    if {![llength $cuts]} { error "via $via_name has no cut" }
                    set via_r($via_name) [expr {$cut_resistance([lindex $cuts 0]) / [llength $cuts]}]
                }
                set via_resistance [expr {$via_resistance + $via_r($via_name)}]
                set layer [[$decoder getLayer] getName]
            }
            8 {
                # patch
                incr patches
            }
        }
    }
    set total 0
    dict for {layer step} $lengths { incr total $step }
    if {!$total} continue
    dict for {layer step} $lengths { dict set lengths $layer [expr {$step / double($dbu)}] }
    set wire_length($name) $lengths
    set wire_total($name) [expr {$total / double($dbu)}]
    set wire_type($name) $type
    set via_sum($name) $via_resistance
    lappend routed_nets $name
}
set decode_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
if {![llength $routed_nets]} { error "no routed net in $::env(RC_ODB)" }

# ============================================================================
# Extracted parasitics
# ============================================================================

set start [clock milliseconds]
set channel [open $::env(RC_SPEF)]
set section header
set net ""
set design ""
set c_scale ""
set r_scale ""
while {[gets $channel line] >= 0} {
    switch -glob -- $line {
        {\*DESIGN *} {
            if {[lindex $line 1] ne $level} { error "$::env(RC_SPEF) is of [lindex $line 1], not $level" }
            set design [lindex $line 1]
        }
        {\*C_UNIT *} {
            lassign $line - value unit
            set c_scale [dict get {PF 1000.0 FF 1.0} [string toupper $unit]]
            set c_scale [expr {$c_scale * $value}]
        }
        {\*R_UNIT *} {
            lassign $line - value unit
            set r_scale [dict get {OHM 1.0 KOHM 1000.0} [string toupper $unit]]
            set r_scale [expr {$r_scale * $value}]
        }
        {\*NAME_MAP*} { set section map }
        {\*PORTS*} - {\*POWER_NETS*} - {\*GROUND_NETS*} { set section other }
        {\*D_NET *} {
            lassign $line - key capacitance
            set net [plain [expr {[info exists name_map($key)] ? $name_map($key) : $key}]]
            set spef_capacitance($net) [expr {$capacitance * $c_scale}]
            set spef_resistance($net) 0.0
            set section net
        }
        {\*RES*} { set section res }
        {\*CAP*} - {\*CONN*} { set section net }
        {\*END*} { set section other }
        {\*R_NET*} { error "reduced net in $::env(RC_SPEF) is not understood" }
        default {
            if {$section eq "res"} {
                if {[llength $line] == 4} {
                    set spef_resistance($net) [expr {$spef_resistance($net) + [lindex $line 3] * $r_scale}]
                } elseif {[string trim $line] ne ""} {
                    error "resistor line not understood: $line"
                }
            } elseif {$section eq "map" && [llength $line] == 2} {
                set name_map([lindex $line 0]) [lindex $line 1]
            }
        }
    }
}
close $channel
set spef_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
if {$design eq "" || $c_scale eq "" || $r_scale eq ""} { error "$::env(RC_SPEF) gives no DESIGN, C_UNIT or R_UNIT" }
if {![array size spef_capacitance]} { error "$::env(RC_SPEF) holds no net" }

# ============================================================================
# Net selection
# ============================================================================

set minimum_length 10.0
set minimum_share  0.90
set missing {}
set unusable 0
foreach layer $routing_layers { set by_layer($layer) {} }
set clock_nets {}
set signal_nets {}
foreach name $routed_nets {
    if {![info exists spef_capacitance($name)]} {
        lappend missing $name
        continue
    }
    if {$wire_total($name) < $minimum_length} continue
    set wire_resistance($name) [expr {$spef_resistance($name) - $via_sum($name)}]
    if {$wire_resistance($name) <= 0.0 || $spef_capacitance($name) <= 0.0} {
        incr unusable
        continue
    }
    if {$wire_type($name) eq "CLOCK"} {
        lappend clock_nets $name
        continue
    }
    lappend signal_nets $name
    dict for {layer length} $wire_length($name) {
        if {$length >= $minimum_share * $wire_total($name)} { lappend by_layer($layer) $name }
    }
}
if {[llength $missing]} {
    report FAIL "spef match" "[llength $missing] routed nets are not in $::env(RC_SPEF) (first [lindex $missing 0])"
}

# ============================================================================
# Estimates
# ============================================================================

proc layer_resistance {net} {
    global wire_length layer_r
    set sum 0.0
    dict for {layer length} $wire_length($net) { set sum [expr {$sum + $layer_r($layer) * $length}] }
    return $sum
}

proc layer_capacitance {net} {
    global wire_length layer_c
    set sum 0.0
    dict for {layer length} $wire_length($net) { set sum [expr {$sum + $layer_c($layer) * $length}] }
    return $sum
}

proc signal_resistance {net}   { global wire_total signal_r; expr {$signal_r * $wire_total($net)} }
proc signal_capacitance {net}  { global wire_total signal_c; expr {$signal_c * $wire_total($net)} }
proc clock_resistance {net}    { global wire_total clock_r;  expr {$clock_r * $wire_total($net)} }
proc clock_capacitance {net}   { global wire_total clock_c;  expr {$clock_c * $wire_total($net)} }

# ============================================================================
# Comparison
# ============================================================================

set minimum_nets 20
set tolerance    0.05
puts "layer_rc: $level, [llength $routed_nets] routed nets from $::env(RC_ODB), parasitics from $::env(RC_SPEF)"
set table {}
foreach layer $routing_layers {
    if {$layer ni $judged_layers} {
        report SKIP $layer "not a signal routing layer of $level ($block(signal_layers)), [llength $by_layer($layer)] nets"
        lappend table [format "%-8s %6d %9s %9s %9s %9s  %s" $layer [llength $by_layer($layer)] - - - - SKIP]
        continue
    }
    compare $layer $by_layer($layer) layer_resistance layer_capacitance
}
compare signal $signal_nets signal_resistance signal_capacitance
compare clock $clock_nets clock_resistance clock_capacitance
if {$unusable} {
    report FAIL "extraction" "$unusable nets have no positive wire resistance or capacitance"
}

# ============================================================================
# Report file
# ============================================================================

set rule [string repeat = 76]
set text "$rule\nLayer RC of $level against OpenRCX\n$rule\n\n"
append text [format "%-22s %s\n" database $::env(RC_ODB)]
append text [format "%-22s %s\n" parasitics $::env(RC_SPEF)]
append text [format "%-22s %s\n" set-up $setup(layer_rc)]
append text [format "%-22s %d\n" "routed nets" [llength $routed_nets]]
append text [format "%-22s %d\n" "patch shapes" $patches]
append text [format "%-22s %.1f s, %.1f s\n" "decode, spef read" $decode_seconds $spef_seconds]
append text [format "%-22s %.0f um total, %.0f%% on one layer\n" "selection" $minimum_length [expr {100 * $minimum_share}]]
append text "\n$rule\nValues in use\n$rule\n\n"
append text [format "%-8s %14s %14s\n" layer ohm_per_um ff_per_um]
foreach layer $routing_layers {
    append text [format "%-8s %14.4f %14.5f\n" $layer $layer_r($layer) $layer_c($layer)]
}
append text [format "%-8s %14.4f %14.5f\n" signal $signal_r $signal_c]
append text [format "%-8s %14.4f %14.5f  (set_wire_rc -clock -layer %s)\n" clock $clock_r $clock_c $block(clock_rc_layer)]
foreach cut [lsort [array names cut_resistance]] {
    if {$cut_resistance($cut) > 0} { append text [format "%-8s %14.4f %14s  (ohm per cut)\n" $cut $cut_resistance($cut) -] }
}
append text "\n$rule\nEstimate over extraction\n$rule\n\n"
append text [format "%-8s %6s %9s %9s %9s %9s\n" item nets R_median R_mean C_median C_mean]
append text [join $table "\n"]
append text "\n\n$rule\nVerdicts\n$rule\n\n"
append text [join $lines "\n"]
append text "\n"
file mkdir [file dirname $::env(RC_REPORT)]
set channel [open $::env(RC_REPORT) w]
puts -nonewline $channel $text
close $channel
puts "layer_rc: report in $::env(RC_REPORT)"

} message]} {
    report FAIL "layer_rc" $message
    exit 1
}

exit $failed
