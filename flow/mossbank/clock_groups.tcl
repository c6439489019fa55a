# ============================================================================
# clock_groups.tcl  Clock groups of the top and their delay chains
# ============================================================================

# Every register of the top hangs on a group root, a buffer named
# clock_<group>_root. A chain of delay buffers ahead of each root brings the
# group's mean arrival to its target: the quadrants' register arrival for the
# core clock groups, the quadrants' ring register arrival for the ring ones.
set clock_groups(clk)      {own_east own_channel own_axi own_axi_north own_switch own_west own_middle}
set clock_groups(ring_clk) {ring_west ring_spine ring_east}

# Each clock gate of the core clock is a group of its own, own_gate_N, fed
# from the trunk like the region groups and matched by its own delay chain.
# Hung inside a region group, the gate was one sink of that group's tree,
# which the builder balanced at the gate's input, so the registers behind
# it arrived later by the gate's own tree: in R21 the first link
# transmitter's record gate, moved by the builder 99 um west to the centre
# of its registers, hung on a buffer of the own_middle tree at its old
# place, and its 153 registers arrived 35 ps after the group's mean at
# placement and 100 ps after it once routed. The gate groups are found on
# the database by their root names, so that later sessions see them.
proc clock_group_list {clock} {
    global clock_groups
    set groups $clock_groups($clock)
    if {$clock ne "clk" || [catch {ord::get_db_block} chip_block] || $chip_block eq "NULL"} {
        return $groups
    }
    set gates {}
    foreach instance [$chip_block getInsts] {
        if {[regexp {^clock_(own_gate_(\d+))_root$} [$instance getName] -> group index]} {
            lappend gates [list $index $group]
        }
    }
    foreach entry [lsort -integer -index 0 $gates] { lappend groups [lindex $entry 1] }
    return $groups
}

set clock_delay_buffer  BUFx4_ASAP7_75t_L
set clock_delay_limit   40
set clock_trim_masters  {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}

# Clock wires are estimated with the length R and C that OpenRCX gave the
# routed clock nets of the top in R10 (mostly M6). The M7 layer values are
# 19% and 11% lower, and the own tree arrived late once routed.
set clock_wire_rc       {1.55E-02 1.65E-01}

# ============================================================================
# Database helpers
# ============================================================================

proc new_clock_buffer {name master x y} {
    set chip_block [ord::get_db_block]
    set dbu [$chip_block getDefUnits]
    set instance [odb::dbInst_create $chip_block [[ord::get_db] findMaster $master] $name]
    if {$instance eq "NULL"} { error "clock: cannot create $name" }
    $instance setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $instance setPlacementStatus PLACED
    return $instance
}

proc new_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "clock: cannot create net $name" }
    $net setSigType CLOCK
    return $net
}

proc clock_instance {name} {
    set instance [[ord::get_db_block] findInst $name]
    if {$instance eq "NULL"} { error "clock: no instance $name" }
    return $instance
}

