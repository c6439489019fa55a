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

# Standard deviation of the median over 30 bootstrap resamples, relative
# to the median. Each call is seeded, so that a run repeats exactly.
proc median_spread {values} {
    set count [llength $values]
    if {$count < 2} { return 0.0 }
    set resamples 30
    expr {srand(1)}
    set medians {}
    for {set resample 0} {$resample < $resamples} {incr resample} {
        set drawn {}
        for {set index 0} {$index < $count} {incr index} {
            lappend drawn [lindex $values [expr {int(rand() * $count)}]]
        }
        lappend medians [median $drawn]
    }
    set average [mean $medians]
    set squares 0.0
    foreach value $medians { set squares [expr {$squares + ($value - $average) ** 2}] }
    expr {sqrt($squares / ($resamples - 1)) / abs([median $values])}
}

# A median known less well than the tolerance cannot be judged
proc spread_faults {where r_spread c_spread} {
    global tolerance
    set faults {}
    foreach quantity {R C} spread [list $r_spread $c_spread] {
        if {$spread > $tolerance} { lappend faults [format "%s spread%s %.1f%% wider than 5%%" $quantity $where [expr {100 * $spread}]] }
    }
    return $faults
}

# Estimate over extraction for a list of nets, judged on the median
proc compare {item nets resistance_of capacitance_of} {
    global table minimum_nets tolerance
    lassign [ratio_figures $nets $resistance_of $capacitance_of] count r_median r_mean c_median c_mean r_spread c_spread
    if {!$count} {
        report FAIL $item "no net qualifies, at least $minimum_nets needed"
        lappend table [format "%-8s %6d %9s %9s %9s %9s %9s %9s" $item 0 - - - - - -]
        return
    }
    set faults {}
    if {abs($r_median - 1.0) > $tolerance} { lappend faults "R outside 5%" }
    if {abs($c_median - 1.0) > $tolerance} { lappend faults "C outside 5%" }
    if {$count < $minimum_nets} { lappend faults "too few nets, at least $minimum_nets needed" }
    lappend faults {*}[spread_faults "" $r_spread $c_spread]
    set figure [format "%5d nets, R %.3f median %.3f mean (spread %.1f%%), C %.3f median %.3f mean (spread %.1f%%)" \
        $count $r_median $r_mean [expr {100 * $r_spread}] $c_median $c_mean [expr {100 * $c_spread}]]
    if {[llength $faults]} { append figure ", [join $faults {, }]" }
    report [expr {[llength $faults] ? "FAIL" : "PASS"}] $item $figure
    lappend table [format "%-8s %6d %9.3f %9.3f %8.1f%% %9.3f %9.3f %8.1f%%" \
        $item $count $r_median $r_mean [expr {100 * $r_spread}] $c_median $c_mean [expr {100 * $c_spread}]]
}

# Count and median and mean ratios of a list of nets
proc ratio_figures {nets resistance_of capacitance_of} {
    global wire_resistance spef_capacitance
    set r_ratios {}
    set c_ratios {}
    foreach net $nets {
        set r_estimate [$resistance_of $net]
        set c_estimate [$capacitance_of $net]
        lappend r_ratios [expr {$r_estimate / $wire_resistance($net)}]
        lappend c_ratios [expr {$c_estimate / $spef_capacitance($net)}]
    }
    set count [llength $nets]
    if {!$count} { return {0 - - - - - -} }
    list $count [median $r_ratios] [mean $r_ratios] [median $c_ratios] [mean $c_ratios] \
        [median_spread $r_ratios] [median_spread $c_ratios]
}

