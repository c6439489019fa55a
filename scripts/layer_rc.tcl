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

# Count, median and mean ratios of estimate over extraction, and the
# spreads of the medians
proc ratio_figures {nets resistance_of capacitance_of} {
    global wire_resistance wire_capacitance
    set r_ratios {}
    set c_ratios {}
    foreach net $nets {
        lappend r_ratios [expr {[$resistance_of $net] / $wire_resistance($net)}]
        lappend c_ratios [expr {[$capacitance_of $net] / $wire_capacitance($net)}]
    }
    set count [llength $nets]
    if {!$count} { return {0 - - - - - -} }
    list $count [median $r_ratios] [mean $r_ratios] [median $c_ratios] [mean $c_ratios] \
        [median_spread $r_ratios] [median_spread $c_ratios]
}

# Signal and clock values, judged on the median net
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
    set figure [format "%5d nets, R %.3f median %.3f mean (spread %.1f%%), C %.3f median %.3f mean (spread %.1f%%)" \
        $count $r_median $r_mean [expr {100 * $r_spread}] $c_median $c_mean [expr {100 * $c_spread}]]
    if {[llength $faults]} { append figure ", [join $faults {, }]" }
    report [expr {[llength $faults] ? "FAIL" : "PASS"}] $item $figure
    lappend table [format "%-8s %6d %9.3f %9.3f %8.1f%% %9.3f %9.3f %8.1f%%" \
        $item $count $r_median $r_mean [expr {100 * $r_spread}] $c_median $c_mean [expr {100 * $c_spread}]]
}

# The value of one layer at which the median ratio of the nets alone on it
# is one, the other layers at the values in use, found by bisection
proc alone_value {nets quantity layer} {
    global wire_length wire_resistance wire_capacitance layer_r layer_c
    set rows {}
    foreach net $nets {
        set rest 0.0
        set own 0.0
        dict for {other length} $wire_length($net) {
            if {$other eq $layer} {
                set own $length
            } else {
                set rest [expr {$rest + ($quantity eq "r" ? $layer_r($other) : $layer_c($other)) * $length}]
            }
        }
        lappend rows [list $own $rest [expr {$quantity eq "r" ? $wire_resistance($net) : $wire_capacitance($net)}]]
    }
    set low 1e-6
    set high 1e4
    for {set step 0} {$step < 80} {incr step} {
        set middle [expr {sqrt($low * $high)}]
        set ratios [lmap row $rows { lassign $row own rest extracted; expr {($middle * $own + $rest) / $extracted} }]
        if {[median $ratios] > 1.0} { set high $middle } else { set low $middle }
    }
    expr {sqrt($low * $high)}
}