proc instance_point {instance} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [$instance getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# The database keeps escapes in bus names, the timer does not.
proc timer_name {name} {
    return [string map {\\ {}} $name]
}

proc clock_pin_of {instance} {
    foreach name {CLK clk} {
        set iterm [$instance findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return ""
}

# Cells that the clock scripts put in by name: trunks, taps, feeds, roots,
# branch and chain buffers
proc scripted_clock_cells {} {
    set found {}
    foreach instance [[ord::get_db_block] getInsts] {
        if {[regexp {^clock_(trunk|tap|ring|own)_} [$instance getName]]} { lappend found $instance }
    }
    return $found
}

# Scripted cells are fixed between edits, since the tree builder moves the
# driver of each net that it is given. They are freed for each legalization
# that follows an edit.
proc legalize_clock_cells {} {
    foreach instance [scripted_clock_cells] { $instance setPlacementStatus PLACED }
    detailed_placement -max_displacement {200 100}
    foreach instance [scripted_clock_cells] { $instance setPlacementStatus FIRM }
}

# On a routed database only the named cells may move: every other cell is
# fixed while the legalizer runs, so that no routed net loses its pins.
proc legalize_only {names} {
    set chip_block [ord::get_db_block]
    set held {}
    foreach instance [$chip_block getInsts] {
        if {[$instance getName] in $names || [$instance getPlacementStatus] ne "PLACED"} continue
        $instance setPlacementStatus FIRM
        lappend held $instance
    }
    foreach name $names {
        set instance [$chip_block findInst $name]
        if {$instance ne "NULL"} { $instance setPlacementStatus PLACED }
    }
    detailed_placement -max_displacement {40 20}
    foreach instance $held { $instance setPlacementStatus PLACED }
    foreach name $names {
        set instance [$chip_block findInst $name]
        if {$instance ne "NULL"} { $instance setPlacementStatus FIRM }
    }
}

# ============================================================================
# Sinks of a group
# ============================================================================

# Register clock pins below a net, through buffers, inverters and clock gates
proc clock_sinks_below {net {with_macros 0}} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set instance [$iterm getInst]
            set master [$instance getMaster]
            set name [$master getName]
            if {[regexp {^(BUF|INV)} $name]} {
                lappend nets [[$instance findITerm Y] getNet]
            } elseif {[string match ICG* $name]} {
                lappend nets [[$instance findITerm GCLK] getNet]
            } elseif {[$master isBlock] && !$with_macros} {
                continue
            } else {
                lappend found [timer_name [$instance getName]]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $found
}

proc group_sinks {group} {
    return [clock_sinks_below [[[clock_instance clock_${group}_root] findITerm Y] getNet]]
}

# Latency of every register clock pin at the slow corner, as sign-off takes
# it: midway between early and late, SRAMs and quadrants left out
proc clock_arrivals {clock} {
    global setup
    set arrival [dict create]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies $clock]} { error "clock: $clock reaches no register" }
    dict for {pin corners} [dict get $latencies $clock] {
        dict set arrival [get_full_name $pin] [dict get $corners $setup(slow)]
    }
    return $arrival
}

proc mean_of {values} {
    if {![llength $values]} { return "" }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc group_mean {group arrival} {
    set times {}
    foreach pin [group_sinks $group] {
        if {[dict exists $arrival $pin]} { lappend times [dict get $arrival $pin] }
    }
    if {![llength $times]} { error "clock: group $group has no timed register" }
    return [mean_of $times]
}

# ============================================================================
# Targets
# ============================================================================

# Arrival at a pin at the slow corner, midway between early and late
proc pin_arrival {name clock} {
    global setup
    sta::worst_slack_cmd max
    set pin [get_pins $name]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $clock $setup(slow)]} {
        error "clock: $name has no $clock arrival at $setup(slow)"
    }
    return [dict get $found $clock $setup(slow)]
}

proc quadrant_instances {} {
    return [lsort [lmap instance [instances_of mossbank_quadrant] { timer_name [$instance getName] }]]
}

# The routed quadrant's mean register latency behind its clock pins at a
# corner, timed as its views are written (flow/mossbank/quadrant_latency.tcl)
proc quadrant_latency {clock {corner ""}} {
    global setup
    if {$corner eq ""} { set corner $setup(slow) }
    set path $::output/reports/quadrant_clock.txt
    if {![file exists $path]} { error "clock: $path is missing" }
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp -line "^${clock}_mean_ps_$corner\\s+(\\S+)" $text -> latency]} {
        error "clock: $path gives no mean latency of $clock at $corner"
    }
    return [expr {$latency * 1e-12}]
}

# Tap arrivals at the quadrant pins of a clock and the arrival that the
# quadrants' registers see behind them
proc clock_taps {clock} {
    set pin [expr {$clock eq "clk" ? "clk" : "ring_clk"}]
    set taps {}
    foreach quadrant [quadrant_instances] {
        lappend taps [pin_arrival $quadrant/$pin $clock]
    }
    return $taps
}

proc clock_target {clock} {
    return [expr {[mean_of [clock_taps $clock]] + [quadrant_latency $clock]}]
}

# ============================================================================
# Delay chains
# ============================================================================

# The chain runs from the group's feed to its root, the newest buffer next
# to the root. Names are never reused, so a buffer that was removed and a
# new one are never mistaken for each other.
proc chain_driver {group} {
    set net [[[clock_instance clock_${group}_root] findITerm A] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set instance [$iterm getInst]
            if {[string match clock_${group}_delay_* [$instance getName]]} { return $instance }
        }
    }
    return ""
}

proc chain_length {group} {
    set count 0
    set net [[[clock_instance clock_${group}_root] findITerm A] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match clock_${group}_delay_* [$driver getName]]} break
        incr count
        set net [[$driver findITerm A] getNet]
    }
    return $count
}

