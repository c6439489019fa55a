# ============================================================================
# fit_layer_rc.tcl  Layer RC fitted to OpenRCX on routed nets
# ============================================================================

# Under openroad, with the variables of layer_rc.tcl set, the script writes
# the direct figures and the nets of one level, as the judge reads them, to
# RC_REPORT. Under tclsh, as "tclsh scripts/fit_layer_rc.tcl FOLDER NETS...",
# it fits each level's values on its own file and writes FOLDER/fit.txt.

set tolerance 0.05
set minimum_nets 20

# ============================================================================
# Net file
# ============================================================================

if {[info commands ::ord::get_db] ne ""} {
    if {[catch {
        source scripts/rc_nets.tcl

        # A fit on an extraction that is not the flow's would be no fit
        if {[llength $missing] || [llength $spef_r_differs] || [llength $spef_c_differs]} {
            error "extraction does not match $::env(RC_SPEF): [llength $missing] nets missing,\
                [llength $spef_r_differs] differ in R, [llength $spef_c_differs] in C"
        }
        foreach quantity {r c} {
            if {abs($split_sum(split_$quantity) / $split_sum(flow_$quantity) - 1.0) > 1e-3} {
                error "the level's [string toupper $quantity] changes by more than 0.1% with every shape its own segment"
            }
        }

        set channel [open $::env(RC_REPORT).new w]
        puts $channel [list level $level]
        puts $channel [list database $::env(RC_ODB)]
        puts $channel [list parasitics $::env(RC_SPEF)]
        puts $channel [list signal_layers $block(signal_layers)]
        puts $channel [list clock_layers $block(clock_layers)]
        puts $channel [list selection $minimum_length $minimum_share]
        puts $channel [list counts routed [llength $routed_nets] short $short \
            missing [llength $missing] unusable $unusable]
        puts $channel [list left_out {*}[array get left_out] unshaped $unshaped(length)]
        dict for {layer values} $direct {
            lassign {0.0 0.0} r_stability c_stability
            if {[dict exists $stability $layer]} { lassign [dict get $stability $layer] r_stability c_stability }
            puts $channel [list direct $layer {*}$values $r_stability $c_stability]
        }
        foreach layer $routing_layers {
            puts $channel [list in_use $layer $layer_r($layer) $layer_c($layer)]
        }
        puts $channel [list in_use signal $signal_r $signal_c]
        puts $channel [list in_use clock $clock_r $clock_c]

        # The layer a net counts for, as the judge's selection gave it
        foreach layer $routing_layers {
            foreach name $by_layer($layer) { set counted($name) $layer }
            foreach name $clock_by_layer($layer) { set counted($name) $layer }
        }
        foreach name [concat $signal_nets $clock_nets] {
            set layer [expr {[info exists counted($name)] ? $counted($name) : "-"}]
            puts $channel [list net $name $wire_type($name) $layer $wire_total($name) \
                $wire_resistance($name) $wire_capacitance($name) $wire_length($name)]
        }

        # Routed length of every signal net by its number of sinks, short
        # nets included, for the wire load model of synthesis
        foreach name $routed_nets {
            if {$wire_type($name) ne "SIGNAL"} continue
            set sinks 0
            set net $wire_net($name)
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} { incr sinks }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { incr sinks }
            }
            if {$sinks} { puts $channel [list fanout $sinks $wire_total($name)] }
        }
        close $channel
        file rename -force $::env(RC_REPORT).new $::env(RC_REPORT)
        puts "fit_layer_rc: $level, [llength $signal_nets] signal and [llength $clock_nets] clock nets in $::env(RC_REPORT)"
    } message]} {
        puts "fit_layer_rc: FAIL $message"
        exit 1
    }
    exit 0
}

# ============================================================================
# Statistics
# ============================================================================

# The median as the judge takes it, and quartiles by the same rule
proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $sorted $middle] }
    return [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
}