# A routing layer is judged on two figures. The decomposition of all signal
# nets must put the value in use within the tolerance of the decomposed
# value, with at least minimum_nets nets having half their length on the
# layer and a spread no wider than the tolerance, since a value known less
# well than that cannot be judged. Where minimum_nets nets or more lie on
# the layer alone, their median ratio must also lie within the tolerance,
# and so must its bootstrap spread.
proc judge_layer {layer} {
    global by_layer decomposed layer_r layer_c minimum_nets tolerance table layer_table signal_nets
    lassign [ratio_figures $by_layer($layer) layer_resistance layer_capacitance] \
        count r_median r_mean c_median c_mean r_alone_spread c_alone_spread
    set faults {}
    set figure [format "%5d nets" [llength $signal_nets]]
    if {![dict exists $decomposed(r) $layer]} {
        lappend faults "no signal wire on the layer"
        lappend layer_table [format "%-8s %6s %9s %8s %9s %8s" $layer 0 - - - -]
    } else {
        lassign [dict get $decomposed(r) $layer] r_value r_spread major
        lassign [dict get $decomposed(c) $layer] c_value c_spread
        set r_ratio [expr {$layer_r($layer) / $r_value}]
        set c_ratio [expr {$layer_c($layer) / $c_value}]
        append figure [format ", %d with half their length on it: R %.3f (spread %.1f%%), C %.3f (spread %.1f%%)" \
            $major $r_ratio [expr {100 * $r_spread}] $c_ratio [expr {100 * $c_spread}]]
        if {abs($r_ratio - 1.0) > $tolerance} { lappend faults "R outside 5%" }
        if {abs($c_ratio - 1.0) > $tolerance} { lappend faults "C outside 5%" }
        if {$major < $minimum_nets} { lappend faults "too few nets, at least $minimum_nets needed with half their length on it" }
        foreach quantity {R C} spread [list $r_spread $c_spread] {
            if {$spread > $tolerance} { lappend faults [format "%s spread %.1f%% wider than 5%%" $quantity [expr {100 * $spread}]] }
        }
        lappend layer_table [format "%-8s %6d %9.3f %7.1f%% %9.3f %7.1f%%" \
            $layer $major $r_ratio [expr {100 * $r_spread}] $c_ratio [expr {100 * $c_spread}]]
    }
    if {$count >= $minimum_nets} {
        append figure [format "; %d alone: R %.3f (spread %.1f%%), C %.3f (spread %.1f%%)" \
            $count $r_median [expr {100 * $r_alone_spread}] $c_median [expr {100 * $c_alone_spread}]]
        if {abs($r_median - 1.0) > $tolerance} { lappend faults "R outside 5% alone" }
        if {abs($c_median - 1.0) > $tolerance} { lappend faults "C outside 5% alone" }
        lappend faults {*}[spread_faults " alone" $r_alone_spread $c_alone_spread]
    } elseif {$count} {
        append figure [format "; %d alone, too few to judge (R %.3f, C %.3f)" $count $r_median $c_median]
    } else {
        append figure "; none alone"
    }
    if {$count} {
        lappend table [format "%-8s %6d %9.3f %9.3f %8.1f%% %9.3f %9.3f %8.1f%%" $layer $count \
            $r_median $r_mean [expr {100 * $r_alone_spread}] $c_median $c_mean [expr {100 * $c_alone_spread}]]
    } else {
        lappend table [format "%-8s %6d %9s %9s %9s %9s %9s %9s" $layer 0 - - - - - -]
    }
    if {[llength $faults]} { append figure ", [join $faults {, }]" }
    report [expr {[llength $faults] ? "FAIL" : "PASS"}] $layer $figure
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

# Decomposition of the signal nets over every layer that carries their wire
source scripts/layer_rc_solve.tcl
set start [clock milliseconds]
set present {}
foreach layer $routing_layers {
    foreach name $signal_nets {
        if {[dict exists $wire_length($name) $layer]} {
            lappend present $layer
            break
        }
    }
}
foreach quantity {r c} {
    set rows {}
    foreach name $signal_nets {
        set extracted [expr {$quantity eq "r" ? $wire_resistance($name) : $spef_capacitance($name)}]
        lappend rows [list $extracted $wire_length($name)]
    }
    set decomposed($quantity) {}
    if {[llength $rows]} { set decomposed($quantity) [decompose_spread $present $rows] }
}
set decompose_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

set table {}
set layer_table {}
foreach layer $routing_layers {
    if {$layer ni $judged_layers} {
        report SKIP $layer "not a signal routing layer of $level ($block(signal_layers)), [llength $by_layer($layer)] nets"
        continue
    }
    judge_layer $layer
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
append text [format "%-22s %s\n" set-up [expr {[info exists setup(layer_rc,$block(signal_layers))] ? $setup(layer_rc,$block(signal_layers)) : $setup(layer_rc)}]]
append text [format "%-22s %d\n" "routed nets" [llength $routed_nets]]
append text [format "%-22s %d\n" "patch shapes" $patches]
append text [format "%-22s %.1f s, %.1f s, %.1f s\n" "decode, spef, solve" $decode_seconds $spef_seconds $decompose_seconds]
append text [format "%-22s %.0f um total, %.0f%% on one layer alone\n" "selection" $minimum_length [expr {100 * $minimum_share}]]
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
append text "\n$rule\nValue in use over the value decomposed from all signal nets\n$rule\n\n"
append text "nets have at least half their length on the layer, and the spread is the\n"
append text "standard deviation over 30 bootstrap resamples, relative to the value.\n\n"
append text [format "%-8s %6s %9s %9s %9s %9s\n" layer nets R_ratio R_spread C_ratio C_spread]
append text [join $layer_table "\n"]
append text "\n\n$rule\nEstimate over extraction of nets on one layer alone and of all nets\n$rule\n\n"
append text "The spread is the standard deviation of the median over 30 bootstrap\n"
append text "resamples, relative to the median.\n\n"
append text [format "%-8s %6s %9s %9s %9s %9s %9s %9s\n" item nets R_median R_mean R_spread C_median C_mean C_spread]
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
