# ============================================================================
# rc_nets.tcl  Extracted network of the routed nets, by layer
# ============================================================================

# Sourced by layer_rc.tcl and fit_layer_rc.tcl inside their own sessions,
# with RC_LEVEL, RC_ODB, RC_SPEF, RC_SETUP and RC_REPORT set, so that the
# judge and the fit read the same extraction in the same way.

proc plain {name} { string map {\\ {}} $name }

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
set keys [list layer_rc lib,$setup(slow)]
if {[info exists setup(layer_rc,$block(signal_layers))]} { lappend keys layer_rc,$block(signal_layers) }
foreach key $keys {
    set setup($key) [file join $setup_dir [file tail $setup($key)]]
    if {![file exists $setup($key)]} { error "no file $setup($key)" }
}

read_db $::env(RC_ODB)

# The Liberty only sets the units that set_wire_rc takes its values in.
read_liberty $setup(lib,$setup(slow))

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
# Extracted network
# ============================================================================

# Every resistor segment (dbRSeg) of a net is the end of a run of wire
# shapes, and its shape id is that of the last shape of the run. Walking
# each wire path in order therefore gives every segment the shapes that it
# covers. Its grounded capacitance is on the segment, and the coupling
# capacitors are on its target node, counted in full as the SPEF's total
# counts them. A segment whose shapes are vias alone goes to no layer.
proc read_network {mode} {
    global routed_nets wire_type wire_net network unshaped
    set chip_block [ord::get_db_block]
    set dbu [expr {double([$chip_block getDefUnits])}]
    set paths  [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    array unset network
    array set unshaped {shapes 0 length 0.0}
    set routed_nets {}
    foreach net [$chip_block getNets] {
        set type [$net getSigType]
        if {$type ni {SIGNAL CLOCK}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set name [plain [$net getName]]

        # Segments by the shape that ends them, and by their target node
        array unset ending
        array unset coupled
        set total_r 0.0
        set total_c 0.0
        set unread {}
        foreach rseg [$net getRSegs] {
            set shape_id [$rseg getShapeId]
            if {[info exists ending($shape_id)]} { error "net $name has two segments ending at shape $shape_id" }
            set ending($shape_id) $rseg
            set target([$rseg getTargetNode]) $rseg
            dict set unread $rseg 1
            set total_r [expr {$total_r + [$rseg getResistance 0]}]
            set total_c [expr {$total_c + [$rseg getCapacitance 0 0.0]}]
        }
        set loose_c 0.0
        foreach node [$net getCapNodes] {
            set coupling [$node getCapacitance]
            foreach segment [$node getCCSegs] { set coupling [expr {$coupling + [$segment getCapacitance]}] }
            set total_c [expr {$total_c + $coupling}]
            if {[info exists target([$node getId])]} {
                set coupled($target([$node getId])) $coupling
            } else {
                set loose_c [expr {$loose_c + $coupling}]
            }
        }
        array unset target

        # Segments by layer: length, wire R, grounded C and coupling C
        set layers [dict create]
        set via_r 0.0
        set via_c 0.0
        set mixed_length 0.0
        set mixed_c 0.0
        set bands {}
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            set run {}
            while {[$paths getNextShape $pshape]} {
                set shape [$pshape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set cuts {}
                    foreach box [$via getBoxes] {
                        set box_layer [$box getTechLayer]
                        if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} { lappend cuts [$box_layer getName] }
                    }
                    if {![llength $cuts]} { error "via [$via getName] has no cut" }
                    lappend run via [expr {$::cut_resistance([lindex $cuts 0]) / [llength $cuts]}]
                } else {
                    lappend run [[$shape getTechLayer] getName] [expr {[$shape getLength] / $dbu}]
                }
                set shape_id [$pshape cget -junction_id]
                if {![info exists ending($shape_id)]} continue
                set rseg $ending($shape_id)
                dict unset unread $rseg
                set resistance [$rseg getResistance 0]
                set grounded [$rseg getCapacitance 0 0.0]
                set coupling [expr {[info exists coupled($rseg)] ? $coupled($rseg) : 0.0}]
                set wire_layers {}
                set length 0.0
                set cut_r 0.0
                foreach {layer amount} $run {
                    if {$layer eq "via"} {
                        set cut_r [expr {$cut_r + $amount}]
                    } else {
                        if {$layer ni $wire_layers} { lappend wire_layers $layer }
                        set length [expr {$length + $amount}]
                    }
                }
                set run {}
                if {![llength $wire_layers]} {
                    set via_r [expr {$via_r + $resistance}]
                    set via_c [expr {$via_c + $grounded + $coupling}]
                } elseif {[llength $wire_layers] > 1} {
                    set mixed_length [expr {$mixed_length + $length}]
                    set mixed_c [expr {$mixed_c + $grounded + $coupling}]
                } else {
                    set layer [lindex $wire_layers 0]
                    if {![dict exists $layers $layer]} { dict set layers $layer {0.0 0.0 0.0 0.0} }
                    lassign [dict get $layers $layer] sum_length sum_r sum_grounded sum_coupling
                    dict set layers $layer [list [expr {$sum_length + $length}] [expr {$sum_r + $resistance - $cut_r}] \
                        [expr {$sum_grounded + $grounded}] [expr {$sum_coupling + $coupling}]]
                    set via_r [expr {$via_r + $cut_r}]
                    lappend bands $layer $length [expr {$grounded + $coupling}]
                }
            }
            # Shapes after the last segment of a path were not extracted
            foreach {layer amount} $run {
                incr unshaped(shapes)
                if {$layer ne "via"} { set unshaped(length) [expr {$unshaped(length) + $amount}] }
            }
        }
        set orphan_r 0.0
        dict for {rseg flag} $unread {
            set orphan_r [expr {$orphan_r + [$rseg getResistance 0]}]
            set loose_c [expr {$loose_c + [$rseg getCapacitance 0 0.0] + ([info exists coupled($rseg)] ? $coupled($rseg) : 0.0)}]
        }
        set network($name) [dict create total_r $total_r total_c $total_c layers $layers via_r $via_r via_c $via_c \
            mixed_length $mixed_length mixed_c $mixed_c loose_c $loose_c orphan_r $orphan_r]
        if {$mode eq "split"} { dict set network($name) bands $bands }
        set wire_type($name) $type
        set wire_net($name) $net
        lappend routed_nets $name
    }
    if {![llength $routed_nets]} { error "no routed net in $::env(RC_ODB)" }
}

