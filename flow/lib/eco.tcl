# ============================================================================
# eco.tcl  Repair rounds on the routed database
# ============================================================================

source flow/lib/common.tcl
source flow/lib/route_ceiling.tcl

# A repair pass on a repaired database starts from eco.odb, with its rounds
# numbered on from the earlier ones.
set eco_input route
set first_round 1
if {[info exists ::env(FLOW_ECO_INPUT)] && $::env(FLOW_ECO_INPUT) ne ""} {
    set eco_input $::env(FLOW_ECO_INPUT)
    set first_round $::env(FLOW_ECO_FIRST_ROUND)
}
read_db $output/$eco_input.odb
read_timing_views [list $setup(slow) $setup(fast)]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_estimates
set chip_block [ord::get_db_block]

# ============================================================================
# Procedures
# ============================================================================

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

# Nets whose extracted slew is over the limit. repair_design left such nets
# unrepaired on the extraction of R17 (350 ps against 320 at a register
# input), so they are listed from the timing report and counted against
# the tool's own violation count. Each is kept under its database name, by
# which repeat_long_nets finds it again after repair_design.
proc extracted_slew_nets {} {
    set nets [dict create]
    set found 0
    foreach line [split [capture_output {report_check_types -max_slew -violators}] "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        incr found
        set pin [sta::find_pin $name]
        if {$pin ne "NULL" && $pin ne ""} {
            set net [$pin net]
        } else {
            set net [sta::find_net $name]
        }
        if {$net eq "NULL" || $net eq ""} { error "eco: no net found for $name" }
        dict set nets [[sta::sta_to_db_net $net] getName] $net
    }
    set expected [sta::max_slew_violation_count]
    if {$found != $expected} {
        error "eco: read $found slew violations from the report, the timer counts $expected"
    }
    return $nets
}

# Drive strength from a kit cell name (x1p5 is 1.5, xp33 is 0.33)
proc cell_drive {name} {
    if {![regexp {x(\d*)(?:p(\d+))?f?_} $name -> whole fraction]} { return 0 }
    if {$whole eq ""} { set whole 0 }
    if {$fraction eq ""} { set fraction 0 }
    return [expr {double("$whole.$fraction")}]
}

# A driver weaker than the repeater is replaced by the weakest cell of the
# same function and flavour, by name and pins, that is at least as strong. In a repair round on
# R17 a repeater halfway along the net of an INVx1 still saw 318 ps at its
# input.
proc strengthen_driver {instance} {
    global setup block
    set master [[$instance getMaster] getName]
    set target [cell_drive $block(slew_repeater)]
    if {[cell_drive $master] >= $target} return
    if {![regexp {^(.*?)x[0-9p]+f?_(.*)$} $master -> base suffix]} return
    set pins [lsort [lmap mterm [[$instance getMaster] getMTerms] { $mterm getName }]]
    set database [ord::get_db]
    set best {}
    foreach cell [get_lib_cells */${base}x*_$suffix] {
        set name [get_name $cell]
        if {[lsearch -exact $setup(dont_use) $name] >= 0} continue
        set other [$database findMaster $name]
        if {$other eq "NULL" || [lsort [lmap mterm [$other getMTerms] { $mterm getName }]] ne $pins} continue
        set drive [cell_drive $name]
        if {$drive >= $target && ($best eq {} || $drive < [cell_drive $best])} { set best $name }
    }
    if {$best eq {}} return
    replace_cell [$instance getName] $best
    puts "eco: [$instance getName] $master replaced by $best"
}