proc quartiles {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set half [expr {$count / 2}]
    set lower [lrange $sorted 0 [expr {$half - 1}]]
    set upper [lrange $sorted [expr {$count - $half}] end]
    if {$count < 4} { return [list [lindex $sorted 0] [median $sorted] [lindex $sorted end]] }
    return [list [median $lower] [median $sorted] [median $upper]]
}

# ============================================================================
# Estimate over extraction
# ============================================================================

# The estimate of a net is its length on each layer times that layer's
# value, or its whole length times the signal or clock value. Ratios are
# estimate over extracted wire resistance or total capacitance.
proc ratios {level nets quantity item value} {
    global net values
    set found {}
    foreach name $nets {
        lassign [dict get $net($level) $name] type layer total resistance capacitance lengths
        set extracted [expr {$quantity eq "r" ? $resistance : $capacitance}]
        if {$item in {signal clock}} {
            set estimate [expr {$value * $total}]
        } else {
            set estimate 0.0
            dict for {other length} $lengths {
                set per_um [expr {$other eq $item ? $value : [dict get $values $quantity $other]}]
                set estimate [expr {$estimate + $per_um * $length}]
            }
        }
        lappend found [expr {$estimate / $extracted}]
    }
    return $found
}

proc median_ratio {level nets quantity item value} {
    median [ratios $level $nets $quantity $item $value]
}

# Per-net value that would make that net's estimate exact, the other
# layers taken at the values in use
proc implied {level nets quantity item} {
    global net values
    set found {}
    foreach name $nets {
        lassign [dict get $net($level) $name] type layer total resistance capacitance lengths
        set extracted [expr {$quantity eq "r" ? $resistance : $capacitance}]
        if {$item in {signal clock}} {
            lappend found [expr {$extracted / $total}]
            continue
        }
        set rest 0.0
        dict for {other length} $lengths {
            if {$other ne $item} { set rest [expr {$rest + [dict get $values $quantity $other] * $length}] }
        }
        lappend found [expr {($extracted - $rest) / [dict get $lengths $item]}]
    }
    return $found
}

# The value at which the median ratios of the levels given lie evenly
# about one, found by bisection, since every ratio rises with the value.
# For one level its median ratio is then exactly one.
proc solve {members quantity item} {
    set low 1e-6
    set high 1e4
    for {set step 0} {$step < 80} {incr step} {
        set middle [expr {sqrt($low * $high)}]
        set sum 0.0
        foreach {level nets} $members {
            set sum [expr {$sum + [median_ratio $level $nets $quantity $item $middle] - 1.0}]
        }
        if {$sum > 0} { set high $middle } else { set low $middle }
    }
    return [expr {sqrt($low * $high)}]
}

