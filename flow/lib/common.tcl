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

# A level's own margin fit replaces the set-up's value
foreach name [array names block margin,*] {
    set setup($name) $block($name)
}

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

# A hardened block's views, in its folder beside the level's own. In the
# flow they are written from its routed database, and in CI from its placed
# one.
proc hard_block_view {name kind} {
    set folder [file dirname $::output]/$name/views
    if {$kind eq "lef"} {
        set path $folder/$name.lef
    } else {
        set path $folder/${name}_$kind.lib
    }
    if {![file exists $path]} {
        error "flow: $path is missing; build the views of $name first"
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
# Global route adjustments
# ============================================================================

# Each macro's pin column gets a reserve on one layer in the gcells beside
# it, over the top of its span, where the column meets a channel mouth whose
# vertical tracks the global route otherwise fills (run record R45).
proc set_route_adjustments {} {
    global block
    foreach {layers adjustment} $block(route_adjustments) {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    if {![info exists block(pin_edge_reserve)]} return
    lassign $block(pin_edge_reserve) layer adjustment depth span
    set dbu [[ord::get_db_block] getDefUnits]
    foreach instance [[ord::get_db_block] getInsts] {
        if {![[$instance getMaster] isBlock]} continue
        set pin_x 0.0
        set pins 0
        foreach iterm [$instance getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm getNet] eq "NULL"} continue
            set pin_box [$iterm getBBox]
            set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            incr pins
        }
        if {!$pins} continue
        set box [$instance getBBox]
        set x_min [expr {[$box xMin] / double($dbu)}]
        set x_max [expr {[$box xMax] / double($dbu)}]
        set y_max [expr {[$box yMax] / double($dbu)}]
        if {$pin_x / $pins - [$box xMin] < [$box xMax] - $pin_x / $pins} {
            set region [list [expr {$x_min - $depth}] [expr {$y_max - $span}] $x_min $y_max]
        } else {
            set region [list $x_max [expr {$y_max - $span}] [expr {$x_max + $depth}] $y_max]
        }
        set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
        puts "flow: $layer reserve of $adjustment beside [$instance getName] in [join $region { }]"
    }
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

# After the tree, each held pin gets a buffer of its own, driven from the
# net that feeds the leaf buffer of the nearest of its flops, or from
# further up by levels, so it hangs on the register tree of the same clock
# and the same gate without slowing that leaf. Hung higher, the SRAM sees
# the clock ahead of the flops that write it, which pays for its 50 ps of
# input hold time without hold buffers in the channels beside it.
proc return_macro_clocks {held {levels 0}} {
    set chip_block [ord::get_db_block]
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
        set leaf [net_driver_instance $best]
        if {$leaf eq "" || ![regexp {^BUF} [[$leaf getMaster] getName]]} {
            $pin connect $best
            continue
        }
        for {set level 0} {$level < $levels} {incr level} {
            set upper [net_driver_instance [[$leaf findITerm A] getNet]]
            if {$upper eq "" || ![regexp {^BUF} [[$upper getMaster] getName]]} break
            set leaf $upper
        }
        set name [$pin getInst]
        set buffer [odb::dbInst_create $chip_block [$leaf getMaster] "clkbuf_macro_[[$pin getInst] getId]"]
        set net [odb::dbNet_create $chip_block "clknet_macro_[[$pin getInst] getId]"]
        $net setSigType CLOCK
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $pin connect $net
    }
}

proc net_driver_instance {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The tree builder balances the clock gates' input pins against the
# registers, not the registers behind them, so each gated branch arrives
# early by about the depth of its own subtree. Delay buffers are put ahead
# of each gate, one a pass, until the mean arrival of its registers is
# within half a buffer of the mean of the registers that no gate drives.
proc balance_gated_branches {buffer step {passes 10}} {
    global setup block
    set dbu [[ord::get_db_block] getDefUnits]
    set gates {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$instance getMaster] getName]]} { lappend gates $instance }
    }
    set inserted 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        estimate_parasitics -placement
        set arrival [dict create]
        dict for {pin corners} [dict get [::clock_arrival::latencies] $block(clock)] {
            dict set arrival [get_full_name $pin] [dict get $corners $setup(slow)]
        }
        set gated [dict create]
        foreach gate $gates {
            set times {}
            foreach name [gate_registers $gate] {
                if {[dict exists $arrival $name]} { lappend times [dict get $arrival $name] }
                dict set gated $name 1
            }
            set mean($gate) [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : ""}]
        }
        set free {}
        dict for {name time} $arrival {
            if {![dict exists $gated $name]} { lappend free $time }
        }
        set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
        set moved 0
        foreach gate $gates {
            if {$mean($gate) eq ""} continue
            set gap [expr {($target - $mean($gate)) * 1e12}]
            if {$gap < $step / 2.0} continue
            set name clock_balance_$inserted
            set box [$gate getBBox]
            insert_buffer -buffer_cell $buffer -load_pins [get_pins [$gate getName]/CLK] \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                -buffer_name $name -net_name ${name}_net
            incr inserted
            incr moved
        }
        if {!$moved} break
    }
    puts "clock: $inserted delay buffers ahead of [llength $gates] clock gates"
    return $inserted
}