# A net over the limit gets a repeater halfway between its driver and the
# centroid of its loads, which halves the wire that each stage drives.
# Clock nets are left to the clock scripts.
proc repeat_long_nets {nets} {
    global block
    set chip_block [ord::get_db_block]
    set dbu [$chip_block getDbUnitsPerMicron]
    set inserted 0
    dict for {name timing_net} $nets {
        set net [$chip_block findNet $name]
        if {$net eq "NULL" || $net eq ""} {
            puts "eco: net $name was taken out by repair_design"
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            puts "eco: clock net $name is over the slew limit and left to the clock scripts"
            continue
        }
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            if {[$iterm isOutputSignal]} {
                set driver $point
                strengthen_driver [$iterm getInst]
            } else {
                lappend loads $point
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            if {[$bterm getIoType] eq "INPUT"} { set driver $point } else { lappend loads $point }
        }
        if {$driver eq {} || $loads eq {}} { error "eco: net $name has no driver or no load" }
        set x 0.0
        set y 0.0
        foreach point $loads {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set x [expr {([lindex $driver 0] + $x / [llength $loads]) / 2.0 / $dbu}]
        set y [expr {([lindex $driver 1] + $y / [llength $loads]) / 2.0 / $dbu}]
        incr inserted
        insert_buffer -buffer_cell $block(slew_repeater) -net $timing_net \
            -location [list $x $y] -buffer_name slew_repeater_$inserted -net_name slew_repeater_net_$inserted
    }
    puts "eco: $inserted slew repeaters"
    return $inserted
}

# Registers with a path from an input port or a hardened block's output, or
# to an output port or a hardened block's input, clocked by block(clock).
# Clock ports are left out, since every register is in their fan-out.
proc port_registers {} {
    global block
    set sources {}
    foreach port [all_inputs -no_clocks] { lappend sources [sta::find_pin [get_full_name $port]] }
    set sinks {}
    foreach port [all_outputs] { lappend sinks [sta::find_pin [get_full_name $port]] }
    foreach hard $block(hard_blocks) {
        foreach cell [get_cells -quiet -filter "ref_name == $hard" *] {
            foreach pin [get_pins -of_objects $cell -filter "direction == output"] { lappend sources $pin }
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {![get_property $pin is_clock]} { lappend sinks $pin }
            }
        }
    }
    set flops [dict create]
    foreach cell [all_registers -cells -edge_triggered] { dict set flops [get_full_name $cell] 1 }
    set registers [dict create]
    set reached [concat [sta::find_fanout_pins $sources 1 1 0 0 0 0] [sta::find_fanin_pins $sinks 1 1 0 0 0 0]]
    foreach pin $reached {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || ![dict exists $flops [get_full_name $cell]]} continue
        set clock_pin [lindex [get_pins -quiet -of_objects $cell -filter "is_clock"] 0]
        if {$clock_pin eq ""} continue
        set clocks [get_property $clock_pin clocks]
        if {[lsearch -exact [lmap clock $clocks { get_name $clock }] $block(clock)] < 0} continue
        dict set registers [get_full_name $cell] $clock_pin
    }
    return $registers
}

# Port registers whose clock arrives more than block(port_clock_window) after
# the mean of all port registers. Each one's clock pin is moved one level up
# the tree, onto the input net of its leaf buffer, when the move is asked.
proc late_port_registers {{move 0}} {
    global block
    set registers [port_registers]
    set arrivals [dict create]
    set total 0.0
    dict for {name clock_pin} $registers {
        set arrival [get_property $clock_pin arrival_max_rise]
        dict set arrivals $name $arrival
        set total [expr {$total + $arrival}]
    }
    if {[dict size $arrivals] == 0} { error "eco: no port register found" }
    set mean [expr {$total / [dict size $arrivals]}]
    set late 0
    dict for {name arrival} $arrivals {
        if {$arrival <= $mean + $block(port_clock_window)} continue
        incr late
        puts [format "eco: port register %s clock at %.1f ps, mean %.1f ps" $name $arrival $mean]
        if {!$move} continue
        set iterm [sta::sta_to_db_pin [dict get $registers $name]]
        set leaf [$iterm getNet]
        set driver {}
        foreach other [$leaf getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] }
        }
        if {$driver eq {} || ![string match clkbuf_* [$driver getName]]} {
            puts "eco: $name is not on a clock buffer's net and stays"
            continue
        }
        set feed {}
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} { set feed [$input getNet] }
        }
        $iterm disconnect
        $iterm connect $feed
        puts "eco: $name moved from [$leaf getName] to [$feed getName]"
    }
    return $late
}

# Pins over the limit as it stands, counted by the timer
proc slew_violations {limit} {
    set_max_transition $limit [current_design]
    return [sta::max_slew_violation_count]
}

# ============================================================================
# Rounds
# ============================================================================

