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

# The timing model writes every bus bit as a pin of its own, with escaped
# brackets, so that the parent level's netlist, which connects whole buses,
# would not link. The bits are gathered into bus groups with a type for each
# width.
proc group_buses {path} {
    set channel [open $path]
    set lines [split [read $channel] "\n"]
    close $channel

    set head {}
    set cell_lines {}
    set tail {}
    set pins [dict create]
    set order {}
    set depth 0
    set state head
    foreach line $lines {
        if {$state eq "head"} {
            if {[regexp {^\s*cell\s*\(} $line]} {
                set state cell
                lappend cell_lines $line
            } else {
                lappend head $line
            }
            continue
        }
        if {$state eq "cell"} {
            if {$depth == 0 && [regexp {^    pin\("([^"]+)"\) \{} $line -> name]} {
                set name [string map {\\ {}} $name]
                set group [list "    pin(\"$name\") \{"]
                set depth 1
                continue
            }
            if {$depth > 0} {
                lappend group $line
                incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
                if {$depth == 0} {
                    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
                        if {![dict exists $pins $base]} { lappend order [list bus $base] }
                        dict lappend pins $base [list $bit $group]
                    } else {
                        lappend order [list pin $group]
                    }
                }
                continue
            }
            if {[regexp {^  \}} $line]} {
                set state tail
                lappend tail $line
                continue
            }
            lappend cell_lines $line
            continue
        }
        lappend tail $line
    }

    set types {}
    set body {}
    foreach entry $order {
        lassign $entry kind value
        if {$kind eq "pin"} {
            lappend body {*}$value
            continue
        }
        set bits [lsort -integer -index 0 [dict get $pins $value]]
        set width [llength $bits]
        set high [lindex $bits end 0]
        set low  [lindex $bits 0 0]
        if {$high - $low + 1 != $width} { error "abstract: bus $value has gaps" }
        set type bus_${value}
        lappend types "  type ($type) \{" "    base_type : array;" "    data_type : bit;" \
            "    bit_width : $width;" "    bit_from : $high;" "    bit_to : $low;" \
            "    downto : true;" "  \}"
        set direction [expr {[regexp {direction : output} [join [lindex $bits 0 1]]] ? "output" : "input"}]
        lappend body "    bus(\"$value\") \{" "      bus_type : $type;" "      direction : $direction;"
        foreach bit $bits {
            foreach line [lindex $bit 1] { lappend body "  $line" }
        }
        lappend body "    \}"
    }

    set channel [open $path w]
    puts $channel [join [concat $head $types $cell_lines $body $tail] "\n"]
    close $channel
}

# The LEF writer escapes the brackets of bus bits too, which the parent
# level then matches to no Liberty bus bit, so the escapes are taken out.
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

# The views leave out the driving cell, which the model would add to every
# arc, and take the clock arrivals of the built tree.
set ::abstract_view 1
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

write_timing_model -library_name $block(name)_$corner -cell_name $block(name) \
    $views/$block(name)_$corner.lib
group_buses $views/$block(name)_$corner.lib
puts "flow: wrote $views/$block(name)_$corner.lib"