proc add_chain_buffer {group} {
    global clock_delay_buffer
    set chip_block [ord::get_db_block]
    set root [clock_instance clock_${group}_root]
    set index 1
    while {[$chip_block findInst clock_${group}_delay_$index] ne "NULL"} { incr index }
    lassign [instance_point $root] x y
    set buffer [new_clock_buffer clock_${group}_delay_$index $clock_delay_buffer [expr {$x - 0.5}] $y]
    set net [new_clock_net clock_${group}_delay_net_$index]
    set input [$root findITerm A]
    set feed [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    return [list [$buffer getName] [$feed getName] [$net getName]]
}

proc remove_chain_buffer {group} {
    set buffer [chain_driver $group]
    if {$buffer eq ""} { return {} }
    set root [clock_instance clock_${group}_root]
    set feed [[$buffer findITerm A] getNet]
    set net [[$buffer findITerm Y] getNet]
    set changed [list [$buffer getName] [$feed getName] [$net getName]]
    set input [$root findITerm A]
    $input disconnect
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $input connect $feed
    return $changed
}

# One buffer's delay in the chain at the slow corner, as the timer sees it
proc chain_step {group} {
    global clock_delay_buffer
    set buffer [chain_driver $group]
    if {$buffer eq ""} { return 24e-12 }
    set name [timer_name [$buffer getName]]
    return [expr {[pin_arrival $name/Y [group_clock $group]] - [pin_arrival $name/A [group_clock $group]]}]
}

proc group_clock {group} {
    global clock_groups
    foreach clock [array names clock_groups] {
        if {$group in [clock_group_list $clock]} { return $clock }
    }
    error "clock: unknown group $group"
}

# Brings each group's mean arrival to the target with whole delay buffers,
# then picks the root's size that leaves the smallest gap. Returns the
# instances and nets that changed, for routing again.
proc match_clock_groups {clock target {estimate {}} {keep 0}} {
    global clock_delay_limit clock_trim_masters
    set changed {}
    foreach group [clock_group_list $clock] {
        for {set pass 0} {$pass < $clock_delay_limit} {incr pass} {
            if {[llength $estimate]} { {*}$estimate }
            set gap [expr {$target - [group_mean $group [clock_arrivals $clock]]}]
            set step [chain_step $group]
            set count [expr {int(round($gap / $step))}]
            if {$count == 0} break
            if {$count > 0} {
                for {set index 0} {$index < $count} {incr index} {
                    lappend changed {*}[add_chain_buffer $group]
                }
            } else {
                if {![chain_length $group]} break
                for {set index 0} {$index < -$count && [chain_length $group]} {incr index} {
                    lappend changed {*}[remove_chain_buffer $group]
                }
            }
        }
        # The root and the buffer ahead of it are sized for the smallest gap.
        # With keep, a size stays unless another gains more than that.
        set root [clock_instance clock_${group}_root]
        set trimmed [list $root]
        if {[chain_driver $group] ne ""} { lappend trimmed [chain_driver $group] }
        foreach instance $trimmed {
            set current [[$instance getMaster] getName]
            set best [list $current [expr {abs($target - [group_mean $group [clock_arrivals $clock]]) - $keep}]]
            foreach master $clock_trim_masters {
                if {$master eq $current} continue
                replace_cell [timer_name [$instance getName]] $master
                if {[llength $estimate]} { {*}$estimate }
                set gap [expr {abs($target - [group_mean $group [clock_arrivals $clock]])}]
                if {$best eq "" || $gap < [lindex $best 1]} { set best [list $master $gap] }
            }
            if {[[$instance getMaster] getName] ne [lindex $best 0]} {
                replace_cell [timer_name [$instance getName]] [lindex $best 0]
            }
            lappend changed [$instance getName]
        }
        if {[llength $estimate]} { {*}$estimate }
        set mean [group_mean $group [clock_arrivals $clock]]
        puts [format "clock: %-16s %2d delay buffers, root %-20s mean %6.1f ps, %+5.1f ps from %.1f" \
            $group [chain_length $group] [[$root getMaster] getName] [expr {$mean * 1e12}] \
            [expr {($mean - $target) * 1e12}] [expr {$target * 1e12}]]
    }
    return [lsort -unique $changed]
}

# ============================================================================
# Leaves
# ============================================================================

# The tree builder's clusters can break its diameter limit where the sinks
# stand in a narrow channel: one leaf in the east slice drove 21 registers
# 100 um apart (71 ps of slew at SS), and in R10 a ring clock leaf drove
# registers 190 um apart. Such leaves are split by halving their sinks
# along the longer side until each part spans at most span um, and each
# part but the first gets a copy of the leaf buffer at its centre, driven
# from the leaf's own input net. The leaf itself moves to the centre of the
# first part.
proc sink_span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [instance_point [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
                 [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_sinks {iterms span} {
    lassign [sink_span $iterms] width height
    if {$width + $height <= $span || [llength $iterms] < 2} { return [list $iterms] }
    set axis [expr {$width >= $height ? 0 : 1}]
    set ordered [lsort -real -index 1 [lmap iterm $iterms { list $iterm [lindex [instance_point [$iterm getInst]] $axis] }]]
    set half [expr {[llength $ordered] / 2}]
    set first  [lmap entry [lrange $ordered 0 [expr {$half - 1}]] { lindex $entry 0 }]
    set second [lmap entry [lrange $ordered $half end] { lindex $entry 0 }]
    return [concat [split_sinks $first $span] [split_sinks $second $span]]
}

proc part_centre {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [instance_point [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [mean_of $xs] [mean_of $ys]]
}

proc split_long_leaves {span} {
    set chip_block [ord::get_db_block]
    set added 0
    foreach instance [$chip_block getInsts] {
        if {![string match clkbuf_* [$instance getName]]} continue
        set net [[$instance findITerm Y] getNet]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend sinks $iterm }
        }
        if {[llength $sinks] < 2} continue

        # A small group's tree has no leaf level of its own, so the lowest
        # buffers are found by their loads. In R18 one such buffer of the
        # ring tree drove registers 146 um apart (80 ps at TT).
        set drives_buffers 0
        foreach iterm $sinks {
            if {[string match clkbuf_* [[$iterm getInst] getName]]} { set drives_buffers 1 }
        }
        if {$drives_buffers} continue
        set parts [split_sinks $sinks $span]
        if {[llength $parts] < 2} continue
        set feed [[$instance findITerm A] getNet]
        set dbu [$chip_block getDefUnits]
        lassign [part_centre [lindex $parts 0]] x y
        $instance setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        foreach part [lrange $parts 1 end] {
            set name [$instance getName]_split_$added
            set leaf [new_clock_buffer $name [[$instance getMaster] getName] {*}[part_centre $part]]
            set leaf_net [new_clock_net ${name}_net]
            [$leaf findITerm A] connect $feed
            [$leaf findITerm Y] connect $leaf_net
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $leaf_net
            }
            incr added
        }
    }
    puts "clock: $added leaves split off where a leaf's sinks spanned more than $span um"
    return $added
}

# ============================================================================
# Branches of a group
# ============================================================================

# The tree builder gives each group a register tree and a tree of its clock
# gates, and it balances the gates' input pins, not the registers behind
# them, so in a compact group the gated registers arrived 40 ps after the
# ungated ones. The branches on the group root's net are brought to the
# latest one by delay buffers at their inputs, next to the root. Deeper
# nodes are left to the builder: delay buffers put in between the SRAMs of
# the east slice did not stay where they were put, and the groups are cut
# so that their trees stay compact instead.
proc branch_pins {iterm} {
    set instance [$iterm getInst]
    set name [[$instance getMaster] getName]
    if {[regexp {^(BUF|INV)} $name]} { return [clock_sinks_below [[$instance findITerm Y] getNet]] }
    if {[string match ICG* $name]} { return [clock_sinks_below [[$instance findITerm GCLK] getNet]] }
    return [list [timer_name [$instance getName]]/[[$iterm getMTerm] getName]]
}

proc is_branch {iterm} {
    return [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]
}

proc delay_branch {group iterm count} {
    global clock_delay_buffer
    set chip_block [ord::get_db_block]
    set inserted {}
    set load $iterm
    lassign [instance_point [clock_instance clock_${group}_root]] x y
    for {set index 0} {$index < $count} {incr index} {
        set number 0
        while {[$chip_block findInst clock_${group}_branch_$number] ne "NULL"} { incr number }
        set buffer [new_clock_buffer clock_${group}_branch_$number $clock_delay_buffer [expr {$x + 0.5}] $y]
        set net [new_clock_net clock_${group}_branch_net_$number]
        set feed [$load getNet]
        $load disconnect
        $load connect $net
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $net
        set load [$buffer findITerm A]
        lappend inserted [$buffer getName]
    }
    return $inserted
}

proc balance_group_branches {group {tolerance 12e-12} {step 25e-12}} {
    set clock [group_clock $group]
    set group_net [[[clock_instance clock_${group}_root] findITerm Y] getNet]
    set arrival [clock_arrivals $clock]
    set means {}
    foreach iterm [$group_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set times {}
        foreach pin [branch_pins $iterm] {
            if {[dict exists $arrival $pin]} { lappend times [dict get $arrival $pin] }
        }
        if {[llength $times]} { lappend means [list $iterm [mean_of $times]] }
    }
    set inserted {}
    if {[llength $means] > 1} {
        set latest [tcl::mathfunc::max {*}[lmap entry $means { lindex $entry 1 }]]
        foreach entry $means {
            lassign $entry iterm mean
            if {![is_branch $iterm] || $latest - $mean <= $tolerance} continue
            set count [expr {max(1, int(round(($latest - $mean) / $step)))}]
            lappend inserted {*}[delay_branch $group $iterm $count]
        }
    }
    puts "clock: $group branches balanced with [llength $inserted] delay buffers"
    return $inserted
}

# Spread and mean of the groups of one clock at the slow corner
proc clock_group_figures {clock} {
    global clock_groups
    set arrival [clock_arrivals $clock]
    set times [dict values $arrival]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    return [list [expr {[mean_of $times] * 1e12}] [expr {($high - $low) * 1e12}]]
}