# The repairs aim below the cells' slew limit by block(eco_slew_margin)
# percent, because the changed nets are routed again after them and can
# come out longer. A second round follows only where the first one's route
# left a slew or hold miss, or setup inside the round's margin, on the
# extraction: in a trial on the top of R18, nets that the first round routed
# again came out at up to 332 ps, and an AXI4 input at -7.0 ps.
set cell_slew_limit [sta::max_slew_check_limit]
set slew_limit [expr {$cell_slew_limit * (1.0 - $block(eco_slew_margin) / 100.0)}]
set total_changed_cells 0
set total_changed_nets 0
set rounds_run 0
for {set eco_round $first_round} {$eco_round < $first_round + $block(eco_rounds)} {incr eco_round} {
    set suffix [expr {$eco_round == 1 ? "" : "_$eco_round"}]
    set late_ports 0

    # Extracted parasitics
    # The kit has one extraction rule set, so both corners read the same
    # SPEF. The placement estimate comes first, so that the resizer
    # estimates the nets that it changes, and the SPEF then annotates every
    # net. Without an estimate the resizer falls back to wire load models
    # (EST-0027), and with the SPEF given to estimate_parasitics it timed
    # placement estimates only.
    if {$eco_round == $first_round} { define_process_corner -ext_model_index 0 X }
    extract_parasitics -ext_model_file $setup(rcx_rules)
    set eco_spef $output/route$suffix.spef
    write_spef $eco_spef
    estimate_parasitics -placement
    foreach corner [list $setup(slow) $setup(fast)] {
        read_spef -corner $corner $eco_spef
    }

    # The port budgets count from a reference register that the constraints
    # choose on the parasitics loaded when they are read, so they are read
    # again on the extraction, and the extraction after them. On the top of
    # a trial on R18 the budgets read before the extraction put an AXI4
    # input 12.6 ps better than sign-off.
    read_constraints func
    set_propagated_clock [all_clocks]
    foreach corner [list $setup(slow) $setup(fast)] {
        read_spef -corner $corner $eco_spef
    }
    set misses [slew_violations $cell_slew_limit]
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts "eco: round $eco_round starts with $misses slew pins over the limit, setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"
    set late_ports [expr {$block(port_clock_window) > 0 ? [late_port_registers] : 0}]
    if {$eco_round > $first_round && $misses == 0 && $setup_slack >= $block(eco_setup_margin) && $hold_slack >= 0 && $late_ports == 0} break
    report_timing_stage eco_before$suffix
    if {$eco_round == $first_round} {
        set before_figures [concat [timing_figures $setup(slow)] [hold_figures]]
    }
    set_max_transition $slew_limit [current_design]
    incr rounds_run

    # Database before the repairs
    set placed_before [dict create]
    foreach instance [$chip_block getInsts] {
        dict set placed_before [$instance getName] \
            [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
    }
    set pins_before [dict create]
    foreach net [$chip_block getNets] {
        dict set pins_before [$net getName] [net_pins $net]
    }

    # Placed cells are locked, so that legalization moves only the cells that
    # the repairs add or resize. Moved neighbours would leave their routed wires
    # open, and the detailed router then routes every such net again.
    set locked {}
    foreach instance [$chip_block getInsts] {
        if {[$instance getPlacementStatus] eq "PLACED"} {
            $instance setPlacementStatus LOCKED
            lappend locked $instance
        }
    }

    # Repairs
    source flow/$block(name)/eco.tcl

    foreach instance [$chip_block getInsts] {
        set name [$instance getName]
        if {[dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 0] ne [[$instance getMaster] getName]} {
            $instance setPlacementStatus PLACED
        }
    }
    detailed_placement -max_displacement {60 20}
    foreach instance $locked {
        if {[$instance getPlacementStatus] eq "LOCKED"} { $instance setPlacementStatus PLACED }
    }
    check_placement -verbose

    # Changed cells and nets
    set changed_cells [dict create]
    foreach instance [$chip_block getInsts] {
        set name [$instance getName]
        set now [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
        if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $now} {
            dict set changed_cells $name 1
        }
    }
    set changed_net_names [dict create]
    foreach net [$chip_block getNets] {
        if {[$net isSpecial]} continue
        set changed [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]}]
        if {!$changed} {
            foreach iterm [$net getITerms] {
                if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            dict set changed_net_names [$net getName] 1
        }
    }
    set changed_nets [dict size $changed_net_names]
    incr total_changed_cells [dict size $changed_cells]
    incr total_changed_nets $changed_nets
    puts "eco: round $eco_round, [dict size $changed_cells] cells new, moved or resized, $changed_nets nets to route again"

    # Route of the changed nets
    # Every signal net loses its wires, and every net but the changed ones keeps
    # its guides, so that the detailed router follows the old routes and only
    # the changed nets take new ones. The router keeps old wires only on a
    # database where every net is routed: unchanged, its first pass on the
    # routed partition of R08 ended with 10 markers, but with the changed nets cleared it
    # ended with over 500,000, and again with every other cell locked and
    # every other net's guides kept. A whole new global route, as in R09, moved
    # nets that the repairs had not touched.
    foreach net [$chip_block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
    }
    set kept_guides [dict create]
    foreach net [$chip_block getNets] {
        if {[$net isSpecial] || [dict exists $changed_net_names [$net getName]]} continue
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        }
        dict set kept_guides [$net getName] $guides
    }
    set_route_adjustments
    set_route_ceiling
    file delete -force $output/reports/congestion_eco$suffix.rpt
    global_route -congestion_iterations 50 -allow_congestion \
        -congestion_report_file $output/reports/congestion_eco$suffix.rpt
    clear_route_ceiling
    set overflow [route_overflow $output/reports/congestion_eco$suffix.rpt]
    dict for {name guides} $kept_guides {
        set net [$chip_block findNet $name]
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer x1 y1 x2 y2 congested
            odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
        }
    }
    detailed_route -output_drc $output/reports/eco_drc$suffix.rpt -droute_end_iter $block(route_passes) -verbose 1
    set drc_count [route_drc_count $output/reports/eco_drc$suffix.rpt]

    # Router markers left
    # The nets of a marker lose their wires and are routed again beside the
    # others. R28's partition kept one M4 spacing marker against an SRAM's
    # edge after 20 iterations, and its net alone, routed again at 6 threads,
    # came out clean in 13 minutes. At 10 threads (R30) it came back twice
    # to the same marker, so the third pass also clears every net whose
    # guides come within 1 um of a marker, which ended clean in 8 minutes.
    for {set pass 1} {$drc_count > 0 && $pass <= 3} {incr pass} {
        if {$pass < 3} {
            set marker_nets [route_drc_nets $output/reports/eco_drc$suffix.rpt]
        } else {
            set marker_nets [route_drc_neighbours $output/reports/eco_drc$suffix.rpt 1.0]
        }
        if {$marker_nets eq {}} break
        puts "eco: round $eco_round, $drc_count router markers, [llength $marker_nets] nets routed again: [join $marker_nets]"
        foreach name $marker_nets {
            set net [$chip_block findNet $name]
            if {$net eq "NULL" || $net eq "" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
        }
        file rename -force $output/reports/eco_drc$suffix.rpt $output/reports/eco_drc${suffix}_before_$pass.rpt
        detailed_route -output_drc $output/reports/eco_drc$suffix.rpt -droute_end_iter $block(route_passes) -verbose 1
        set drc_count [route_drc_count $output/reports/eco_drc$suffix.rpt]
    }
    puts "eco: round $eco_round ends with $drc_count router markers"

    # The database is written as routed, because the next round's extraction
    # drops the router's patches, and a round that finds nothing to repair
    # stops after it. Written after such a stop, R28's top lost its patches
    # and failed sign-off with 17,485 minimum area markers.
    save_stage eco
}

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
report_timing_stage eco
set figures [instance_figures]
foreach {name value} $before_figures { lappend figures extracted_before_$name $value }
lappend figures {*}[timing_figures $setup(slow)] {*}[hold_figures]
lappend figures eco_rounds $rounds_run eco_cells $total_changed_cells eco_changed_nets $total_changed_nets
lappend figures route_overflow $overflow route_drc $drc_count slvt_share_pct [slvt_share]
record_figures eco $figures
