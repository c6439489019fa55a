# ============================================================================
# fit_layer_rc.tcl  Layer RC fitted to OpenRCX on routed nets
# ============================================================================

# Under openroad, with the variables of layer_rc.tcl set, the script writes
# the nets of one level as the judge selects them to RC_REPORT. Under
# tclsh, as "tclsh scripts/fit_layer_rc.tcl FOLDER NETS...", it fits the
# values of every level's net file together and writes FOLDER/fit.txt.

set tolerance 0.05
set minimum_nets 20

# ============================================================================
# Net file
# ============================================================================

if {[info commands ::ord::get_db] ne ""} {
    if {[catch {
        source scripts/rc_nets.tcl

        set channel [open $::env(RC_REPORT).new w]
        puts $channel [list level $level]
        puts $channel [list database $::env(RC_ODB)]
        puts $channel [list parasitics $::env(RC_SPEF)]
        puts $channel [list signal_layers $block(signal_layers)]
        puts $channel [list clock_layers $block(clock_layers)]
        puts $channel [list selection $minimum_length $minimum_share]
        puts $channel [list counts routed [llength $routed_nets] short $short \
            missing [llength $missing] unusable $unusable patches $patches]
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
                $wire_resistance($name) $spef_capacitance($name) $wire_length($name)]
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

# One set-up serves every level, so the layer values in use must agree.
# The signal and clock values can be the level's own.
proc layers_only {values} {
    dict for {quantity items} $values { dict set values $quantity [dict remove $items signal clock] }
    return $values
}
set first [lindex $levels 0]
foreach level $levels {
    if {[layers_only $in_use($level)] ne [layers_only $in_use($first)]} {
        puts "fit_layer_rc: FAIL the net files were written with different set-ups"
        exit 1
    }
}
set values $in_use($first)
set routing_layers $layers($first)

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

# Each signal layer is fitted on the levels that judge it, the others held
# at their current values, and the round repeats until no value moves by
# more than 0.01%, since a net's short stretches on other layers count too.
set fitted_layers {}
foreach layer $routing_layers {
    foreach level $levels {
        if {$layer in $judged($level) && [llength $members($level,signal,$layer)]} {
            lappend fitted_layers $layer
            break
        }
    }
}
for {set round 0} {$round < 50} {incr round} {
    set moved 0.0
    foreach quantity {r c} {
        foreach layer $fitted_layers {
            set group {}
            foreach level $levels {
                if {$layer in $judged($level) && [llength $members($level,signal,$layer)]} {
                    lappend group $level $members($level,signal,$layer)
                }
            }
            set old [dict get $values $quantity $layer]
            set new [solve $group $quantity $layer]
            dict set values $quantity $layer $new
            set moved [expr {max($moved, abs($new / $old - 1.0))}]
        }
    }
    if {$moved < 1e-4} break
}
set rounds [expr {$round + 1}]

# Signal and clock values, for each level alone and for all together
foreach kind {signal clock} {
    foreach quantity {r c} {
        set group {}
        foreach level $levels {
            set nets $members($level,$kind,$kind)
            if {![llength $nets]} continue
            set alone($level,$kind,$quantity) [solve [list $level $nets] $quantity $kind]
            lappend group $level $nets
        }
        set shared($kind,$quantity) [solve $group $quantity $kind]
    }
}

# A signal or clock value is shared when it puts every level within half
# the tolerance, and each level takes its own otherwise.
foreach kind {signal clock} {
    foreach quantity {r c} {
        set own($kind,$quantity) 0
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
        dict set values $quantity $kind $shared($kind,$quantity)
    }
}

# ============================================================================
# Report
# ============================================================================

set rule [string repeat = 96]
set digits {r %8.2f c %8.4f}
set text "$rule\nLayer RC fitted to OpenRCX extraction\n$rule\n\n"
append text "R in ohm/um of wire less vias, C in fF/um of total net capacitance. A net\n"
append text [format "counts when it is routed, at least %.0f um long and found in the SPEF, and for a\n" $minimum_length]
append text [format "layer when %.0f%% of its length lies on that layer. fit is the value at which the\n" [expr {100 * $minimum_share}]]
append text "median of estimate over extraction is one (the judge's statistic), Q1 to Q3 the\n"
append text "quartiles of the value that each net alone asks for, ratio the median ratio of\n"
append text "the value in use. Layers are fitted on signal nets, which the judge counts.\n\n"

# Each level's own figures take the other layers at the values in use.
set fitted $values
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
    append text [format "%-22s %d signal nets on no one layer (signal value only)\n" "" $mixed($level)]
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
                append row " too few nets for the judge"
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
}

set values $fitted
append text "$rule\nSet-up values fitted on all levels together ($rounds rounds)\n$rule\n\n"
append text "Each value makes the median ratios of the levels that judge it lie evenly about\n"
append text "one. The ratios are those that the judge will find with the fitted values.\n\n"
set heading [format "%-7s %8s %8s %8s %8s" item R_in_use R_fitted C_in_use C_fitted]
foreach level $levels { append heading [format "  %-24s" "$level R, C"] }
append text "$heading\n"
foreach item [concat $fitted_layers signal clock] {
    set row [format "%-7s" $item]
    foreach quantity {r c} {
        set form [dict get $digits $quantity]
        set fit -
        if {$item ni {signal clock} || !$own($item,$quantity)} { set fit [format $form [dict get $values $quantity $item]] }
        set used [lsort -unique [lmap level $levels { format %.6g [dict get $in_use($level) $quantity $item] }]]
        if {[llength $used] == 1} { set used [format $form $used] } else { set used - }
        append row [format " %8s %8s" $used $fit]
    }
    foreach level $levels {
        set kind [expr {$item eq "clock" ? "clock" : "signal"}]
        set nets $members($level,$kind,$item)
        if {![llength $nets] || ($item ni {signal clock} && $item ni $judged($level))} {
            append row [format "  %-24s" -]
            continue
        }
        if {$item in {signal clock}} {
            set r_ratio [median_ratio $level $nets r $item $chosen($level,$item,r)]
            set c_ratio [median_ratio $level $nets c $item $chosen($level,$item,c)]
        } else {
            set r_ratio [median_ratio $level $nets r $item [dict get $values r $item]]
            set c_ratio [median_ratio $level $nets c $item [dict get $values c $item]]
        }
        set verdict [expr {abs($r_ratio - 1) <= $tolerance && abs($c_ratio - 1) <= $tolerance ? "" : " out"}]
        if {[llength $nets] < $minimum_nets} { set verdict " few" }
        append row [format "  %-24s" [format "%.3f, %.3f%s" $r_ratio $c_ratio $verdict]]
    }
    append text "$row\n"
}
append text "\n"
append text "Signal and clock values of each level. R and C are each shared where one value\n"
append text "puts every level within half the tolerance, and the level's own otherwise.\n\n"
append text [format "%-20s %-8s %8s %8s %8s %8s\n" level item R_own C_own R_set_up C_set_up]
foreach kind {signal clock} {
    foreach level $levels {
        if {![info exists alone($level,$kind,r)]} continue
        append text [format "%-20s %-8s %8.2f %8.4f %8.2f %8.4f\n" $level $kind $alone($level,$kind,r) $alone($level,$kind,c) \
            $chosen($level,$kind,r) $chosen($level,$kind,c)]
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