# ============================================================================
# Net files
# ============================================================================

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh scripts/fit_layer_rc.tcl FOLDER NETS..."
    exit 2
}
set folder [lindex $argv 0]
set levels {}
set failed 0
foreach path [lrange $argv 1 end] {
    if {![file exists $path]} {
        puts "fit_layer_rc: FAIL $path is missing"
        exit 1
    }
    set channel [open $path]
    set level ""
    set lines 0
    while {[gets $channel line] >= 0} {
        incr lines
        if {[catch {lindex $line 0} kind]} {
            puts "fit_layer_rc: FAIL $path line $lines is not a list"
            exit 1
        }
        switch -- $kind {
            level {
                set level [lindex $line 1]
                lappend levels $level
                set net($level) [dict create]
                set direct($level) [dict create]
                set layers($level) {}
            }
            database - parasitics - signal_layers - clock_layers {
                set header($level,$kind) [lindex $line 1]
            }
            selection {
                lassign [lrange $line 1 end] minimum_length minimum_share
            }
            counts {
                set counts($level) [lrange $line 1 end]
            }
            left_out {
                set left_out($level) [lrange $line 1 end]
            }
            direct {
                lassign [lrange $line 1 end] layer length resistance grounded coupling r_stability c_stability
                dict set direct($level) $layer [list $length $resistance $grounded $coupling $r_stability $c_stability]
            }
            in_use {
                lassign [lrange $line 1 end] item resistance capacitance
                dict set in_use($level) r $item $resistance
                dict set in_use($level) c $item $capacitance
                if {$item ni {signal clock}} { lappend layers($level) $item }
            }
            net {
                dict set net($level) [lindex $line 1] [lrange $line 2 end]
            }
            fanout {
                lappend fanout($level) [lrange $line 1 2]
            }
            default {
                puts "fit_layer_rc: FAIL $path line $lines is not understood: $line"
                exit 1
            }
        }
    }
    close $channel
    if {$level eq "" || ![dict size $net($level)]} {
        puts "fit_layer_rc: FAIL $path holds no level or no net"
        exit 1
    }
    if {![regexp {^M(\d+)-M(\d+)$} $header($level,signal_layers) -> low high]} {
        puts "fit_layer_rc: FAIL $path: signal layers $header($level,signal_layers) not understood"
        exit 1
    }
    set judged($level) {}
    for {set index $low} {$index <= $high} {incr index} { lappend judged($level) M$index }
}

# Each level takes its own layer values, since a layer's capacitance
# depends on how densely its neighbours are routed at that level.
set routing_layers $layers([lindex $levels 0])

# Nets by item and level, as the judge counts them
foreach level $levels {
    foreach layer $routing_layers {
        set members($level,signal,$layer) {}
        set members($level,clock,$layer) {}
    }
    set members($level,signal,signal) {}
    set members($level,clock,clock) {}
    set mixed($level) 0
    dict for {name fields} $net($level) {
        lassign $fields type layer
        set kind [string tolower $type]
        lappend members($level,$kind,$kind) $name
        if {$layer ne "-"} {
            lappend members($level,$kind,$layer) $name
        } elseif {$kind eq "signal"} {
            incr mixed($level)
        }
    }
}

# ============================================================================
# Fit
# ============================================================================

source [file join [file dirname [info script]] layer_rc_solve.tcl]

# A layer's value is its direct figure: the summed R and C of the level's
# signal wire on the layer over its summed length. A layer without wire
# keeps the value in use and is marked undecided. The decomposition and the
# nets alone are worked out beside it as cross-checks.
foreach level $levels {
    set values $in_use($level)
    set present {}
    foreach layer $routing_layers {
        foreach name $members($level,signal,signal) {
            if {[dict exists [lindex [dict get $net($level) $name] 5] $layer]} {
                lappend present $layer
                break
            }
        }
    }
    foreach quantity {r c} {
        set rows {}
        foreach name $members($level,signal,signal) {
            lassign [dict get $net($level) $name] type layer total resistance capacitance lengths
            lappend rows [list [expr {$quantity eq "r" ? $resistance : $capacitance}] $lengths]
        }
        if {[catch {decompose_spread $present $rows} result]} {
            puts "fit_layer_rc: $level decomposition of [string toupper $quantity] not formed: $result"
            set result [dict create]
        }
        set decomposed($level,$quantity) $result
    }
    set fitted_layers($level) {}
    set undecided($level) {}
    foreach layer $judged($level) {
        set length 0.0
        if {[dict exists $direct($level) $layer]} { lassign [dict get $direct($level) $layer] length resistance grounded coupling }
        if {$length <= 0.0} {
            lappend undecided($level) $layer
            continue
        }
        dict set values r $layer [expr {$resistance / $length}]
        dict set values c $layer [expr {($grounded + $coupling) / $length}]
        lappend fitted_layers($level) $layer
    }
    set fitted($level) $values
}