# The final stage's extraction, which merges series resistors up to 50 ohm,
# across layers too
define_process_corner -ext_model_index 0 X
set start [clock milliseconds]
extract_parasitics -ext_model_file $setup(rcx_rules)
read_network flow
foreach name $routed_nets {
    set flow_r($name) [dict get $network($name) total_r]
    set flow_c($name) [dict get $network($name) total_c]
    set flow_mixed_c($name) [dict get $network($name) mixed_c]
}
set flow_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# The same extraction with every shape a segment of its own. Merging only
# sums series segments, so each net's totals must come out as before.
set start [clock milliseconds]
extract_parasitics -ext_model_file $setup(rcx_rules) -max_res 0 -no_merge_via_res
read_network split
set split_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# ============================================================================
# Flow's parasitics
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
# Session extraction against the flow's
# ============================================================================

# A net matches when its R and C agree within 0.1%, or within 0.01 ohm and
# 0.001 fF, the SPEF's printed digits.
proc differs {one other floor} {
    expr {abs($one - $other) > max($floor, 1e-3 * abs($other))}
}

# Separate segments change a few short nets (28 of the 23,495 nets of R32's
# routed quadrant, one of 0.26 fF by 11%) while the level's sums move by
# under 0.01%, so the split extraction is held to the flow's on the sums,
# and the nets that moved are counted with their largest change.
set missing {}
set spef_r_differs {}
set spef_c_differs {}
set split_differs {}
array set split_sum {flow_r 0.0 flow_c 0.0 split_r 0.0 split_c 0.0 worst 0.0 worst_net -}
foreach name $routed_nets {
    set split_r [dict get $network($name) total_r]
    set split_c [dict get $network($name) total_c]
    foreach key {flow_r flow_c split_r split_c} value [list $flow_r($name) $flow_c($name) $split_r $split_c] {
        set split_sum($key) [expr {$split_sum($key) + $value}]
    }
    if {[differs $split_r $flow_r($name) 0.01] || [differs $split_c $flow_c($name) 0.001]} {
        lappend split_differs $name
        set change [expr {max(abs($split_r / max($flow_r($name), 1e-9) - 1.0), abs($split_c / max($flow_c($name), 1e-9) - 1.0))}]
        if {$change > $split_sum(worst)} {
            set split_sum(worst) $change
            set split_sum(worst_net) $name
        }
    }
    if {![info exists spef_capacitance($name)]} {
        lappend missing $name
        continue
    }
    if {[differs $flow_r($name) $spef_resistance($name) 0.01]} { lappend spef_r_differs $name }
    if {[differs $flow_c($name) $spef_capacitance($name) 0.001]} { lappend spef_c_differs $name }
}

# ============================================================================
# Direct figures by layer
# ============================================================================

# Per-layer sums over a list of nets: length, wire R, grounded and coupling C
proc layer_sums {nets} {
    global network
    set sums [dict create]
    foreach name $nets {
        dict for {layer values} [dict get $network($name) layers] {
            if {![dict exists $sums $layer]} { dict set sums $layer {0.0 0.0 0.0 0.0} }
            set summed {}
            foreach sum [dict get $sums $layer] value $values { lappend summed [expr {$sum + $value}] }
            dict set sums $layer $summed
        }
    }
    return $sums
}

