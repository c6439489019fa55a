# ============================================================================
# abstract.tcl  Block views, one corner a session
# ============================================================================

source flow/lib/common.tcl

# FLOW_VIEW_STAGE=scan writes the views of the placed database, whose pins
# and outline are those of the final one. They have ideal clocks and
# placement estimates, so they serve a parent's floorplan and placement in
# CI and give no timing figure.
set corner $::env(FLOW_CORNER)
set stage final
if {[info exists ::env(FLOW_VIEW_STAGE)] && $::env(FLOW_VIEW_STAGE) ne ""} {
    set stage $::env(FLOW_VIEW_STAGE)
}
set views $output/views
file mkdir $views
read_db $output/$stage.odb

# The LEF writer escapes the brackets of bus bits, which the parent level
# then matches to no Liberty bus bit, so the escapes are taken out.
proc unescape_buses {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set channel [open $path w]
    puts -nonewline $channel [string map {"\\\[" "\[" "\\\]" "\]"} $text]
    close $channel
}

# The block routes no signal on its supply pin layer, where it holds only
# its straps, which are the supply pins. The whole-block obstruction on that
# layer is taken out, so that the parent routes between the straps.
proc open_pin_layer {path layer} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set pattern "\n    LAYER $layer ;\n     RECT \[^\n\]*;"
    if {![regsub $pattern $text "" text]} {
        error "abstract: no obstruction on $layer in $path"
    }
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

if {$corner eq "LEF"} {
    write_abstract_lef -bloat_occupied_layers $views/$block(name).lef
    unescape_buses $views/$block(name).lef
    open_pin_layer $views/$block(name).lef $block(pin_layer)
    puts "flow: wrote $views/$block(name).lef"
    exit
}

# The timing model has no input slew axis, and it counts a driving cell's
# delay into every arc, which the parent adds again (9 ps at the clock pin of
# the top at SS).
# The slews that the constraints' driving cells give the inputs are therefore
# measured in a session of their own (FLOW_VIEW_STEP=slews), because OpenSTA
# keeps a driving cell once set, and the view is written with them as bare
# input transitions.
set step [expr {[info exists ::env(FLOW_VIEW_STEP)] ? $::env(FLOW_VIEW_STEP) : "liberty"}]
set slews $views/$block(name)_$corner.slews
set ::abstract_view [expr {$step ne "slews"}]
read_timing_views $corner
if {$stage eq "final"} {
    set ::clock_tree_built 1
    read_constraints func
    set_propagated_clock [all_clocks]
    read_spef $output/final.spef
} else {
    read_constraints func
    set_wire_estimates
    estimate_parasitics -placement
}

if {$step eq "slews"} {
    set channel [open $slews w]
    foreach port [all_inputs] {
        foreach rf {rise fall} {
            foreach side {min max} {
                puts $channel [format "set_input_transition -%s -%s %.3f \[get_ports {%s}\]" \
                    $rf $side [get_property $port slew_${side}_$rf] [get_full_name $port]]
            }
        }
    }
    close $channel
    puts "flow: wrote $slews"
    exit
}
source $slews

# ============================================================================
# Timing model
# ============================================================================

# write_timing_model takes the derates out of the session while it writes,
# so its setup and hold arcs leave out the block's OCV, and each output gets
# only its late clock-to-output arc. The parent derates delay arcs but never
# check arcs, so the check arcs take the derated margins of the block, which
# are timed again below, and the outputs get an early arc beside the late
# one, both without derate.
set model $views/$block(name)_$corner.lib
write_timing_model -library_name $block(name)_$corner -cell_name $block(name) $model

# Worst margin of each input for each clock edge, check and transition at the
# pin, as the model counts it (setup: data less clock latency plus the setup
# time), in ps
proc input_margins {} {
    set margins [dict create]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            foreach end [find_timing_paths -${rf}_from $port -path_delay min_max \
                             -group_path_count 1 -endpoint_path_count 1] {
                set clock [$end target_clk]
                if {$clock eq "NULL"} continue
                set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                set latency [$end target_clk_delay]
                if {[$end min_max] eq "max"} {
                    set check setup
                    set margin [expr {$data - $latency + [$end margin]}]
                } else {
                    set check hold
                    set margin [expr {$latency - $data + [$end margin]}]
                }
                set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
                foreach source [get_property $clock sources] {
                    set key [list $name [get_full_name $source] $edge $check $rf]
                    set margin_ps [expr {$margin * 1e12}]
                    if {![dict exists $margins $key] || $margin_ps > [dict get $margins $key]} {
                        dict set margins $key $margin_ps
                    }
                }
            }
        }
    }
    return $margins
}

