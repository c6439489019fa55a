# ============================================================================
# clock_tree.tcl  Designed clock trees: clusters, drivers and trim
# ============================================================================

# ============================================================================
# Building
# ============================================================================

# Input pins on a net
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Centre of a pin in um
proc clock_point {iterm} {
    set box [$iterm getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Mean location of {x y ...} points
proc clock_centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# {x y item} points split into count groups of near-equal size, each cut
# across the longer side of its group, so that every group stays compact
proc clock_split {points count} {
    if {$count <= 1 || [llength $points] <= 1} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
    set first [expr {$count / 2}]
    set cut [expr {round([llength $points] * double($first) / $count)}]
    return [concat [clock_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                   [clock_split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# A buffer centred at x y (um), driving the loads given on a net of its own.
# Its input is left open. Net and cell names differ, because a Verilog
# reader of the netlist refuses a cell named like a net.
proc clock_buffer {name master x y loads} {
    set chip_block [ord::get_db_block]
    set dbu [$chip_block getDefUnits]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "clock: no master $master" }
    set instance [odb::dbInst_create $chip_block $cell $name]
    $instance setLocation [expr {round($x * $dbu - [$cell getWidth] / 2.0)}] \
                          [expr {round($y * $dbu - [$cell getHeight] / 2.0)}]
    $instance setPlacementStatus PLACED
    set net [odb::dbNet_create $chip_block ${name}_net]
    $net setSigType CLOCK
    [$instance findITerm Y] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    return $instance
}

# Loads split into groups of at most size, each behind a buffer at its
# centre; the new buffers are returned with their inputs open.
proc clock_clusters {prefix master loads size} {
    set points [lmap iterm $loads { concat [clock_point $iterm] [list $iterm] }]
    set count [expr {int(ceil([llength $loads] / double($size)))}]
    set buffers {}
    foreach group [clock_split $points $count] {
        lassign [clock_centre $group] x y
        lappend buffers [clock_buffer ${prefix}_[llength $buffers] $master $x $y \
            [lmap point $group { lindex $point 2 }]]
    }
    return $buffers
}

proc clock_inputs {instances} {
    return [lmap instance $instances {
        $instance findITerm [expr {[string match ICG* [[$instance getMaster] getName]] ? "CLK" : "A"}]
    }]
}

proc clock_place {instance x y} {
    set dbu [[ord::get_db_block] getDefUnits]
    set cell [$instance getMaster]
    $instance setLocation [expr {round($x * $dbu - [$cell getWidth] / 2.0)}] \
                          [expr {round($y * $dbu - [$cell getHeight] / 2.0)}]
    $instance setPlacementStatus PLACED
}

# ============================================================================
# Arrival
# ============================================================================

# Instance and pin name of a database pin as the timer prints it, escapes
# taken out
proc clock_pin_name {iterm} {
    return [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

# Clock pins of registers and SRAMs below a clock instance, through
# buffers, inverters and clock gates, as a dict of the pin names that each
# last driver reaches
proc clock_subtree_sinks {instance} {
    set found [dict create]
    set instances [list $instance]
    while {[llength $instances]} {
        set next {}
        foreach driver $instances {
            set output [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]
            set net [[$driver findITerm $output] getNet]
            if {$net eq "NULL"} continue
            foreach iterm [clock_loads $net] {
                set load [$iterm getInst]
                if {[regexp {^(BUF|INV|ICG)} [[$load getMaster] getName]]} {
                    lappend next $load
                } else {
                    dict lappend found $driver [clock_pin_name $iterm]
                }
            }
        }
        set instances $next
    }
    return $found
}

# Arrival of every sink of a clock at one corner, in ps, each midway
# between its early and late arrival as the sign-off measures it
proc clock_sink_arrivals {clock corner} {
    set arrivals [dict create]
    set latencies [::clock_arrival::latencies]
    if {![dict exists $latencies $clock]} { error "clock: $clock reaches no register" }
    dict for {pin corners} [dict get $latencies $clock] {
        dict set arrivals [string map {\\ {}} [get_full_name $pin]] [expr {[dict get $corners $corner] * 1e12}]
    }
    return $arrivals
}

# The latest cluster below each instance given: the highest mean arrival of
# the sinks of one last driver
proc clock_subtree_arrivals {instances arrivals} {
    set found [dict create]
    foreach instance $instances {
        set latest ""
        dict for {driver names} [clock_subtree_sinks $instance] {
            set times {}
            foreach name $names {
                if {![dict exists $arrivals $name]} { error "clock: no arrival at $name" }
                lappend times [dict get $arrivals $name]
            }
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            if {$latest eq "" || $mean > $latest} { set latest $mean }
        }
        if {$latest eq ""} { error "clock: [$instance getName] drives no sink" }
        dict set found $instance $latest
    }
    return $found
}

# ============================================================================
# Trim
# ============================================================================

# Siblings are trimmed to the one that is latest at the start, level by
# level, each timed by the latest cluster below it. That one is never
# changed, and the others follow it when a change of their parent's load
# moves them all. An early driver takes the next slower cell of its
# ladder, and at the end of it a delay buffer ahead of it when it is early
# by more than half of one. A driver that overshoots takes the next faster
# cell. A driver turns back once at most, so that no pair of cells is
# tried in turn for ever. A clock gate is trimmed through the buffer behind
# it. Each level is given by its instances, the ladder of cells, fast to
# slow, that they may take, and a dict of the parent of each, whose
# children are siblings.
proc clock_trim {clock corner levels delay_cell delay_step tolerance {passes 8} {estimate placement}} {
    set resized 0
    set inserted 0
    foreach {level ladder parents} $levels {
        set reference [dict create]
        set direction [dict create]
        set turned [dict create]
        for {set pass 0} {$pass < $passes} {incr pass} {
            estimate_parasitics -$estimate
            set timing [clock_subtree_arrivals $level [clock_sink_arrivals $clock $corner]]
            if {$pass == 0} {
                foreach instance $level {
                    set parent [dict get $parents $instance]
                    set mean [dict get $timing $instance]
                    if {![dict exists $reference $parent] ||
                        [dict get $timing [dict get $reference $parent]] < $mean} {
                        dict set reference $parent $instance
                    }
                }
            }
            set target [dict map {parent instance} $reference { dict get $timing $instance }]
            # Delay buffers go in first, because the inserter refuses to
            # work on parasitics that a cell change has left stale.
            set delays {}
            set changes {}
            foreach instance $level {
                set gap [expr {[dict get $target [dict get $parents $instance]] - [dict get $timing $instance]}]
                if {abs($gap) <= $tolerance} continue
                set driver [clock_trim_driver $instance]
                set rung [lsearch -exact $ladder [[$driver getMaster] getName]]
                set way [expr {$gap > 0 ? "slower" : "faster"}]
                if {[dict exists $direction $instance] && [dict get $direction $instance] ne $way} {
                    if {[dict exists $turned $instance]} continue
                    dict set turned $instance 1
                }
                dict set direction $instance $way
                if {$gap > 0 && $rung + 1 < [llength $ladder]} {
                    lappend changes [list $driver [lindex $ladder [expr {$rung + 1}]]]
                } elseif {$gap > $delay_step / 2.0 && $rung + 1 >= [llength $ladder]} {
                    lappend delays $instance
                } elseif {$gap < 0 && $rung > 0} {
                    lappend changes [list $driver [lindex $ladder [expr {$rung - 1}]]]
                }
            }
            # On global routes the changed nets are routed again before the
            # next pass times them.
            set rerouted [expr {$estimate eq "global_routing" && [llength $delays] + [llength $changes]}]
            # The legalizer is run once ahead of the insertions, which need it
            # set up (in a stage that has not legalized yet they stop in it).
            if {$rerouted} {
                global_route -start_incremental
                detailed_placement
            }
            foreach instance $delays {
                clock_delay_ahead $instance $delay_cell
            }
            foreach change $changes {
                replace_cell [[lindex $change 0] getName] [lindex $change 1]
            }
            if {$rerouted} {
                detailed_placement
                global_route -end_incremental -allow_congestion
            }
            incr inserted [llength $delays]
            incr resized [llength $changes]
            set changed [expr {[llength $delays] + [llength $changes]}]
            set means [lmap instance $level { dict get $timing $instance }]
            puts [format "clock: %s pass %d over %d drivers: %.1f to %.1f ps, %d changes" $clock $pass \
                [llength $level] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $changed]
            if {!$changed} break
        }
    }
    puts "clock: $clock trimmed by $resized cell changes and $inserted delay buffers"
}

# Re-trim on global routes. The tree is trimmed on placement estimates, on
# which the long nets of its upper levels take one layer's values. Their
# routes then run on other layers and around macros: in R34 the extraction
# moved the quadrant's north hub side 9.9 to 12.5 ps later and the rest 7.0
# to 20.8 ps earlier than that estimate, and the global routes showed the
# same imbalance. Before a global route, clock_retrim_hubs takes out the
# delay buffers that the trim put ahead of the hubs. On the global routes
# clock_retrim then trims the hubs again by delay buffers alone, and the
# drivers one level above the leaves (branch buffers and the clock gates'
# buffers) as one group, each to the latest of its level, by the rules of
# clock_trim. Delay buffers are walked through, so that a driver is the
# branch buffer itself.
proc clock_retrim {clock corner ladder delay_cell delay_step tolerance} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $clock] getNet]
    set drivers [clock_retrim_drivers $net]
    if {[llength $drivers] < 2} { error "clock: $clock has [llength $drivers] drivers above its leaves, none to re-trim" }
    set hubs [clock_hubs $drivers]
    puts "clock: $clock re-trim over [llength $hubs] hubs: [lsort [lmap h $hubs { $h getName }]]"
    set hub_across [dict create]
    foreach hub $hubs { dict set hub_across $hub root }
    clock_trim $clock $corner [list $hubs [list [[[lindex $hubs 0] getMaster] getName]] $hub_across] \
        $delay_cell $delay_step $tolerance 8 global_routing
    puts "clock: $clock re-trim over [llength $drivers] drivers above the leaves: [lsort [lmap d $drivers { $d getName }]]"
    set across [dict create]
    foreach driver $drivers { dict set across $driver root }
    clock_trim $clock $corner [list $drivers $ladder $across] $delay_cell $delay_step $tolerance 8 global_routing
}

# The buffers above the drivers given, through delay buffers and clock gates
proc clock_hubs {drivers} {
    set hubs {}
    set seen [dict create]
    foreach driver $drivers {
        set hub [clock_parent $driver]
        while {$hub ne "NULL" && ([string match clock_delay_* [$hub getName]] || [string match ICG* [[$hub getMaster] getName]])} {
            set hub [clock_parent $hub]
        }
        if {$hub eq "NULL" || [dict exists $seen [$hub getName]]} continue
        dict set seen [$hub getName] 1
        lappend hubs $hub
    }
    return $hubs
}

# Before the global route of a re-trim: the delay buffers right ahead of the
# hubs are taken out
proc clock_retrim_hubs {clock} {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    set drivers [clock_retrim_drivers $net]
    set removed 0
    foreach hub [clock_hubs $drivers] {
        while {[string match clock_delay_* [[clock_parent $hub] getName]]} {
            clock_delay_remove [clock_parent $hub]
            incr removed
        }
    }
    puts "clock: $clock, $removed delay buffers taken from ahead of its hubs"
}

# A delay buffer taken out: its loads move to its input net
proc clock_delay_remove {delay} {
    set input_net [[$delay findITerm A] getNet]
    set output_net [[$delay findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $delay} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    [$delay findITerm A] disconnect
    [$delay findITerm Y] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output_net
}

# The drivers one level above the leaves of a clock net, through delay buffers
proc clock_retrim_drivers {net} {
    set drivers {}
    set seen [dict create]
    foreach iterm [clock_all_loads $net] {
        set leaf [$iterm getInst]
        if {![regexp {^BUF} [[$leaf getMaster] getName]]} continue
        set sinks 0
        foreach load [clock_loads [[$leaf findITerm Y] getNet]] {
            if {![regexp {^(BUF|INV|ICG)} [[[$load getInst] getMaster] getName]]} { set sinks 1; break }
        }
        if {!$sinks} continue
        set parent [clock_parent $leaf]
        while {$parent ne "NULL" && [string match clock_delay_* [$parent getName]]} {
            set parent [clock_parent $parent]
        }
        if {$parent eq "NULL" || ![regexp {^BUF} [[$parent getMaster] getName]]} continue
        if {[dict exists $seen [$parent getName]]} continue
        dict set seen [$parent getName] 1
        lappend drivers $parent
    }
    return $drivers
}

# The instance that drives the clock input of an instance
proc clock_parent {instance} {
    set input [lindex [clock_inputs [list $instance]] 0]
    set net [$input getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Every load pin of a clock below a net, through buffers and clock gates
proc clock_all_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [clock_loads $net] {
                lappend found $iterm
                set instance [$iterm getInst]
                set master [[$instance getMaster] getName]
                if {[regexp {^(BUF|INV)} $master]} {
                    lappend next [[$instance findITerm Y] getNet]
                } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend next [[$instance findITerm GCLK] getNet]
                }
            }
        }
        set nets $next
    }
    return $found
}

# A clock gate is sized through the buffer that it drives.
proc clock_trim_driver {instance} {
    if {![string match ICG* [[$instance getMaster] getName]]} { return $instance }
    set loads [clock_loads [[$instance findITerm GCLK] getNet]]
    if {[llength $loads] != 1} { error "clock: [$instance getName] drives [llength $loads] pins, not one buffer" }
    return [[lindex $loads 0] getInst]
}

# A delay buffer right ahead of the clock input of an instance
proc clock_delay_ahead {instance cell} {
    set dbu [[ord::get_db_block] getDefUnits]
    set input [lindex [clock_inputs [list $instance]] 0]
    set box [$instance getBBox]
    set name clock_delay_[incr ::clock_delay_count]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [string map {[ \\[ ] \\]} [clock_pin_name $input]]] \
        -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
}
set ::clock_delay_count 0

# Every net of a clock tree is marked as a clock net, delay buffers too
proc clock_mark_nets {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            $net setSigType CLOCK
            foreach iterm [clock_loads $net] {
                set instance [$iterm getInst]
                set master [[$instance getMaster] getName]
                if {[regexp {^(BUF|INV)} $master]} {
                    lappend next [[$instance findITerm Y] getNet]
                } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend next [[$instance findITerm GCLK] getNet]
                }
            }
        }
        set nets $next
    }
}

# ============================================================================
# Figures
# ============================================================================

# Mean and spread of the register clock pins alone, and the earliest and
# latest macro clock pin, at every corner loaded
proc clock_tree_figures {clock} {
    set macros [::clock_arrival::macros]
    set arrivals [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        set kind [expr {[[[$pin instance] cell] name] in $macros ? "macros" : "registers"}]
        dict for {corner time} $corners { dict lappend arrivals $kind,$corner [expr {$time * 1e12}] }
    }
    set figures {}
    dict for {key times} $arrivals {
        if {![regexp {^(\w+),(\w+)$} $key -> kind corner]} continue
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        if {$kind eq "registers"} {
            lappend figures register_mean_ps_$corner [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
            lappend figures register_skew_ps_$corner [format %.1f [expr {$high - $low}]]
        } else {
            lappend figures macro_earliest_ps_$corner [format %.1f $low]
            lappend figures macro_latest_ps_$corner [format %.1f $high]
        }
    }
    return $figures
}
