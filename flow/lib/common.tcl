# ============================================================================
# common.tcl  Shared OpenROAD procedures of the flow
# ============================================================================

set flow_start [clock seconds]

foreach name {FLOW_BLOCK FLOW_OUTPUT FLOW_SETUP} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "flow: $name is not set"
    }
}
set output $::env(FLOW_OUTPUT)
source $::env(FLOW_SETUP)
source flow/$::env(FLOW_BLOCK)/setup.tcl
source flow/lib/checks.tcl

# The kit's Liberty has timing groups on output pins, which OpenSTA ignores.
suppress_message STA 1212
file mkdir $output/reports

# ============================================================================
# Views
# ============================================================================

# Technology, cells and macros
proc read_physical_views {} {
    global setup block
    read_lef $setup(tech_lef)
    foreach lef $setup(cell_lefs) {
        read_lef $lef
    }
    foreach macro $block(macro_masters) {
        read_lef $setup(lef,$macro)
    }
    foreach hard $block(hard_blocks) {
        read_lef [hard_block_view $hard lef]
    }
}

# Liberty for each corner named, macros and hardened blocks beside the cells
proc read_timing_views {corners} {
    global setup block
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $setup(lib,$corner)
        foreach macro $block(macro_masters) {
            read_liberty -corner $corner $setup(lib,$macro)
        }
        foreach hard $block(hard_blocks) {
            read_liberty -corner $corner [hard_block_view $hard $corner]
        }
    }
}

# A hardened block's abstract, from its own build folder
proc hard_block_view {name kind} {
    if {$kind eq "lef"} {
        set path build/$name/abstract/$name.lef
    } else {
        set path build/$name/abstract/${name}_$kind.lib
    }
    if {![file exists $path]} {
        error "flow: $path is missing; build the abstract of $name first"
    }
    return $path
}

proc read_constraints {mode} {
    global block
    if {[catch {read_sdc $block(sdc,$mode)} message]} {
        if {[string match "*matches nothing*" $message]} {
            puts "FLOW-CHECK matches_nothing: $message"
        }
        error "flow: $block(sdc,$mode) did not read: $message"
    }
}

# ============================================================================
# Floorplan helpers
# ============================================================================

proc snap {value pitch {direction down}} {
    set steps [expr {$value / $pitch}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-9) : floor($steps + 1e-9)}]
    return [format %.4f [expr {$steps * $pitch}]]
}

proc instances_of {master} {
    set found {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {[[$instance getMaster] getName] eq $master} { lappend found $instance }
    }
    if {![llength $found]} { error "floorplan: no instance of $master" }
    return $found
}

# Port names as the pin placer takes them, without the database's escapes
proc port_names {patterns} {
    set found {}
    foreach pattern $patterns {
        set hits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [string map {\\ {}} [$bterm getName]]
            if {[string match $pattern $name]} { lappend hits $name }
        }
        if {![llength $hits]} { error "floorplan: no port matches $pattern" }
        lappend found {*}$hits
    }
    return $found
}

proc place_fixed {instance x y orientation} {
    $instance setOrient $orientation
    set dbu [[ord::get_db_block] getDefUnits]
    $instance setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $instance setPlacementStatus FIRM
}

proc soft_blockage {x1 y1 x2 y2} {
    set dbu [[ord::get_db_block] getDefUnits]
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

# ============================================================================
# Clock tree helpers
# ============================================================================

# SRAM clock pins are taken off their net while the tree is built, each with
# the flops that share that net, because the tree builder would give them a
# macro tree of their own that runs ahead of the flops.
proc hold_macro_clocks {master} {
    set held {}
    foreach instance [instances_of $master] {
        set pin [$instance findITerm clk]
        set flops {}
        foreach iterm [[$pin getNet] getITerms] {
            if {[regexp {^(SDFH|DFFHQN)} [[[$iterm getInst] getMaster] getName]]} {
                lappend flops [$iterm getInst]
            }
        }
        if {![llength $flops]} { error "clock: [$instance getName] shares its clock with no flop" }
        lappend held [list $pin $flops]
        $pin disconnect
    }
    return $held
}

# After the tree, each held pin joins the leaf net of the nearest of its flops,
# so it hangs on the register tree of the same clock and the same gate.
proc return_macro_clocks {held} {
    foreach entry $held {
        lassign $entry pin flops
        set box [$pin getBBox]
        set best ""
        set best_distance 1e12
        foreach flop $flops {
            set flop_box [$flop getBBox]
            set distance [expr {abs([$flop_box xMin] - [$box xMin]) + abs([$flop_box yMin] - [$box yMin])}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [[$flop findITerm CLK] getNet]
            }
        }
        $pin connect $best
    }
}

# ============================================================================
# Parasitic estimates
# ============================================================================

proc set_wire_estimates {} {
    global setup block
    source $setup(layer_rc)
    set_routing_layers -signal $block(signal_layers) -clock $block(clock_layers)
    lassign $setup(signal_rc) resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
    # Clock wires are estimated on the level's clock layer (about 19 ohm/um
    # on M5), because the platform's clock average is 51 ohm/um.
    set_wire_rc -clock -layer $block(clock_rc_layer)
}

# ============================================================================
# Stage records
# ============================================================================

proc save_stage {stage} {
    global output
    write_db $output/$stage.odb
    puts "flow: wrote $output/$stage.odb"
}

# Figures of one stage, one per line, for the run records
proc record_figures {stage figures} {
    global output flow_start
    lappend figures elapsed_s [expr {[clock seconds] - $flow_start}]
    set channel [open $output/reports/${stage}_figures.txt w]
    foreach {name value} $figures {
        puts $channel [format "%-28s %s" $name $value]
        puts [format "flow: %-28s %s" $name $value]
    }
    close $channel
}

proc instance_figures {} {
    set block [ord::get_db_block]
    set instances 0
    set flops 0
    set scan_flops 0
    set clock_gates 0
    set macros 0
    set physical 0
    set cell_area 0.0
    set macro_area 0.0
    foreach instance [$block getInsts] {
        set master [$instance getMaster]
        set name [$master getName]
        set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
        if {[$master isBlock]} {
            incr macros
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[string match "TAPCELL*" $name] || [string match "FILLER*" $name] || [string match "DECAP*" $name]} {
            incr physical
            continue
        }
        incr instances
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^(DFF|SDF)} $name]} { incr flops }
        if {[string match "SDF*" $name]} { incr scan_flops }
        if {[string match "ICG*" $name]} { incr clock_gates }
    }
    set core [$block getCoreArea]
    set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
    set figures [list instances $instances flops $flops scan_flops $scan_flops \
        clock_gates $clock_gates macros $macros taps_and_fill $physical \
        cell_area_um2 [format %.1f $cell_area] macro_area_um2 [format %.1f $macro_area]]
    if {$core_area > 0} {
        lappend figures core_area_um2 [format %.1f $core_area]
        lappend figures utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    }
    return $figures
}

proc timing_figures {corner} {
    set figures {}
    lappend figures wns_ps_$corner [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    lappend figures tns_ps_$corner [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    return $figures
}

# Timing of the one corner loaded in the session
proc report_timing_stage {stage} {
    global output setup
    set file $output/reports/${stage}_timing.txt
    report_checks -path_delay max -group_path_count 10 \
        -fields {slew capacitance fanout} -format full_clock_expanded > $file
    report_checks -path_delay max -group_path_count 200 -format end >> $file
    report_tns >> $file
    report_wns >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    puts "flow: timing in $file"
}