# Register clock pins in the fanout of one clock gate, through buffers
proc gate_registers {gate} {
    set found {}
    set nets [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set instance [$iterm getInst]
            set master [[$instance getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                lappend nets [[$instance findITerm Y] getNet]
            } else {
                lappend found [string map {\\ {}} [$instance getName]]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $found
}

# ============================================================================
# Parasitic estimates
# ============================================================================

proc set_wire_estimates {} {
    global setup block
    set range $block(signal_layers)
    source [expr {[info exists setup(layer_rc,$range)] ? $setup(layer_rc,$range) : $setup(layer_rc)}]
    set_routing_layers -signal $block(signal_layers) -clock $block(clock_layers)
    set signal [expr {[info exists setup(signal_rc,$range)] ? $setup(signal_rc,$range) : $setup(signal_rc)}]
    lassign $signal resistance capacitance
    set_wire_rc -signal -resistance $resistance -capacitance $capacitance
    lassign $setup(clock_rc) resistance capacitance
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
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

proc hold_figures {} {
    return [list hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]]
}

# Insertion delay and skew of block(clock) at every corner, over the
# register and SRAM clock pins, each pin at the middle of its early and late
# arrival
proc clock_figures {} {
    global block
    set figures {}
    set latencies [::clock_arrival::latencies]
    if {![dict exists $latencies $block(clock)]} { return {} }
    set times {}
    dict for {pin corners} [dict get $latencies $block(clock)] {
        dict for {corner time} $corners { dict lappend times $corner $time }
    }
    dict for {corner values} $times {
        set low  [sta::time_sta_ui [tcl::mathfunc::min {*}$values]]
        set high [sta::time_sta_ui [tcl::mathfunc::max {*}$values]]
        set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
        lappend figures clock_latency_ps_$corner [format %.1f $high]
        lappend figures clock_mean_ps_$corner [format %.1f $mean]
        lappend figures clock_skew_ps_$corner [format %.1f [expr {$high - $low}]]
    }
    return $figures
}

proc report_clock_tree_stage {stage} {
    global output
    set file $output/reports/${stage}_clock.txt
    report_clock_skew > $file
    report_clock_skew -hold >> $file
    report_clock_latency >> $file
    puts "flow: clock tree in $file"
}

# ============================================================================
# Routing figures
# ============================================================================

# Total overflow of the last global route, summed over the report's tiles
proc route_overflow {{report ""}} {
    global output
    if {$report eq ""} { set report $output/reports/congestion.rpt }
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set total 0
    foreach {match value} [regexp -all -inline {overflow:(\d+)} $text] {
        incr total $value
    }
    return $total
}

proc route_drc_count {report} {
    if {![file exists $report]} { error "flow: $report is missing" }
    set channel [open $report]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    return $count
}

# Signal nets named in a detailed router report
proc route_drc_nets {report} {
    if {![file exists $report]} { error "flow: $report is missing" }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        dict set nets $name 1
    }
    return [dict keys $nets]
}

# Nets of the router's markers and every net whose guides come within
# radius (um) of a marker box
proc route_drc_neighbours {report radius} {
    set chip_block [ord::get_db_block]
    set dbu [$chip_block getDbUnitsPerMicron]
    set margin [expr {round($radius * $dbu)}]
    set channel [open $report]
    set text [read $channel]
    close $channel
    set windows {}
    foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend windows [list [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
            [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
    }
    set nets [dict create]
    foreach name [route_drc_nets $report] { dict set nets $name 1 }
    if {[dict size $nets] > 0 && $windows eq {}} { error "flow: no marker box read from $report" }
    foreach net [$chip_block getNets] {
        if {[$net isSpecial]} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            foreach window $windows {
                lassign $window x1 y1 x2 y2
                if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
                    dict set nets [$net getName] 1
                }
            }
        }
    }
    return [dict keys $nets]
}