# A routing layer is judged on its direct figure: the summed R and C of
# every segment of the level's signal wire on the layer over the summed
# length. The decomposition and the nets alone are cross-checks only, and
# the stability of each figure is reported, not judged, since the routed
# nets are the whole population that the set-up stands for.
proc judge_layer {layer} {
    global direct stability decomposed by_layer layer_r layer_c minimum_nets tolerance
    global direct_table cross_table
    set faults {}
    set length 0.0
    if {[dict exists $direct $layer]} { lassign [dict get $direct $layer] length resistance grounded coupling }
    if {$length <= 0.0} {
        report FAIL $layer [format "undecided, the figure cannot be formed on %.1f um of signal wire" $length]
        lappend direct_table [format "%-6s %10.1f %9s %9s %7s %7s %9s %9s %9s" $layer $length - - - - - - -]
        return
    }
    set r_direct [expr {$resistance / $length}]
    set c_direct [expr {($grounded + $coupling) / $length}]
    lassign {0.0 0.0} r_stability c_stability
    if {[dict exists $stability $layer]} { lassign [dict get $stability $layer] r_stability c_stability }
    set r_ratio [expr {$layer_r($layer) / $r_direct}]
    set c_ratio [expr {$layer_c($layer) / $c_direct}]
    if {abs($r_ratio - 1.0) > $tolerance} { lappend faults "R outside 5% of the direct figure" }
    if {abs($c_ratio - 1.0) > $tolerance} { lappend faults "C outside 5% of the direct figure" }
    set figure [format "direct R %.2f ohm/um, C %.4f fF/um on %.0f um (stability %.1f%%, %.1f%%), set-up over direct R %.3f, C %.3f" \
        $r_direct $c_direct $length [expr {100 * $r_stability}] [expr {100 * $c_stability}] $r_ratio $c_ratio]
    if {[llength $faults]} { append figure ", [join $faults {, }]" }
    report [expr {[llength $faults] ? "FAIL" : "PASS"}] $layer $figure
    lappend direct_table [format "%-6s %10.1f %9.3f %9.5f %6.1f%% %6.1f%% %6.1f%% %9.3f %9.3f" \
        $layer $length $r_direct $c_direct [expr {100 * $coupling / ($grounded + $coupling)}] \
        [expr {100 * $r_stability}] [expr {100 * $c_stability}] $r_ratio $c_ratio]

    # Cross-checks
    set cross [format "%-6s" $layer]
    set note {}
    if {[dict exists $decomposed(r) $layer] && [dict exists $decomposed(c) $layer]} {
        lassign [dict get $decomposed(r) $layer] r_value r_spread major
        lassign [dict get $decomposed(c) $layer] c_value c_spread
        append cross [format " %6d %9.3f %9.3f %6.1f%% %6.1f%%" $major [expr {$r_value / $r_direct}] \
            [expr {$c_value / $c_direct}] [expr {100 * $r_spread}] [expr {100 * $c_spread}]]
        lappend note [format "decomposed over direct R %.3f, C %.3f (%d nets with half their length on it)" \
            [expr {$r_value / $r_direct}] [expr {$c_value / $c_direct}] $major]
    } else {
        append cross [format " %6d %9s %9s %7s %7s" 0 - - - -]
    }
    # The nets alone's own wire summed as the direct figure sums the layer's,
    # which tells a difference of population from one of method
    set count [llength $by_layer($layer)]
    if {$count} {
        set r_alone [alone_value $by_layer($layer) r $layer]
        set c_alone [alone_value $by_layer($layer) c $layer]
        lassign [dict get [layer_sums $by_layer($layer)] $layer] own_length own_r own_grounded own_coupling
        set own_share [expr {$own_length / $length}]
        set own_c [expr {($own_grounded + $own_coupling) / $own_length}]
        append cross [format " %6d %9.3f %9.3f %6.1f%% %9.3f" $count [expr {$r_alone / $r_direct}] [expr {$c_alone / $c_direct}] \
            [expr {100 * $own_share}] [expr {$own_c / $c_direct}]]
        lappend note [format "alone over direct R %.3f, C %.3f (%d nets, %.1f%% of the wire, whose own sum gives C %.3f)" \
            [expr {$r_alone / $r_direct}] [expr {$c_alone / $c_direct}] $count [expr {100 * $own_share}] [expr {$own_c / $c_direct}]]
    } else {
        append cross [format " %6d %9s %9s %7s %9s" 0 - - - -]
        lappend note "no net alone"
    }
    lappend cross_table $cross
    report INFO $layer "cross-checks: [join $note {, }]"
}