# Early and late clock-to-output arrival of each output for each launching
# clock edge and transition at the pin, in ps
proc output_arrivals {} {
    sta::worst_slack_cmd max
    set arrivals [dict create]
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        foreach rf {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $rf $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock_name mark]} continue
                    set clock [sta::find_clock $clock_name]
                    if {$clock eq "NULL"} continue
                    set edge [expr {$mark eq "^" ? "rising" : "falling"}]
                    set time [expr {([$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]) * 1e12}]
                    foreach source [get_property $clock sources] {
                        set key [list $name [get_full_name $source] $edge $rf $side]
                        if {![dict exists $arrivals $key]} {
                            dict set arrivals $key $time
                        } else {
                            dict set arrivals $key [tcl::mathfunc::$side $time [dict get $arrivals $key]]
                        }
                    }
                }
                $paths finish
            }
        }
    }
    return $arrivals
}

# Each setup and hold arc takes its derated margin, and each clock-to-output
# arc gets an early twin, its delay tables moved by the early less the late
# arrival. OpenSTA keeps only one arc of a type between two pins unless the
# arcs carry conditions, so the pair gets two conditions that always hold,
# and the parent takes the larger arc when late and the smaller when early.
proc patch_arcs {path margins arrivals} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel
    if {![regexp {time_unit\s*:\s*"1ps"} [join [lrange $lines 0 40] "\n"]]} {
        error "abstract: $path is not in ps"
    }

    set result {}
    set pin ""
    set depth 0
    set timing {}
    set derated 0
    set early 0
    foreach line $lines {
        set change [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {[llength $timing]} {
            lappend timing $line
            incr depth $change
            if {$depth > $timing_depth} continue
            set text [join $timing "\n"]
            set timing {}
            if {![regexp {related_pin : "([^"]+)"} $text -> related] ||
                ![regexp {timing_type : (\w+)} $text -> type]} {
                lappend result {*}[split $text "\n"]
                continue
            }
            if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check edge]} {
                set rf ""
                foreach entry [split $text "\n"] {
                    regexp {(rise|fall)_constraint\(} $entry -> rf
                    if {$rf ne "" && [regexp {^(\s*)values\("[^"]*"\);} $entry -> indent]} {
                        set key [list $pin $related $edge $check $rf]
                        if {![dict exists $margins $key]} { error "abstract: no derated margin for $key" }
                        set entry [format {%svalues("%.5f");} $indent [dict get $margins $key]]
                        dict unset margins $key
                        incr derated
                        set rf ""
                    }
                    lappend result $entry
                }
                continue
            }
            if {[regexp {^(rising|falling)_edge$} $type -> edge]} {
                set late {}
                set copy {}
                set rf ""
                foreach entry [split $text "\n"] {
                    lappend late $entry
                    if {[regexp {^\s*(\w+)\([^)]*\)\s*\{$} $entry -> group]} {
                        set rf [expr {$group in {cell_rise cell_fall} ? [string range $group 5 end] : ""}]
                    }
                    if {$rf ne "" && [regexp {^(\s*)values\("([^"]*)"\);} $entry -> indent values]} {
                        set key [list $pin $related $edge $rf]
                        if {![dict exists $arrivals [list {*}$key min]] || ![dict exists $arrivals [list {*}$key max]]} {
                            error "abstract: no early or late arrival for $key"
                        }
                        set shift [expr {[dict get $arrivals [list {*}$key min]] - [dict get $arrivals [list {*}$key max]]}]
                        set moved [lmap value [split $values ,] { format %.5f [expr {$value + $shift}] }]
                        set entry [format {%svalues("%s");} $indent [join $moved ,]]
                        set rf ""
                    }
                    lappend copy $entry
                }
                set indent [string repeat " " [expr {[string length [lindex $late 1]] - [string length [string trimleft [lindex $late 1]]]}]]
                lappend result [lindex $late 0] "${indent}when : \"1\";" {*}[lrange $late 1 end]
                lappend result [lindex $copy 0] "${indent}when : \"!0\";" {*}[lrange $copy 1 end]
                incr early
                continue
            }
            lappend result {*}[split $text "\n"]
            continue
        }
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
            set pin [string map {\\ {}} $name]
            set pin_depth $depth
        }
        if {$pin ne "" && [regexp {^\s*timing\(\)\s*\{} $line]} {
            set timing [list $line]
            set timing_depth $depth
            incr depth $change
            continue
        }
        incr depth $change
        if {$pin ne "" && $depth <= $pin_depth} { set pin "" }
        lappend result $line
    }
    if {[dict size $margins]} {
        error "abstract: no arc in the model for [join [dict keys $margins] {, }]"
    }

    set channel [open $path w]
    puts -nonewline $channel [join $result "\n"]
    close $channel
    puts "flow: derated $derated setup and hold margins, added $early early clock-to-output arcs"
}

set margins [input_margins]
unset_timing_derate
patch_arcs $model $margins [output_arrivals]
puts "flow: wrote $model"
