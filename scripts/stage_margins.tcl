# ============================================================================
# stage_margins.tcl  Stage timing with margin against extracted timing
# ============================================================================

# Under openroad the script times one stage database of one level. Under
# tclsh, as "tclsh scripts/stage_margins.tcl FOLDER STAGE...", it compares
# the stage reports in FOLDER with the extracted one.

set endpoint_count 200
set pool_count     1000
set tolerance_ps   10.0

set margin_names {
    synth        synthesis
    place        placement
    cts          clock
    global_route route
    route        route
    final        {}
}

set faults 0

proc margin_fault {kind message} {
    puts "MARGIN-CHECK $kind: $message"
    incr ::faults
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ============================================================================
# Stage reports
# ============================================================================

# A report as a dict: its header fields, under "lines" one entry
# {kind name slack} for each endpoint in the order written, and under
# "cells" each endpoint's list of instances and masters. The extracted
# report gives the cells of the worst path ("path"), a stage report those
# of them that its database lacks or holds with another master ("lacks",
# master "-" where the instance is absent). Nothing else may stand in the
# file.
proc read_report {path} {
    if {![file exists $path]} {
        margin_fault missing_input "$path is missing"
        return {}
    }
    set channel [open $path]
    set text [read $channel]
    close $channel

    set report [dict create lines {} path $path cells {}]
    set number 0
    set failed 0
    set cell_kinds {}
    foreach line [split $text "\n"] {
        incr number
        if {[regexp {^\s*(#.*)?$} $line]} continue
        if {[regexp {^endpoint\s+(\S+)\s+(-?\d+(?:\.\d+)?)\s*$} $line -> name slack]} {
            dict lappend report lines [list endpoint $name $slack]
        } elseif {[regexp {^(path|lacks)\s+(\S+)((?:\s+\S+\s+\S+)*)\s*$} $line -> kind name cells]} {
            if {[dict exists $report cells $name]} {
                margin_fault path_cells "$path line $number: a second $kind line for $name"
                set failed 1
            }
            dict set report cells $name [regexp -all -inline {\S+} $cells]
            lappend cell_kinds $kind
        } elseif {[regexp {^(missing|unconstrained)\s+(\S+)\s*$} $line -> kind name]} {
            dict lappend report lines [list $kind $name {}]
        } elseif {[regexp {^(margin_ps|endpoints)\s+(\d+(?:\.\d+)?)\s*$} $line -> key value]} {
            dict set report $key $value
        } elseif {[regexp {^(level|stage|database|parasitics|clocks|corner|mode|annotation|elapsed_s)\s+(.+?)\s*$} $line -> key value]} {
            dict set report $key $value
        } else {
            margin_fault unparsed_line "$path line $number: $line"
            set failed 1
        }
    }

    foreach key {level stage corner mode margin_ps endpoints} {
        if {![dict exists $report $key]} {
            margin_fault unparsed_line "$path has no $key line"
            set failed 1
        }
    }
    if {$failed} { return {} }
    if {[llength [dict get $report lines]] != [dict get $report endpoints]} {
        margin_fault endpoint_count "$path declares [dict get $report endpoints] endpoints and lists [llength [dict get $report lines]]"
        return {}
    }

    # Path cells, one line for every endpoint listed
    set kind [expr {[dict get $report stage] eq "final" ? "path" : "lacks"}]
    if {[llength [lsearch -all -inline -not -exact $cell_kinds $kind]]} {
        margin_fault path_cells "$path is of stage [dict get $report stage] and holds lines other than '$kind' lines of cells"
        return {}
    }
    set listed [lmap entry [dict get $report lines] { lindex $entry 1 }]
    set without [lmap name $listed { expr {[dict exists $report cells $name] ? [continue] : $name} }]
    set unknown [lmap name [dict keys [dict get $report cells]] { expr {$name in $listed ? [continue] : $name} }]
    if {[llength $without] || [llength $unknown]} {
        margin_fault path_cells "$path: endpoints without a '$kind' line: [llength $without][expr {[llength $without] ? ", first [lindex $without 0]" : ""}], '$kind' lines of endpoints not listed: [llength $unknown]"
        return {}
    }
    return $report
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $sorted $middle] }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

proc signed {value} {
    return [format %+.1f $value]
}

# ============================================================================
# Comparison
# ============================================================================

# The cells that a stage report says its database lacks, checked against
# the extracted path of each endpoint. A cell that is not on that path, or
# that the stage holds with the same master, is a fault of the report and
# leaves nothing out.
proc stage_lacks {report paths} {
    set lacks [dict create]
    dict for {name cells} [dict get $report cells] {
        if {![dict exists $paths $name]} continue
        set masters [dict create {*}[dict get $paths $name]]
        set valid {}
        foreach {instance master} $cells {
            if {![dict exists $masters $instance] || [dict get $masters $instance] eq $master} {
                margin_fault path_cells "[dict get $report path]: $name lacks $instance ($master), which is not a changed cell of its extracted path"
                continue
            }
            lappend valid $instance $master
        }
        dict set lacks $name $valid
    }
    return $lacks
}

# The difference at an endpoint is the stage slack less the stage margin,
# less the extracted slack, rounded to 0.1 ps. A positive difference is
# optimistic.
#
# An endpoint is left out at a stage when its worst extracted path holds a
# cell that the repair round put in or resized (one that the route
# database lacks or holds with another master), or a hold buffer that the
# stage database does not hold. Hold buffers are known by the resizer's
# "hold" prefix, because the hold cell list also holds BUFx2, which
# placement uses as well. Each stage is judged on the 200 worst extracted
# endpoints that are not left out.
proc compare_stages {folder stages} {
    global endpoint_count tolerance_ps

    set reference [read_report $folder/final.txt]
    if {![dict size $reference]} { return }
    if {[dict get $reference stage] ne "final"} {
        margin_fault unparsed_line "$folder/final.txt is of stage [dict get $reference stage]"
        return
    }
    set names {}
    set extracted [dict create]
    set previous ""
    foreach entry [dict get $reference lines] {
        lassign $entry kind name slack
        if {$kind ne "endpoint"} {
            margin_fault endpoint_count "$folder/final.txt has $name $kind"
            return
        }
        if {$previous ne "" && $slack < $previous} {
            margin_fault endpoint_order "$folder/final.txt lists $name at $slack ps after an endpoint at $previous ps"
            return
        }
        set previous $slack
        lappend names $name
        dict set extracted $name $slack
    }
    if {[llength $names] < $endpoint_count || [dict size $extracted] != [llength $names]} {
        margin_fault endpoint_count "$folder/final.txt lists [dict size $extracted] distinct endpoints, at least $endpoint_count are needed"
        return
    }
    set paths [dict get $reference cells]
    set level [dict get $reference level]

    # Cells of the repair round
    set routed [read_report $folder/route.txt]
    if {![dict size $routed]} {
        margin_fault missing_input "$folder/route.txt is needed for the cells of the repair round"
        return
    }
    set round [stage_lacks $routed $paths]

    set rows {}
    set table [dict create]
    set left_rows {}
    set deepest 0
    foreach stage $stages {
        set report [read_report $folder/$stage.txt]
        if {![dict size $report]} {
            lappend rows [format "%-13s %9s %6s %8s %8s %8s %8s %9s %8s %10s  %s" $stage - - - - - - - - - FAIL]
            continue
        }
        if {[dict get $report stage] ne $stage} {
            margin_fault unparsed_line "$folder/$stage.txt is of stage [dict get $report stage]"
            lappend rows [format "%-13s %9s %6s %8s %8s %8s %8s %9s %8s %10s  %s" $stage - - - - - - - - - FAIL]
            continue
        }
        set margin [dict get $report margin_ps]
        set lacks [expr {$stage eq "route" ? $round : [stage_lacks $report $paths]}]

        set found [dict create]
        set missing {}
        set unconstrained {}
        set unknown {}
        foreach entry [dict get $report lines] {
            lassign $entry kind name slack
            if {![dict exists $extracted $name] || [dict exists $found $name]} {
                lappend unknown $name
                continue
            }
            dict set found $name [list $kind $slack]
        }
        set absent {}
        foreach name $names {
            if {![dict exists $found $name]} { lappend absent $name }
        }

        # Endpoints left out, and the 200 judged
        set judged {}
        set left_out 0
        set rank 0
        foreach name $names {
            if {[llength $judged] == $endpoint_count} break
            incr rank
            set reasons {}
            if {[dict exists $round $name]} {
                foreach {instance master} [dict get $round $name] {
                    lappend reasons "$instance [dict get [dict get $paths $name] $instance] (repair round)"
                }
            }
            if {[dict exists $lacks $name]} {
                foreach {instance master} [dict get $lacks $name] {
                    if {[string match hold* $instance] && $master eq "-" \
                            && !([dict exists $round $name] && [dict exists [dict get $round $name] $instance])} {
                        lappend reasons "$instance [dict get [dict get $paths $name] $instance] (hold repair)"
                    }
                }
            }
            if {![llength $reasons]} {
                lappend judged $name
                continue
            }
            incr left_out
            set difference -
            if {[dict exists $found $name] && [lindex [dict get $found $name] 0] eq "endpoint"} {
                set difference [signed [expr {round(([lindex [dict get $found $name] 1] - $margin - [dict get $extracted $name]) * 10) / 10.0}]]
                dict set table $name $stage "($difference)"
            }
            lappend left_rows [format "%-13s %5d %-60s %9s  %s" $stage $rank $name $difference [join $reasons ", "]]
        }
        set deepest [expr {max($deepest, $rank)}]
        if {[llength $judged] < $endpoint_count} {
            margin_fault endpoint_count "$level $stage: [llength $judged] endpoints remain of the [llength $names] extracted after $left_out are left out, $endpoint_count are needed"
        }

        set differences {}
        set outside 0
        set worst ""
        set worst_name ""
        foreach name $judged {
            if {![dict exists $found $name]} continue
            lassign [dict get $found $name] kind slack
            if {$kind eq "missing"} { lappend missing $name }
            if {$kind eq "unconstrained"} { lappend unconstrained $name }
            if {$kind ne "endpoint"} continue
            set difference [expr {round(($slack - $margin - [dict get $extracted $name]) * 10) / 10.0}]
            lappend differences $difference
            dict set table $name $stage [signed $difference]
            if {$difference > $tolerance_ps} { incr outside }
            if {$worst eq "" || $difference > $worst} {
                set worst $difference
                set worst_name $name
            }
        }

        set pass [expr {!$outside && ![llength $missing] && ![llength $unconstrained] && ![llength $absent] \
            && ![llength $unknown] && [llength $judged] == $endpoint_count && [llength $differences]}]
        if {$outside} {
            margin_fault optimistic "$level $stage: $outside of [llength $judged] endpoints are more than $tolerance_ps ps optimistic, the worst by [signed $worst] ps at $worst_name"
        }
        if {[llength $missing]} {
            margin_fault missing_endpoint "$level $stage: endpoints not in the stage database: [llength $missing], first [lindex $missing 0]"
        }
        if {[llength $unconstrained]} {
            margin_fault unconstrained_endpoint "$level $stage: endpoints without a setup path: [llength $unconstrained], first [lindex $unconstrained 0]"
        }
        if {[llength $absent] || [llength $unknown]} {
            margin_fault endpoint_count "$level $stage: extracted endpoints not listed: [llength $absent], names unexpected or repeated: [llength $unknown]"
        }

        set timed [llength $differences]
        if {$timed} {
            set mean [expr {[tcl::mathop::+ {*}$differences] / double($timed)}]
            lappend rows [format "%-13s %9s %6d %8d %8d %8d %8d %9s %8s %10s  %s" $stage [format %g $margin] $timed \
                [expr {[llength $missing] + [llength $unconstrained] + [llength $absent]}] $left_out $rank $outside \
                [signed $worst] [signed $mean] [signed [median $differences]] [expr {$pass ? "PASS" : "FAIL"}]]
        } else {
            lappend rows [format "%-13s %9s %6d %8s %8d %8d %8s %9s %8s %10s  %s" $stage [format %g $margin] 0 $endpoint_count \
                $left_out $rank - - - - FAIL]
        }
    }

    # Summary, endpoints left out and endpoint table
    set lines {}
    lappend lines "$level, $endpoint_count worst setup endpoints at [dict get $reference corner] in mode [dict get $reference mode] of [llength $names] extracted, tolerance $tolerance_ps ps"
    lappend lines "difference = stage slack - margin - extracted slack, positive is optimistic"
    lappend lines "left out: the worst extracted path holds a cell that the repair round put in or resized, or a hold buffer that the stage lacks"
    if {[dict exists $reference annotation] && ![string match "0 unannotated, 0 *" [dict get $reference annotation]]} {
        lappend lines "extracted parasitics: [dict get $reference annotation]"
    }
    lappend lines [format "%-13s %9s %6s %8s %8s %8s %8s %9s %8s %10s  %s" stage margin_ps timed untimed left_out deepest outside worst_ps mean_ps median_ps verdict]
    lappend lines {*}$rows
    lappend lines ""
    lappend lines "endpoints left out: [llength $left_rows]"
    lappend lines [format "%-13s %5s %-60s %9s  %s" stage rank endpoint diff_ps "cells, master in the extracted database"]
    lappend lines {*}$left_rows
    set channel [open $folder/summary.txt w]
    foreach line $lines {
        puts "stage-margins: $line"
        puts $channel $line
    }
    close $channel

    # Values in parentheses are those of endpoints left out.
    set channel [open $folder/endpoints.txt w]
    puts $channel [format "%-64s %10s %s" endpoint extracted [join [lmap stage $stages { format %14s $stage }] ""]]
    foreach name [lrange $names 0 [expr {$deepest - 1}]] {
        set columns {}
        foreach stage $stages {
            set value -
            if {[dict exists $table $name $stage]} { set value [dict get $table $name $stage] }
            lappend columns [format %14s $value]
        }
        puts $channel [format "%-64s %10.1f %s" $name [dict get $extracted $name] [join $columns ""]]
    }
    close $channel
}

if {[info commands ::ord::get_db] eq ""} {
    if {[llength $argv] < 2} {
        puts stderr "usage: tclsh scripts/stage_margins.tcl FOLDER STAGE..."
        exit 2
    }
    compare_stages [lindex $argv 0] [lrange $argv 1 end]
    exit [expr {$faults ? 1 : 0}]
}

# ============================================================================
# Stage session
# ============================================================================

set stage [setting MARGINS_STAGE ""]
if {![dict exists $margin_names $stage]} {
    margin_fault unknown_stage "MARGINS_STAGE is '$stage', not one of [dict keys $margin_names]"
    exit 1
}
set input [setting MARGINS_INPUT build/[setting FLOW_BLOCK ""]]
set views [setting MARGINS_VIEWS build]
set report [setting FLOW_OUTPUT .]/$stage.txt
file delete -force $report

set database [expr {$stage eq "synth" ? "$input/synth.v" : "$input/$stage.odb"}]
set floorplan $input/floorplan.odb
foreach path [expr {$stage eq "synth" ? [list $database $floorplan] : [list $database]}] {
    if {![file exists $path]} {
        margin_fault missing_input "$path is missing"
        exit 1
    }
}

source flow/lib/common.tcl

# Hardened blocks are read from the views beside the databases, so that a
# snapshot of both levels is timed with its own quadrant.
proc hard_block_view {name kind} {
    set folder $::views/$name/views
    set path [expr {$kind eq "lef" ? "$folder/$name.lef" : "$folder/${name}_$kind.lib"}]
    if {![file exists $path]} {
        margin_fault missing_input "$path is missing"
        exit 1
    }
    return $path
}

if {$stage eq "final"} {
    set spef [setting MARGINS_SPEF ""]
    if {$spef eq "" || ![file exists $spef]} {
        margin_fault missing_input "extracted parasitics '$spef' are missing"
        exit 1
    }
    set margin 0
} else {
    set reference [read_report $output/final.txt]
    if {![dict size $reference]} { exit 1 }
    set names [lmap entry [dict get $reference lines] { lindex $entry 1 }]
    set paths [dict get $reference cells]
    set margin $setup(margin,[dict get $margin_names $stage])
}

# ============================================================================
# Stage timing
# ============================================================================

# Each stage reads and estimates as its own script does, in the same order,
# because the SDC places the port budgets on the register nearest the mean
# clock arrival as timed at the moment it is read.
switch $stage {
    synth {
        # The synthesized netlist has no placement, so its nets take the
        # set-up's wire load model of the level's signal layer range, and
        # the nets that the floorplan stretches are given their span below.
        read_physical_views
        read_timing_views $setup(slow)
        read_liberty $setup(wire_load)
        read_verilog $database
        link_design $block(name)
        read_constraints func
        set_wire_load_mode top
        set_wire_load_model -name $block(signal_layers) -library $setup(wire_load_library)
        set parasitics "wire load model $block(signal_layers)"
        set clocks ideal
    }
    place {
        read_db $database
        read_timing_views $setup(slow)
        read_constraints func
        set_wire_estimates
        estimate_parasitics -placement
        set parasitics "placement estimates"
        set clocks ideal
    }
    cts {
        read_db $database
        read_timing_views [list $setup(slow) $setup(fast)]
        read_constraints func
        set_wire_estimates
        estimate_parasitics -placement
        set ::clock_tree_built 1
        read_constraints func
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        set parasitics "placement estimates"
        set clocks propagated
    }
    global_route -
    route {
        # The global routes are the guides stored in the database, because
        # this session does not route.
        read_db $database
        read_timing_views [list $setup(slow) $setup(fast)]
        set ::clock_tree_built 1
        read_constraints func
        set_propagated_clock [all_clocks]
        set_wire_estimates
        estimate_parasitics -global_routing
        set parasitics "global route estimates"
        set clocks propagated
    }
    final {
        read_db $database
        read_timing_views $setup(slow)
        set ::clock_tree_built 1
        read_constraints func
        set_propagated_clock [all_clocks]
        read_spef $spef
        set parasitics "extracted, $spef"
        set clocks propagated
    }
}

# ============================================================================
# Floorplan spans
# ============================================================================

# A net between a port, an SRAM or a hardened block and logic near another
# one crosses the die whatever its fanout. The floorplan fixes those pins
# before placement, so each standard cell is put at the mean of its
# neighbours on nets of up to 50 pins with the fixed pins held (a quadratic
# placement without spreading), and a net whose spanning tree over these
# positions is longer than its wire load length is given that length.
if {$stage eq "synth"} {
    proc box_centre {box unit} {
        list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    }

    # Fixed pins
    set plan [odb::dbDatabase_create]
    odb::read_db $plan $floorplan
    set plan_block [[$plan getChip] getBlock]
    set plan_unit [expr {double([$plan_block getDbUnitsPerMicron])}]
    set fixed [dict create]
    foreach bterm [$plan_block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || ![llength [$bterm getBPins]]} continue
        dict set fixed [$bterm getName] [box_centre [$bterm getBBox] $plan_unit]
    }
    foreach instance [$plan_block getInsts] {
        if {![[$instance getMaster] isBlock]} continue
        foreach iterm [$instance getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            dict set fixed [$instance getName]/[[$iterm getMTerm] getName] [box_centre [$iterm getBBox] $plan_unit]
        }
    }
    lassign [box_centre [$plan_block getDieArea] $plan_unit] centre_x centre_y
    odb::dbDatabase_destroy $plan
    if {[dict size $fixed] < 2} {
        margin_fault missing_input "$floorplan holds [dict size $fixed] placed pins"
        exit 1
    }

    # Nets as driver, loads and the cells that they join. A port or a
    # macro pin without a place in the floorplan means that the two
    # databases do not belong together.
    set span_pins   50
    set cell_count  0
    set net_count   0
    set unplaced    {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set driver ""
        set loads {}
        set movable {}
        set fixed_x 0.0
        set fixed_y 0.0
        foreach bterm [$net getBTerms] {
            set name [$bterm getName]
            if {![dict exists $fixed $name]} {
                lappend unplaced $name
                continue
            }
            lassign [dict get $fixed $name] x y
            set fixed_x [expr {$fixed_x + $x}]
            set fixed_y [expr {$fixed_y + $y}]
            set item [list $name fixed $x $y]
            if {[$bterm getIoType] eq "INPUT"} { set driver $item } else { lappend loads $item }
        }
        foreach iterm [$net getITerms] {
            set instance [$iterm getInst]
            set name [$instance getName]/[[$iterm getMTerm] getName]
            if {[[$instance getMaster] isBlock]} {
                if {![dict exists $fixed $name]} {
                    lappend unplaced $name
                    continue
                }
                lassign [dict get $fixed $name] x y
                set fixed_x [expr {$fixed_x + $x}]
                set fixed_y [expr {$fixed_y + $y}]
                set item [list $name fixed $x $y]
            } else {
                if {![info exists cell_index($instance)]} {
                    set cell_index($instance) $cell_count
                    set cell_nets($cell_count) {}
                    incr cell_count
                }
                lappend movable $cell_index($instance)
                set item [list $name cell $cell_index($instance)]
            }
            if {[$iterm isOutputSignal]} { set driver $item } else { lappend loads $item }
        }
        set size [expr {[llength $loads] + ($driver ne "")}]
        if {$driver eq "" || ![llength $loads]} continue
        set net_pins($net_count) [list [$net getName] $driver $loads]
        if {$size <= $span_pins && [llength $movable]} {
            set net_fixed($net_count) [list $fixed_x $fixed_y]
            set net_movable($net_count) $movable
            set net_size($net_count) $size
            foreach index $movable { lappend cell_nets($index) $net_count }
        }
        incr net_count
    }

    if {[llength $unplaced]} {
        margin_fault missing_input "$floorplan places no pin for [llength $unplaced] pins of $database, first [lindex $unplaced 0]"
        exit 1
    }

    # Cell positions, damped so that the passes do not oscillate
    for {set index 0} {$index < $cell_count} {incr index} {
        set cell_x($index) $centre_x
        set cell_y($index) $centre_y
    }
    set span_passes 100
    for {set pass 0} {$pass < $span_passes} {incr pass} {
        foreach net [array names net_movable] {
            lassign $net_fixed($net) sum_x sum_y
            foreach index $net_movable($net) {
                set sum_x [expr {$sum_x + $cell_x($index)}]
                set sum_y [expr {$sum_y + $cell_y($index)}]
            }
            set net_x($net) $sum_x
            set net_y($net) $sum_y
        }
        set moved 0.0
        for {set index 0} {$index < $cell_count} {incr index} {
            set nets $cell_nets($index)
            if {![llength $nets]} continue
            set mean_x 0.0
            set mean_y 0.0
            foreach net $nets {
                set others [expr {$net_size($net) - 1.0}]
                set mean_x [expr {$mean_x + ($net_x($net) - $cell_x($index)) / $others}]
                set mean_y [expr {$mean_y + ($net_y($net) - $cell_y($index)) / $others}]
            }
            set x [expr {($cell_x($index) + $mean_x / [llength $nets]) / 2.0}]
            set y [expr {($cell_y($index) + $mean_y / [llength $nets]) / 2.0}]
            set moved [expr {max($moved, abs($x - $cell_x($index)) + abs($y - $cell_y($index)))}]
            set next_x($index) $x
            set next_y($index) $y
        }
        array set cell_x [array get next_x]
        array set cell_y [array get next_y]
    }

    # Wire load lengths of the level's signal layer range
    set channel [open $setup(wire_load)]
    set text [read $channel]
    close $channel
    if {![regexp "wire_load \\(\"$block(signal_layers)\"\\) \\{(\[^\}\]*)\\}" $text -> model]
            || ![regexp {slope : ([0-9.]+)} $model -> slope]} {
        margin_fault unparsed_line "$setup(wire_load) has no wire load $block(signal_layers)"
        exit 1
    }
    set lengths {}
    foreach {match fanout length} [regexp -all -inline {fanout_length \((\d+), ([0-9.]+)\)} $model] {
        lappend lengths $fanout $length
    }
    lassign [lrange $lengths end-1 end] last_fanout last_length
    lassign $setup(signal_rc,$block(signal_layers)) resistance capacitance

    # Spanning tree of every net that its fanout does not describe
    set spanned 0
    set longest 0.0
    for {set net 0} {$net < $net_count} {incr net} {
        lassign $net_pins($net) name driver loads
        set fanout [llength $loads]
        if {$fanout + 1 > 4 * $span_pins} continue
        set wire_load [expr {[dict exists $lengths $fanout] ? [dict get $lengths $fanout] \
            : $last_length + $slope * ($fanout - $last_fanout)}]
        set points {}
        foreach item [concat [list $driver] $loads] {
            if {[lindex $item 1] eq "fixed"} {
                lappend points [lrange $item 2 3]
            } else {
                set index [lindex $item 2]
                lappend points [list $cell_x($index) $cell_y($index)]
            }
        }
        set distance {}
        foreach point $points { lappend distance Inf }
        set distance [lreplace $distance 0 0 0.0]
        set reached [lrepeat [llength $points] 0]
        set span 0.0
        for {set step 0} {$step < [llength $points]} {incr step} {
            set best -1
            for {set other 0} {$other < [llength $points]} {incr other} {
                if {[lindex $reached $other]} continue
                if {$best < 0 || [lindex $distance $other] < [lindex $distance $best]} { set best $other }
            }
            lset reached $best 1
            set span [expr {$span + [lindex $distance $best]}]
            lassign [lindex $points $best] bx by
            for {set other 0} {$other < [llength $points]} {incr other} {
                if {[lindex $reached $other]} continue
                lassign [lindex $points $other] ox oy
                set length [expr {abs($ox - $bx) + abs($oy - $by)}]
                if {$length < [lindex $distance $other]} { lset distance $other $length }
            }
        }
        if {$span <= $wire_load} continue

        # Lumped wire and pin capacitance at the driver, as the wire load
        # model's balanced tree has it, and an Elmore delay to each load
        set pin_load [expr {[sta::Net_pin_capacitance [sta::find_net $name] $setup(slow) max] / [sta::unit_scale capacitance]}]
        set driver_name [lindex $driver 0]
        sta::set_pi_model $driver_name [expr {$capacitance * $span + $pin_load}] 0 0
        lassign [lindex $points 0] dx dy
        foreach item $loads point [lrange $points 1 end] {
            lassign $point lx ly
            set length [expr {abs($lx - $dx) + abs($ly - $dy)}]
            sta::set_elmore $driver_name [lindex $item 0] \
                [expr {$resistance * $length * ($capacitance * $length / 2.0 + $pin_load / $fanout)}]
        }
        incr spanned
        set longest [expr {max($longest, $span)}]
    }
    set parasitics "wire load model $block(signal_layers), $spanned nets of floorplan span up to [format %.0f $longest] um"
    puts "stage-margins: $spanned of $net_count nets given their floorplan span, the longest [format %.0f $longest] um, cells moved at most [format %.2f $moved] um in the last pass"
}

if {abs([sta::unit_scale time] - 1e-12) > 1e-18} {
    margin_fault time_unit "the session's time unit is [sta::unit_scale time] s, not 1 ps"
    exit 1
}

# A driver without parasitics stops the extracted session. Partly annotated
# drivers are named in the report, because the extraction leaves the clock
# pins of the top's quadrants without a node.
set annotation "none"
if {$stage ne "synth"} {
    set text [capture_output { report_parasitic_annotation -report_unannotated }]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] \
            || ![regexp {Found (\d+) partially unannotated drivers\.?(.*)$} $text -> partial listing]} {
        margin_fault unparsed_line "report_parasitic_annotation: $text"
        exit 1
    }
    set annotation "$unannotated unannotated, $partial partially annotated drivers"
    if {$stage eq "final"} {
        if {$unannotated} {
            margin_fault unannotated_nets "$spef leaves $annotation"
            exit 1
        }
        set drivers [regexp -all -inline -line {^ \S+} $listing]
        if {[llength $drivers]} {
            append annotation " ([join [lmap driver $drivers { string trim $driver }] {, }])"
        }
    }
}

# ============================================================================
# Endpoint slacks
# ============================================================================

# A path group reports each endpoint once, but one endpoint can end paths
# of several groups, so the worst slack of each name is kept. The extracted
# session keeps the 1000 worst endpoints with the cells of each one's worst
# path, launch register included, so that each stage can be judged on the
# 200 worst that it can be compared on.
set slacks [dict create]
set order {}
if {$stage eq "final"} {
    set ends [find_timing_paths -path_delay max -corner $setup(slow) -sort_by_slack \
        -group_path_count $pool_count -endpoint_path_count 1]
    set paths [dict create]
    foreach end $ends {
        set name [get_full_name [get_property $end endpoint]]
        if {[dict exists $slacks $name]} continue
        dict set slacks $name [get_property $end slack]
        lappend order $name
        set cells [dict create]
        foreach point [get_property $end points] {
            set instance [[get_property $point pin] instance]
            if {$instance eq "NULL" || $instance eq [sta::top_instance]} continue
            dict set cells [get_full_name $instance] [get_property $instance ref_name]
        }
        dict set paths $name $cells
        if {[llength $order] == $pool_count} break
    }
    if {[llength $order] < $endpoint_count} {
        margin_fault endpoint_count "$database has [llength $order] constrained setup endpoints, $endpoint_count are needed"
        exit 1
    }
} else {
    set pins {}
    foreach name $names {
        set pin [sta::find_pin $name]
        if {$pin ne "NULL"} { lappend pins $pin }
    }
    set ends {}
    if {[llength $pins]} {
        set ends [find_timing_paths -to $pins -path_delay max -corner $setup(slow) \
            -group_path_count [llength $pins] -endpoint_path_count 1]
    }
    foreach end $ends {
        set name [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    set order $names

    # Cells of each extracted path that this database lacks or holds with
    # another master
    set lacks [dict create]
    dict for {name cells} $paths {
        set changed {}
        foreach {instance master} $cells {
            set here [sta::find_instance $instance]
            if {$here eq "NULL" || $here eq ""} {
                lappend changed $instance -
            } elseif {[get_property $here ref_name] ne $master} {
                lappend changed $instance [get_property $here ref_name]
            }
        }
        dict set lacks $name $changed
    }
}

# ============================================================================
# Report
# ============================================================================

set channel [open $report.new w]
puts $channel [format "%-12s %s" level $block(name)]
puts $channel [format "%-12s %s" stage $stage]
puts $channel [format "%-12s %s" database $database]
puts $channel [format "%-12s %s" parasitics $parasitics]
puts $channel [format "%-12s %s" annotation $annotation]
puts $channel [format "%-12s %s" clocks $clocks]
puts $channel [format "%-12s %s" corner $setup(slow)]
puts $channel [format "%-12s %s" mode func]
puts $channel [format "%-12s %s" margin_ps $margin]
puts $channel [format "%-12s %s" endpoints [llength $order]]
set timed 0
foreach name $order {
    if {[dict exists $slacks $name]} {
        puts $channel [format "endpoint     %-64s %10.1f" $name [dict get $slacks $name]]
        incr timed
    } elseif {[sta::find_pin $name] eq "NULL"} {
        puts $channel "missing      $name"
    } else {
        puts $channel "unconstrained $name"
    }
}
if {$stage eq "final"} {
    foreach name $order { puts $channel [string trimright "path         $name [join [dict get $paths $name] { }]"] }
} else {
    foreach name $order { puts $channel [string trimright "lacks        $name [join [dict get $lacks $name] { }]"] }
}
puts $channel [format "%-12s %s" elapsed_s [expr {[clock seconds] - $flow_start}]]
close $channel
file rename -force $report.new $report
puts "stage-margins: $block(name) $stage, $timed of [llength $order] endpoints timed, report in $report"
