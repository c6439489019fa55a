# ============================================================================
# upper_layers.tcl  Long nets globally routed on the upper layers
# ============================================================================

# The router has no layer range for a single net. The long nets are
# therefore routed alone on the upper layers, their segments replace those
# of the full route, and their guides are written from them, so that the
# detailed router and the parasitic estimates both follow them.

# Signal nets of standard cells whose pins span at least min_span um (half
# perimeter). Nets on a macro, a hardened block or a port keep the full
# range, because the router then reaches their pins below the range only
# through the block's own layers.
proc upper_layer_nets {min_span} {
    set chip_block [ord::get_db_block]
    set scale [[$chip_block getDb] getDbuPerMicron]
    set names {}
    foreach net [$chip_block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
        set xs {}
        set ys {}
        set on_block 0
        foreach term [$net getITerms] {
            if {[[[$term getInst] getMaster] isBlock]} {
                set on_block 1
                break
            }
            lassign [$term getAvgXY] found x y
            if {!$found} {
                set box [[$term getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend xs $x
            lappend ys $y
        }
        if {$on_block || [llength $xs] < 2} continue
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($scale)}]
        if {$span >= $min_span} { lappend names [$net getName] }
    }
    return $names
}

# Routes the long nets again on the upper layers after a full global route,
# and returns their count and wire length (um) there.
proc route_upper_layers {min_span layers signal_layers clock_layers} {
    global output
    set chip_block [ord::get_db_block]
    set names [upper_layer_nets $min_span]
    if {![llength $names]} { return {0 0} }

    # Long nets alone
    set_routing_layers -signal $layers -clock $clock_layers
    set_nets_to_route $names
    global_route -congestion_iterations 50 -allow_congestion \
        -congestion_report_file $output/reports/congestion_upper.rpt
    write_global_route_segments $output/reports/segments_upper.txt
    set_nets_to_route {}
    set_routing_layers -signal $signal_layers -clock $clock_layers

    # The other nets keep their routes and guides.
    set upper [dict create]
    foreach name $names {
        set net [$chip_block findNet $name]
        if {[llength [$net getGuides]]} { dict set upper $name 1 }
    }

    set length 0.0
    set scale [[ord::get_db] getDbuPerMicron]
    set channel [open $output/reports/segments_upper.txt]
    foreach line [split [read $channel] "\n"] {
        if {[llength $line] == 6} {
            lassign $line x1 y1 name1 x2 y2 name2
            set length [expr {$length + (abs($x2 - $x1) + abs($y2 - $y1)) / double($scale)}]
        }
    }
    close $channel
    return [list [dict size $upper] [format %.0f $length]]
}
