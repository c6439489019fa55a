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

# A finding of the comparable set, which does not fail the run
proc margin_note {kind message} {
    puts "MARGIN-NOTE $kind: $message"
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
    if {$value eq "" || $value eq "-"} { return - }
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
# optimistic. "-" where the stage gives no slack.
proc endpoint_difference {found extracted name margin} {
    if {![dict exists $found $name] || [lindex [dict get $found $name] 0] ne "endpoint"} { return - }
    return [expr {round(([lindex [dict get $found $name] 1] - $margin - [dict get $extracted $name]) * 10) / 10.0}]
}

# Figures of one set of endpoints at one stage
proc judge_set {names found extracted margin} {
    set differences {}
    set missing {}
    set unconstrained {}
    set outside 0
    set worst ""
    set worst_name ""
    foreach name $names {
        if {![dict exists $found $name]} continue
        set kind [lindex [dict get $found $name] 0]
        if {$kind eq "missing"} { lappend missing $name }
        if {$kind eq "unconstrained"} { lappend unconstrained $name }
        if {$kind ne "endpoint"} continue
        set difference [endpoint_difference $found $extracted $name $margin]
        lappend differences $difference
        if {$difference > $::tolerance_ps} { incr outside }
        if {$worst eq "" || $difference > $worst} {
            set worst $difference
            set worst_name $name
        }
    }
    set timed [llength $differences]
    set mean [expr {$timed ? [tcl::mathop::+ {*}$differences] / double($timed) : ""}]
    set middle [expr {$timed ? [median $differences] : ""}]
    set pass [expr {$timed && $timed == [llength $names] && !$outside}]
    return [dict create timed $timed missing $missing unconstrained $unconstrained outside $outside \
        worst $worst worst_name $worst_name mean $mean median $middle pass $pass]
}

# Columns timed to median of a set, with endpoints that the report lacks
# counted as untimed
proc set_columns {figures unlisted} {
    dict with figures {
        set untimed [expr {[llength $missing] + [llength $unconstrained] + $unlisted}]
        if {!$timed} { return [list 0 $untimed - - - -] }
        return [list $timed $untimed $outside [signed $worst] [signed $mean] [signed $median]]
    }
}

set row_format "%-13s %9s %6s %8s %8s %9s %8s %9s %8s   %8s %8s %8s %9s %8s"

# Each stage is judged on the 200 worst extracted endpoints as the
# specification names them, and this gives the verdict. Beside it stands
# the comparable set. An endpoint is left out of that set at a stage when
# its worst extracted path holds a cell that the repair round put in or
# resized (one that the route database lacks or holds with another master),
# or a hold buffer that the stage database does not hold, and the set is
# filled from the next extracted endpoints until 200 remain. Hold buffers
# are known by the resizer's "hold" prefix, because the hold cell list also
# holds BUFx2, which placement uses as well.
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

    set named [lrange $names 0 [expr {$endpoint_count - 1}]]
    set rows {}
    set table [dict create]
    set left_rows {}
    set deepest 0
    set failed_named {}
    set failed_comparable {}
    foreach stage $stages {
        set report [read_report $folder/$stage.txt]
        if {![dict size $report] || [dict get $report stage] ne $stage} {
            if {[dict size $report]} {
                margin_fault unparsed_line "$folder/$stage.txt is of stage [dict get $report stage]"
            }
            lappend rows [format $::row_format $stage - - - - - - - FAIL - - - - FAIL]
            lappend failed_named $stage
            lappend failed_comparable $stage
            continue
        }
        set margin [dict get $report margin_ps]
        set lacks [expr {$stage eq "route" ? $round : [stage_lacks $report $paths]}]

        set found [dict create]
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
        if {[llength $absent] || [llength $unknown]} {
            margin_fault endpoint_count "$level $stage: extracted endpoints not listed: [llength $absent], names unexpected or repeated: [llength $unknown]"
        }

        # Comparable set: the 200 worst that remain after those left out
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
            set difference [endpoint_difference $found $extracted $name $margin]
            if {$difference ne "-"} { dict set table $name $stage "([signed $difference])" }
            lappend left_rows [format "%-13s %5d %-60s %9s  %s" $stage $rank $name [signed $difference] [join $reasons ", "]]
        }
        set deepest [expr {max($deepest, $rank)}]

        # Named set first, since it gives the verdict
        set whole [judge_set $named $found $extracted $margin]
        set part [judge_set $judged $found $extracted $margin]
        foreach name $named {
            set difference [endpoint_difference $found $extracted $name $margin]
            if {$difference ne "-" && ![dict exists $table $name $stage]} { dict set table $name $stage [signed $difference] }
        }
        foreach name $judged {
            set difference [endpoint_difference $found $extracted $name $margin]
            if {$difference ne "-"} { dict set table $name $stage [signed $difference] }
        }

        set pass_named [expr {[dict get $whole pass] && ![llength $absent] && ![llength $unknown]}]
        dict with whole {
            if {$outside} {
                margin_fault optimistic "$level $stage: $outside of the $endpoint_count worst endpoints are more than $tolerance_ps ps optimistic, the worst by [signed $worst] ps at $worst_name"
            }
            if {[llength $missing]} {
                margin_fault missing_endpoint "$level $stage: endpoints not in the stage database: [llength $missing], first [lindex $missing 0]"
            }
            if {[llength $unconstrained]} {
                margin_fault unconstrained_endpoint "$level $stage: endpoints without a setup path: [llength $unconstrained], first [lindex $unconstrained 0]"
            }
        }

        # The comparable set is reported and does not give the verdict.
        set pass_comparable [expr {[dict get $part pass] && [llength $judged] == $endpoint_count \
            && ![llength $absent] && ![llength $unknown]}]
        if {[llength $judged] < $endpoint_count} {
            margin_note comparable_count "$level $stage: [llength $judged] endpoints remain of the [llength $names] extracted after $left_out are left out, $endpoint_count are needed"
        }
        dict with part {
            if {$outside} {
                margin_note comparable_optimistic "$level $stage: $outside of the [llength $judged] comparable endpoints are more than $tolerance_ps ps optimistic, the worst by [signed $worst] ps at $worst_name"
            }
            if {[llength $missing] || [llength $unconstrained]} {
                margin_note comparable_untimed "$level $stage: comparable endpoints not in the stage database or without a setup path: [expr {[llength $missing] + [llength $unconstrained]}]"
            }
        }
        if {!$pass_named} { lappend failed_named $stage }
        if {!$pass_comparable} { lappend failed_comparable $stage }

        lappend rows [format $::row_format $stage [format %g $margin] \
            {*}[set_columns $whole [expr {[llength $absent] + [llength $unknown]}]] [expr {$pass_named ? "PASS" : "FAIL"}] \
            $left_out $rank [dict get $part outside] [signed [dict get $part worst]] \
            [expr {$pass_comparable ? "PASS" : "FAIL"}]]
    }

    # Summary, endpoints left out and endpoint table
    set lines {}
    lappend lines "$level, setup endpoints at [dict get $reference corner] in mode [dict get $reference mode] of [llength $names] extracted, tolerance $tolerance_ps ps"
    lappend lines "difference = stage slack - margin - extracted slack, positive is optimistic"
    lappend lines "named: the $endpoint_count worst extracted endpoints, none left out, as the specification names them; this set gives the verdict"
    lappend lines "comparable: the $endpoint_count worst that remain once an endpoint is left out whose worst extracted path holds a cell that"
    lappend lines "  the repair round put in or resized, or a hold buffer that the stage lacks; reported beside the verdict"
    if {[dict exists $reference annotation] && ![string match "0 unannotated, 0 *" [dict get $reference annotation]]} {
        lappend lines "extracted parasitics: [dict get $reference annotation]"
    }
    lappend lines [format "%-24s%-65s%s" "" "named, the verdict" "comparable, beside it"]
    lappend lines [format $::row_format stage margin_ps timed untimed outside worst_ps mean_ps median_ps verdict left_out deepest outside worst_ps verdict]
    lappend lines {*}$rows
    lappend lines ""
    set verdict [expr {[llength $failed_named] ? "FAIL at [join $failed_named {, }]" : "PASS"}]
    set aside [expr {[llength $failed_comparable] ? "FAIL at [join $failed_comparable {, }]" : "PASS"}]
    lappend lines "verdict, $level on the $endpoint_count worst endpoints as named: $verdict"
    lappend lines "beside it, $level on the comparable set: $aside"
    lappend lines ""
    lappend lines "endpoints left out of the comparable set: [llength $left_rows]"
    lappend lines [format "%-13s %5s %-60s %9s  %s" stage rank endpoint diff_ps "cells, master in the extracted database"]
    lappend lines {*}$left_rows
    set channel [open $folder/summary.txt w]
    foreach line $lines {
        puts "stage-margins: $line"
        puts $channel $line
    }
    close $channel

    # Values in parentheses are those of endpoints left out of the
    # comparable set.
    set channel [open $folder/endpoints.txt w]
    puts $channel [format "%-64s %10s %s" endpoint extracted [join [lmap stage $stages { format %14s $stage }] ""]]
    foreach name [lrange $names 0 [expr {max($deepest, [llength $named]) - 1}]] {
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
        # The synthesized netlist is placed coarsely on its floorplan and
        # repaired as placement would, with the clocks at their budget.
        source scripts/synth_estimate.tcl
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

if {abs([sta::unit_scale time] - 1e-12) > 1e-18} {
    margin_fault time_unit "the session's time unit is [sta::unit_scale time] s, not 1 ps"
    exit 1
}

# A driver without parasitics stops the extracted session. Partly annotated
# drivers are named in the report, because the extraction leaves the clock
# pins of the top's quadrants without a node.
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