# Signal and clock values, for each level alone and for all together
foreach kind {signal clock} {
    foreach quantity {r c} {
        set group {}
        foreach level $levels {
            set nets $members($level,$kind,$kind)
            if {![llength $nets]} continue
            set values $in_use($level)
            set alone($level,$kind,$quantity) [solve [list $level $nets] $quantity $kind]
            lappend group $level $nets
        }
        set shared($kind,$quantity) [solve $group $quantity $kind]
    }
}

# The set-up holds a signal value for each signal layer range, so each
# level takes its own. One clock value serves every level and is shared
# when it puts every level within half the tolerance.
foreach kind {signal clock} {
    foreach quantity {r c} {
        set own($kind,$quantity) [expr {$kind eq "signal"}]
        foreach level $levels {
            set nets $members($level,$kind,$kind)
            if {![llength $nets]} continue
            set ratio [median_ratio $level $nets $quantity $kind $shared($kind,$quantity)]
            if {abs($ratio - 1.0) > $tolerance / 2} { set own($kind,$quantity) 1 }
        }
        foreach level $levels {
            if {![info exists alone($level,$kind,$quantity)]} continue
            set chosen($level,$kind,$quantity) [expr {$own($kind,$quantity) ? $alone($level,$kind,$quantity) : $shared($kind,$quantity)}]
        }
    }
}

# ============================================================================
# Report
# ============================================================================

set rule [string repeat = 96]
set digits {r %8.2f c %8.4f}
set text "$rule\nLayer RC fitted to OpenRCX extraction\n$rule\n\n"
append text "R in ohm/um of wire less vias, C in fF/um. Each layer is fitted on the direct\n"
append text "figure of the level's signal wire. In the table of nets below, a net counts\n"
append text [format "when it is routed and at least %.0f um long, and lies on a layer alone when\n" $minimum_length]
append text [format "%.0f%% of its length is on that layer. fit is the value at which the median of\n" [expr {100 * $minimum_share}]]
append text "estimate over extraction of those nets is one, Q1 to Q3 the quartiles of the\n"
append text "value that each net alone asks for, ratio the median ratio at the value in\n"
append text "use, all with the other layers at the values in use.\n\n"

