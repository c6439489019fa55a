# ============================================================================
# layer_rc_solve.tcl  Per-layer R and C decomposed from whole nets
# ============================================================================

# Sourced by layer_rc.tcl under openroad and by fit_layer_rc.tcl under
# tclsh, for the decomposition that is reported beside each layer's direct
# figure. Each net is one row: its routed length on every layer and its
# extracted wire resistance or total capacitance. The per-layer values are
# those that minimize the sum of |estimate / extraction - 1| over all rows,
# the median's own criterion, so that they compare with the median of the
# nets that lie on a layer alone.

# Solve the square system matrix * x = vector by Gauss elimination with
# partial pivoting. Both are lists of rows.
proc solve_linear {matrix vector} {
    set size [llength $vector]
    for {set column 0} {$column < $size} {incr column} {
        set pivot $column
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} { set pivot $row }
        }
        if {abs([lindex $matrix $pivot $column]) < 1e-300} { error "singular system at column $column" }
        if {$pivot != $column} {
            set swap [lindex $matrix $pivot]
            lset matrix $pivot [lindex $matrix $column]
            lset matrix $column $swap
            set swap [lindex $vector $pivot]
            lset vector $pivot [lindex $vector $column]
            lset vector $column $swap
        }
        set head [lindex $matrix $column $column]
        for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
            set factor [expr {[lindex $matrix $row $column] / $head}]
            if {$factor == 0.0} continue
            for {set index $column} {$index < $size} {incr index} {
                lset matrix $row $index [expr {[lindex $matrix $row $index] - $factor * [lindex $matrix $column $index]}]
            }
            lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
        }
    }
    set result [lrepeat $size 0.0]
    for {set row [expr {$size - 1}]} {$row >= 0} {incr row -1} {
        set sum [lindex $vector $row]
        for {set index [expr {$row + 1}]} {$index < $size} {incr index} {
            set sum [expr {$sum - [lindex $matrix $row $index] * [lindex $result $index]}]
        }
        lset result $row [expr {$sum / [lindex $matrix $row $row]}]
    }
    return $result
}

# rows: list of {extracted {layer length ...}}. Returns a dict of layer
# to value. Iteratively reweighted least squares, each row weighted by the
# inverse of its absolute relative error, starting from plain least squares
# on relative error.
proc decompose {layers rows {start {}}} {
    set size [llength $layers]
    set index 0
    foreach layer $layers { set column($layer) $index; incr index }

    # Rows as sparse lists of {column length/extracted}
    set sparse {}
    foreach row $rows {
        lassign $row extracted lengths
        set entries {}
        dict for {layer length} $lengths {
            if {![info exists column($layer)] || $length <= 0} continue
            lappend entries $column($layer) [expr {$length / $extracted}]
        }
        if {[llength $entries]} { lappend sparse $entries }
    }
    if {![llength $sparse]} { error "no row to decompose" }

    set values $start
    for {set round 0} {$round < 100} {incr round} {
        array unset matrix
        array unset vector
        for {set j 0} {$j < $size} {incr j} {
            set vector($j) 0.0
            for {set k 0} {$k < $size} {incr k} { set matrix($j,$k) 0.0 }
        }
        foreach entries $sparse {
            set weight 1.0
            if {[llength $values]} {
                set estimate 0.0
                foreach {j a} $entries { set estimate [expr {$estimate + $a * [lindex $values $j]}] }
                set weight [expr {1.0 / max(abs($estimate - 1.0), 1e-4)}]
            }
            foreach {j a} $entries {
                set wa [expr {$weight * $a}]
                set vector($j) [expr {$vector($j) + $wa}]
                foreach {k b} $entries { set matrix($j,$k) [expr {$matrix($j,$k) + $wa * $b}] }
            }
        }
        set rows_m {}
        set vector_l {}
        for {set j 0} {$j < $size} {incr j} {
            set line {}
            for {set k 0} {$k < $size} {incr k} { lappend line $matrix($j,$k) }
            lappend rows_m $line
            lappend vector_l $vector($j)
        }
        set new [solve_linear $rows_m $vector_l]
        set moved 1.0
        if {[llength $values]} {
            set moved 0.0
            foreach old $values value $new { set moved [expr {max($moved, abs($value / $old - 1.0))}] }
        }
        set values $new
        if {$moved < 1e-5} break
    }
    set result [dict create]
    foreach layer $layers value $values { dict set result $layer $value }
    return $result
}

# The decomposition with its spread: the standard deviation over 30
# bootstrap resamples of the nets, relative to the value, and the number of
# nets with at least half their length on each layer. The resamples are
# seeded, so that a run repeats exactly.
proc decompose_spread {layers rows} {
    set values [decompose $layers $rows]
    set start [lmap layer $layers { dict get $values $layer }]
    set count [llength $rows]
    set resamples 30
    expr {srand(1)}
    set partials {}
    for {set resample 0} {$resample < $resamples} {incr resample} {
        set drawn {}
        for {set index 0} {$index < $count} {incr index} {
            lappend drawn [lindex $rows [expr {int(rand() * $count)}]]
        }
        lappend partials [decompose $layers $drawn $start]
    }
    set result [dict create]
    foreach layer $layers {
        set value [dict get $values $layer]
        set sum 0.0
        foreach partial $partials { set sum [expr {$sum + [dict get $partial $layer]}] }
        set mean [expr {$sum / $resamples}]
        set squares 0.0
        foreach partial $partials { set squares [expr {$squares + ([dict get $partial $layer] - $mean) ** 2}] }
        set spread [expr {sqrt($squares / ($resamples - 1)) / abs($value)}]
        set major 0
        foreach row $rows {
            lassign $row extracted lengths
            set total [tcl::mathop::+ 0.0 {*}[dict values $lengths]]
            if {[dict exists $lengths $layer] && [dict get $lengths $layer] >= 0.5 * $total} { incr major }
        }
        dict set result $layer [list $value $spread $major]
    }
    return $result
}