if {[catch {

source scripts/rc_nets.tcl

# ============================================================================
# Extraction
# ============================================================================

set minimum_nets 20
set tolerance    0.05
puts "layer_rc: $level, [llength $routed_nets] routed nets from $::env(RC_ODB), parasitics from $::env(RC_SPEF)"

proc first_difference {names flow spef unit} {
    set name [lindex $names 0]
    upvar #0 $flow session $spef file
    format "first %s, %.4g against %.4g %s" $name $session($name) $file($name) $unit
}

if {[llength $missing]} {
    report FAIL "spef match" "[llength $missing] routed nets are not in $::env(RC_SPEF) (first [lindex $missing 0])"
}
if {[llength $spef_r_differs]} {
    report FAIL "spef match" "R of [llength $spef_r_differs] nets differs from $::env(RC_SPEF) by more than 0.1%, [first_difference $spef_r_differs flow_r spef_resistance ohm]"
}
if {[llength $spef_c_differs]} {
    report FAIL "spef match" "C of [llength $spef_c_differs] nets differs from $::env(RC_SPEF) by more than 0.1%, [first_difference $spef_c_differs flow_c spef_capacitance fF]"
}
if {![llength $missing] && ![llength $spef_r_differs] && ![llength $spef_c_differs]} {
    report PASS "spef match" "R and C of all [llength $routed_nets] routed nets within 0.1% of $::env(RC_SPEF)"
}
set split_r_change [expr {$split_sum(split_r) / $split_sum(flow_r) - 1.0}]
set split_c_change [expr {$split_sum(split_c) / $split_sum(flow_c) - 1.0}]
set figure [format "every shape its own segment: level's R %+.3f%%, C %+.3f%%, %d nets changed by more than 0.1%%" \
    [expr {100 * $split_r_change}] [expr {100 * $split_c_change}] [llength $split_differs]]
if {[llength $split_differs]} {
    append figure [format ", at most %.2f%% (%s)" [expr {100 * $split_sum(worst)}] $split_sum(worst_net)]
}
report [expr {abs($split_r_change) > 1e-3 || abs($split_c_change) > 1e-3 ? "FAIL" : "PASS"}] segments $figure
set signal_total_c $left_out(total_c)
if {$left_out(mixed_c) > 1e-3 * $signal_total_c} {
    report FAIL "segments" [format "%.1f fF (%.2f%%) of signal C lies on segments of more than one layer" \
        $left_out(mixed_c) [expr {100 * $left_out(mixed_c) / $signal_total_c}]]
}
if {$unusable} {
    report FAIL "extraction" "$unusable nets have no positive wire resistance or capacitance"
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
# Cross-check decomposition
# ============================================================================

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
        set extracted [expr {$quantity eq "r" ? $wire_resistance($name) : $wire_capacitance($name)}]
        lappend rows [list $extracted $wire_length($name)]
    }
    set decomposed($quantity) {}
    if {[llength $rows] && [catch {decompose_spread $present $rows} result]} {
        report INFO decomposition "not formed for [string toupper $quantity]: $result"
    } elseif {[llength $rows]} {
        set decomposed($quantity) $result
    }
}
set decompose_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# ============================================================================
# Comparison
# ============================================================================

set table {}
set direct_table {}
set cross_table {}
foreach layer $routing_layers {
    if {$layer ni $judged_layers} {
        set length 0.0
        if {[dict exists $direct $layer]} { set length [lindex [dict get $direct $layer] 0] }
        report SKIP $layer [format "not a signal routing layer of %s (%s), %.1f um of signal wire" $level $block(signal_layers) $length]
        continue
    }
    judge_layer $layer
}

# Nets alone, as before, at the values in use
foreach layer $judged_layers {
    lassign [ratio_figures $by_layer($layer) layer_resistance layer_capacitance] \
        count r_median r_mean c_median c_mean r_spread c_spread
    if {$count} {
        lappend table [format "%-8s %6d %9.3f %9.3f %8.1f%% %9.3f %9.3f %8.1f%%" $layer $count \
            $r_median $r_mean [expr {100 * $r_spread}] $c_median $c_mean [expr {100 * $c_spread}]]
    } else {
        lappend table [format "%-8s %6d %9s %9s %9s %9s %9s %9s" $layer 0 - - - - - -]
    }
}
compare signal $signal_nets signal_resistance signal_capacitance
compare clock $clock_nets clock_resistance clock_capacitance

# ============================================================================
# Report file
# ============================================================================

set rule [string repeat = 78]
set text "$rule\nLayer RC of $level against OpenRCX\n$rule\n\n"
append text [format "%-24s %s\n" database $::env(RC_ODB)]
append text [format "%-24s %s\n" parasitics $::env(RC_SPEF)]
append text [format "%-24s %s\n" set-up [expr {[info exists setup(layer_rc,$block(signal_layers))] ? $setup(layer_rc,$block(signal_layers)) : $setup(layer_rc)}]]
append text [format "%-24s %d, %d signal and %d clock\n" "routed nets" [llength $routed_nets] [llength $all_signal] [llength $all_clock]]
append text [format "%-24s extraction %.1f, split %.1f, SPEF %.1f, stability %.1f, decomposition %.1f\n" \
    seconds $flow_seconds $split_seconds $spef_seconds $stability_seconds $decompose_seconds]

append text "\n$rule\nSession extraction against the flow's\n$rule\n\n"
append text "The final database is extracted as the final stage extracts it, and every\n"
append text "routed net's R and C are held to the SPEF. It is then extracted again with\n"
append text "every shape a segment of its own, which must leave each net's totals alone.\n\n"
append text [format "%-40s %d\n" "nets not in the SPEF" [llength $missing]]
append text [format "%-40s %d\n" "nets whose R differs from the SPEF" [llength $spef_r_differs]]
append text [format "%-40s %d\n" "nets whose C differs from the SPEF" [llength $spef_c_differs]]
append text [format "%-40s %d, at most %.2f%%\n" "nets changed by separate segments" [llength $split_differs] [expr {100 * $split_sum(worst)}]]
append text [format "%-40s R %+.3f%%, C %+.3f%%\n" "level's sums changed by them" [expr {100 * $split_r_change}] [expr {100 * $split_c_change}]]
append text [format "%-40s %.1f fF of %.1f fF (%.1f%%)\n" "signal C on merged multi-layer segments" \
    $left_out(flow_mixed_c) $signal_total_c [expr {$signal_total_c > 0 ? 100 * $left_out(flow_mixed_c) / $signal_total_c : 0}]]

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

append text "\n$rule\nDirect figures of the signal wire\n$rule\n\n"
append text "Sums over every segment of the level's routed signal nets, R less cuts, C\n"
append text "grounded and coupling in full. The stability is the relative standard\n"
append text "deviation over 30 bootstrap resamples of the nets.\n\n"
append text [format "%-6s %10s %9s %9s %7s %7s %7s %9s %9s\n" layer length_um R_per_um C_per_um coupled R_stab C_stab R_set/dir C_set/dir]
append text [join $direct_table "\n"]
append text "\n\n"
append text [format "%-6s %10s %9s %9s %7s  %s\n" layer length_um R_per_um C_per_um coupled "(not judged)"]
foreach {kind sums} [list signal $direct clock $direct_clock] {
    dict for {layer values} $sums {
        if {$kind eq "signal" && $layer in $judged_layers} continue
        lassign $values length resistance grounded coupling
        if {$length <= 0} continue
        append text [format "%-6s %10.1f %9.3f %9.5f %6.1f%%  %s\n" $layer $length [expr {$resistance / $length}] \
            [expr {($grounded + $coupling) / $length}] [expr {100 * $coupling / max($grounded + $coupling, 1e-30)}] "$kind wire"]
    }
}

append text "\n$rule\nSignal network on no layer\n$rule\n\n"
append text [format "%-40s %.1f ohm, C %.3f fF\n" "via segments" $left_out(via_r) $left_out(via_c)]
append text [format "%-40s %.1f um, C %.3f fF\n" "segments of more than one layer" $left_out(mixed_length) $left_out(mixed_c)]
append text [format "%-40s C %.3f fF\n" "nodes on no segment (pins)" $left_out(loose_c)]
append text [format "%-40s %.1f ohm\n" "segments on no shape" $left_out(orphan_r)]
append text [format "%-40s %d, %.1f um\n" "shapes on no segment" $unshaped(shapes) $unshaped(length)]
set layer_total_c 0.0
dict for {layer values} $direct {
    lassign $values length resistance grounded coupling
    set layer_total_c [expr {$layer_total_c + $grounded + $coupling}]
}
append text [format "%-40s %.1f fF\n" "signal C on layers" $layer_total_c]
append text [format "%-40s %.1f fF\n" "signal C in all" $signal_total_c]

append text "\n$rule\nC per um of the signal wire by shape length\n$rule\n\n"
append text [format "%-6s" layer]
foreach {low high} $length_bands { append text [format " %20s" [expr {$high > 1e8 ? "over $low um" : "$low to $high um"}]] }
append text "\n"
foreach layer $judged_layers {
    append text [format "%-6s" $layer]
    foreach {low high} $length_bands {
        if {[info exists band_length($layer,$low)] && $band_length($layer,$low) > 0} {
            append text [format " %9.0f %10.4f" $band_length($layer,$low) [expr {$band_c($layer,$low) / $band_length($layer,$low)}]]
        } else {
            append text [format " %9s %10s" - -]
        }
    }
    append text "\n"
}

append text "\n$rule\nCross-checks against the direct figure\n$rule\n\n"
append text "decomposed is the value solved from all signal nets of at least 10 um, with\n"
append text "the nets that have half their length on the layer and the bootstrap spread.\n"
append text "alone is the value at which the nets with 90% of their length on the layer\n"
append text "have a median ratio of one. Both are given over the direct figure. share is\n"
append text "the part of the layer's signal wire that the nets alone carry, and C_own the\n"
append text "summed C per um of that wire over the direct figure.\n\n"
append text [format "%-6s %6s %9s %9s %7s %7s %6s %9s %9s %7s %9s\n" layer major R_dec/dir C_dec/dir R_sprd C_sprd alone R_alo/dir C_alo/dir share C_own/dir]
append text [join $cross_table "\n"]
append text "\n\n"
append text "Estimate over extraction at the values in use, nets alone and all nets\n\n"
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