# Relative standard deviation of each layer's R and C per um over 30
# bootstrap resamples of the nets, seeded so that a run repeats exactly.
# It says how far the figure would move on another draw of nets of the same
# kind, and is reported as the figure's stability.
proc layer_stability {nets sums} {
    global network
    set count [llength $nets]
    set resamples 30
    expr {srand(1)}
    set stability [dict create]
    if {$count < 2} { return $stability }
    set figures [dict create]
    for {set resample 0} {$resample < $resamples} {incr resample} {
        set drawn {}
        for {set index 0} {$index < $count} {incr index} {
            lappend drawn [lindex $nets [expr {int(rand() * $count)}]]
        }
        dict for {layer values} [layer_sums $drawn] {
            lassign $values length resistance grounded coupling
            if {$length <= 0} continue
            dict lappend figures $layer [list [expr {$resistance / $length}] [expr {($grounded + $coupling) / $length}]]
        }
    }
    dict for {layer values} $sums {
        lassign $values length resistance grounded coupling
        if {$length <= 0 || ![dict exists $figures $layer]} continue
        set spreads {}
        foreach quantity {0 1} whole [list [expr {$resistance / $length}] [expr {($grounded + $coupling) / $length}]] {
            set drawn [lmap pair [dict get $figures $layer] { lindex $pair $quantity }]
            set average [expr {[tcl::mathop::+ {*}$drawn] / double([llength $drawn])}]
            set squares 0.0
            foreach value $drawn { set squares [expr {$squares + ($value - $average) ** 2}] }
            set deviation [expr {[llength $drawn] > 1 ? sqrt($squares / ([llength $drawn] - 1)) : 0.0}]
            lappend spreads [expr {$whole > 0 ? $deviation / $whole : 0.0}]
        }
        dict set stability $layer $spreads
    }
    return $stability
}

set all_signal {}
set all_clock {}
foreach name $routed_nets {
    if {$wire_type($name) eq "CLOCK"} { lappend all_clock $name } else { lappend all_signal $name }
}
set start [clock milliseconds]
set direct [layer_sums $all_signal]
set direct_clock [layer_sums $all_clock]
set stability [layer_stability $all_signal $direct]
set stability_seconds [expr {([clock milliseconds] - $start) / 1000.0}]

# What goes to no layer, over the signal nets
array set left_out {via_r 0.0 via_c 0.0 mixed_length 0.0 mixed_c 0.0 loose_c 0.0 orphan_r 0.0 total_c 0.0 flow_mixed_c 0.0}
foreach name $all_signal {
    foreach key {via_r via_c mixed_length mixed_c loose_c orphan_r total_c} {
        set left_out($key) [expr {$left_out($key) + [dict get $network($name) $key]}]
    }
    set left_out(flow_mixed_c) [expr {$left_out(flow_mixed_c) + $flow_mixed_c($name)}]
}

# Capacitance per um of each layer's signal wire by the length of the shape
set length_bands {0 1 1 5 5 20 20 1e9}
foreach name $all_signal {
    foreach {layer length capacitance} [dict get $network($name) bands] {
        foreach {low high} $length_bands {
            if {$length >= $low && $length < $high} {
                set band_length($layer,$low) [expr {[info exists band_length($layer,$low)] ? $band_length($layer,$low) + $length : $length}]
                set band_c($layer,$low) [expr {[info exists band_c($layer,$low)] ? $band_c($layer,$low) + $capacitance : $capacitance}]
                break
            }
        }
    }
}

# ============================================================================
# Nets for the signal, clock and cross-check figures
# ============================================================================

# A net's length on each layer is that of its extracted wire shapes, its
# wire R the sum of its wire segments less their cuts, and its C the total.
foreach name $routed_nets {
    set lengths [dict create]
    set resistance 0.0
    set total 0.0
    dict for {layer values} [dict get $network($name) layers] {
        lassign $values length layer_resistance
        dict set lengths $layer $length
        set resistance [expr {$resistance + $layer_resistance}]
        set total [expr {$total + $length}]
    }
    set wire_length($name) $lengths
    set wire_total($name) $total
    set wire_resistance($name) $resistance
    set wire_capacitance($name) [dict get $network($name) total_c]
}

set minimum_length 10.0
set minimum_share  0.90
set unusable 0
set short 0
foreach layer $routing_layers {
    set by_layer($layer) {}
    set clock_by_layer($layer) {}
}
set clock_nets {}
set signal_nets {}
foreach name $routed_nets {
    if {$wire_total($name) < $minimum_length} {
        incr short
        continue
    }
    if {$wire_resistance($name) <= 0.0 || $wire_capacitance($name) <= 0.0} {
        incr unusable
        continue
    }
    if {$wire_type($name) eq "CLOCK"} {
        lappend clock_nets $name
        dict for {layer length} $wire_length($name) {
            if {$length >= $minimum_share * $wire_total($name)} { lappend clock_by_layer($layer) $name }
        }
        continue
    }
    lappend signal_nets $name
    dict for {layer length} $wire_length($name) {
        if {$length >= $minimum_share * $wire_total($name)} { lappend by_layer($layer) $name }
    }
}
