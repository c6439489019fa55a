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

source scripts/rc_nets.tcl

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
append text [format "%-8s %14.4f %14.5f\n" clock $clock_r $clock_c]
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