foreach level $levels {
    set values $in_use($level)
    dict with counts($level) {}
    append text "$rule\n$level\n$rule\n\n"
    append text [format "%-22s %s\n" database $header($level,database)]
    append text [format "%-22s %s\n" parasitics $header($level,parasitics)]
    append text [format "%-22s %s, clock %s\n" "signal layers" $header($level,signal_layers) $header($level,clock_layers)]
    append text [format "%-22s %d\n" "routed nets" $routed]
    append text [format "%-22s %d shorter than %.0f um, %d not in the SPEF, %d without positive R or C\n" \
        "left out" $short $minimum_length $missing $unusable]
    append text [format "%-22s %d signal nets on no one layer\n" "" $mixed($level)]
    append text "\n"
    append text [format "%-7s %-6s %5s  %8s %8s %8s %8s %7s  %8s %8s %8s %8s %7s\n" \
        item nets count R_in_use R_fit R_Q1 R_Q3 R_ratio C_in_use C_fit C_Q1 C_Q3 C_ratio]
    foreach kind {signal clock} {
        foreach item [concat $routing_layers $kind] {
            set nets $members($level,$kind,$item)
            if {![llength $nets]} continue
            set row [format "%-7s %-6s %5d " $item $kind [llength $nets]]
            foreach quantity {r c} {
                set used [dict get $in_use($level) $quantity $item]
                set fit [solve [list $level $nets] $quantity $item]
                lassign [quartiles [implied $level $nets $quantity $item]] q1 q2 q3
                set ratio [median_ratio $level $nets $quantity $item $used]
                set form [dict get $digits $quantity]
                append row [format " $form $form $form $form %7.3f " $used $fit $q1 $q3 $ratio]
            }
            if {$item ni {signal clock} && ($kind eq "clock" || $item ni $judged($level))} {
                append row " not judged"
            } elseif {[llength $nets] < $minimum_nets} {
                append row " too few nets alone"
            }
            append text "[string trimright $row]\n"
        }
    }
    append text "\n"

    # Signal and clock nets by length, since a value fitted on the median
    # net is set by the short ones
    append text [format "%-15s %5s  %8s %8s %8s  %8s %8s %8s\n" "length (um)" count R_Q1 R_median R_Q3 C_Q1 C_median C_Q3]
    foreach kind {signal clock} {
        foreach {low high} {10 30 30 100 100 1e9} {
            set nets {}
            foreach name $members($level,$kind,$kind) {
                set total [lindex [dict get $net($level) $name] 2]
                if {$total >= $low && $total < $high} { lappend nets $name }
            }
            if {![llength $nets]} continue
            set band [expr {$high > 1e8 ? "$kind >=$low" : "$kind $low-$high"}]
            set row [format "%-15s %5d " $band [llength $nets]]
            foreach quantity {r c} {
                set form [dict get $digits $quantity]
                append row [format " $form $form $form" {*}[quartiles [implied $level $nets $quantity $kind]]]
            }
            append text "$row\n"
        }
    }
    append text "\n"

    # Fitted values beside the cross-checks
    set values $fitted($level)
    array set lost $left_out($level)
    append text [format "Signal wire on no layer: vias %.0f ohm and %.3f fF, segments of more than one\n" $lost(via_r) $lost(via_c)]
    append text [format "layer %.3f fF, nodes on no segment %.3f fF, of %.1f fF in all.\n\n" $lost(mixed_c) $lost(loose_c) $lost(total_c)]
    append text "Set-up values fitted on $level. direct is the summed R or C of the layer's\n"
    append text "signal wire over its length, with the relative standard deviation over 30\n"
    append text "bootstrap resamples of the nets as its stability. decomposed is the value from\n"
    append text "all signal nets of at least 10 um, with its spread and the nets with half their\n"
    append text "length on the layer, and alone the value at which the nets wholly on it have a\n"
    append text "median ratio of one, the other layers at their direct figures.\n\n"
    append text [format "%-7s %-2s %9s %9s %10s %6s %9s %9s %6s %6s %9s %5s %9s %9s\n" \
        item "" in_use direct length stab in/dir decomp spread major dec/dir alone value alo/dir]
    foreach layer $fitted_layers($level) {
        lassign [dict get $direct($level) $layer] length resistance grounded coupling r_stability c_stability
        foreach quantity {r c} stab [list $r_stability $c_stability] {
            set form [dict get $digits $quantity]
            set value [dict get $values $quantity $layer]
            set row [format "%-7s %-2s $form $form %10.1f %5.1f%% %9.3f" $layer [string toupper $quantity] \
                [dict get $in_use($level) $quantity $layer] $value $length [expr {100 * $stab}] \
                [expr {[dict get $in_use($level) $quantity $layer] / $value}]]
            if {[dict exists $decomposed($level,$quantity) $layer]} {
                lassign [dict get $decomposed($level,$quantity) $layer] decomposed_value spread major
                append row [format " $form %5.1f%% %6d %9.3f" $decomposed_value [expr {100 * $spread}] $major [expr {$decomposed_value / $value}]]
            } else {
                append row [format " %9s %6s %6s %9s" - - - -]
            }
            set nets $members($level,signal,$layer)
            if {[llength $nets]} {
                set own_value [solve [list $level $nets] $quantity $layer]
                append row [format " %5d $form %9.3f" [llength $nets] $own_value [expr {$own_value / $value}]]
            } else {
                append row [format " %5d %9s %9s" 0 - -]
            }
            append text "$row\n"
        }
    }
    foreach layer $undecided($level) {
        append text [format "%-7s    undecided, no signal wire on the layer, the value in use is kept\n" $layer]
    }
    append text "\n"
}

# Values as the set-up types them: R in kohm/um, C in fF/um
append text "$rule\nSet-up values, as typed in the set-up\n$rule\n\n"
foreach level $levels {
    append text "$header($level,signal_layers) \{\n"
    foreach layer $fitted_layers($level) {
        append text [format "    %-3s \{%.3E  %.3E\}\n" $layer \
            [expr {[dict get $fitted($level) r $layer] / 1000.0}] [dict get $fitted($level) c $layer]]
    }
    append text "\}\n"
}
append text "\nSignal values of each level, and the clock value, shared where one value puts\n"
append text "every level within half the tolerance. The ratios are at the set-up values.\n\n"
append text [format "%-20s %-8s %8s %8s %8s %8s %8s %8s\n" level item R_own C_own R_set_up C_set_up R_ratio C_ratio]
foreach kind {signal clock} {
    foreach level $levels {
        if {![info exists alone($level,$kind,r)]} continue
        set nets $members($level,$kind,$kind)
        set values $in_use($level)
        append text [format "%-20s %-8s %8.2f %8.4f %8.2f %8.4f %8.3f %8.3f\n" $level $kind $alone($level,$kind,r) $alone($level,$kind,c) \
            $chosen($level,$kind,r) $chosen($level,$kind,c) \
            [median_ratio $level $nets r $kind $chosen($level,$kind,r)] [median_ratio $level $nets c $kind $chosen($level,$kind,c)]]
    }
}

# ============================================================================
# Wire load model
# ============================================================================

# Mean routed length by number of sinks up to 20, held from falling as the
# count rises, and a least-squares slope above 20, as a wire load model for
# the synthesized netlist of each level
append text "\n$rule\nRouted length by fanout, for the wire load model of synthesis\n$rule\n\n"
foreach level $levels {
    if {![info exists fanout($level)]} continue
    set floor 0.0
    set lengths {}
    for {set sinks 1} {$sinks <= 20} {incr sinks} {
        set sum 0.0
        set count 0
        foreach entry $fanout($level) {
            lassign $entry net_sinks length
            if {$net_sinks == $sinks} {
                set sum [expr {$sum + $length}]
                incr count
            }
        }
        if {$count} { set floor [expr {max($floor, $sum / $count)}] }
        lappend lengths $sinks [format %.1f $floor] $count
    }
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    set sum_xx 0.0
    set sum_xy 0.0
    foreach entry $fanout($level) {
        lassign $entry sinks length
        if {$sinks <= 20} continue
        incr count
        set sum_x [expr {$sum_x + $sinks}]
        set sum_y [expr {$sum_y + $length}]
        set sum_xx [expr {$sum_xx + $sinks * $sinks}]
        set sum_xy [expr {$sum_xy + $sinks * $length}]
    }
    set slope [expr {$count > 1 ? ($count * $sum_xy - $sum_x * $sum_y) / ($count * $sum_xx - $sum_x * $sum_x) : 0.0}]
    append text "$level ([llength $fanout($level)] routed signal nets, $count with more than 20 sinks, slope [format %.2f $slope] um a sink)\n"
    append text [format "%-8s %s\n" sinks [join [lmap {sinks length count} $lengths { format %6d $sinks }] ""]]
    append text [format "%-8s %s\n" um [join [lmap {sinks length count} $lengths { format %6.1f $length }] ""]]
    append text [format "%-8s %s\n\n" nets [join [lmap {sinks length count} $lengths { format %6d $count }] ""]]
}

file mkdir $folder
set channel [open $folder/fit.txt w]
puts -nonewline $channel $text
close $channel
puts -nonewline $text
puts "fit_layer_rc: report in $folder/fit.txt"
foreach level $levels {
    if {[llength $undecided($level)]} {
        puts "fit_layer_rc: FAIL $level has no signal wire on [join $undecided($level) {, }], whose values are undecided"
        set failed 1
    }
}
exit $failed
