# ============================================================================
# checks.tcl  Flow checks that stop a stage on a fault
# ============================================================================
#
# Every fault is printed on a line starting with "FLOW-CHECK <kind>", and the
# check then raises an error, so that the stage and make fail.

proc flow_fault {kind message} {
    puts "FLOW-CHECK $kind: $message"
}

proc capture_output {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} message]
    set text [sta::redirect_string_end]
    if {$failed} { error $message }
    return $text
}

# ============================================================================
# Constraints
# ============================================================================

# Unconstrained endpoints, unclocked registers and combinational loops stop
# the flow. check_setup does not count an output port that has no delay, so
# the endpoints of the unconstrained path group are counted as well, less the
# register clock pins that the clock network reaches. The ICG cells of the
# kit pass no edge in OpenSTA while SE is held at 1, so this check is made in
# mission mode.
#
# Endpoints that the block's setup lists under unchecked_endpoints wait for a
# later step. They are reported, not failed, and a pattern that matches no
# unconstrained endpoint is a fault, so that the list is emptied when the step
# lands.
proc check_constraints {} {
    global output block
    set text [capture_output {
        check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
    }]
    set paths [capture_output {
        report_checks -unconstrained -path_group unconstrained -format end \
            -group_path_count 1000000 -endpoint_path_count 1
    }]
    set channel [open $output/reports/check_setup.txt w]
    puts $channel $text
    puts $channel $paths
    close $channel

    set faults 0
    set unconstrained [dict create]
    set listing 0
    foreach line [split $text "\n"] {
        if {[regexp {There (?:is|are) \d+ unconstrained endpoints?} $line]} {
            set listing 1
        } elseif {$listing && [regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
            dict set unconstrained $endpoint 1
        } elseif {[regexp {^\s*$} $line]} {
            set listing 0
        } elseif {[regexp -nocase {warning|error} $line]} {
            set listing 0
            flow_fault check_setup [string trim $line]
            incr faults
        }
    }

    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name $pin] 1
    }
    foreach line [split $paths "\n"] {
        if {[regexp {^(\S+) .*\mINF\M} $line -> endpoint] && ![dict exists $clock_pins $endpoint]} {
            dict set unconstrained $endpoint 1
        }
    }

    set waiting [dict create]
    foreach endpoint [dict keys $unconstrained] {
        foreach pattern $block(unchecked_endpoints) {
            if {[string match $pattern $endpoint]} {
                dict lappend waiting $pattern $endpoint
                dict unset unconstrained $endpoint
                break
            }
        }
    }
    foreach pattern $block(unchecked_endpoints) {
        if {[dict exists $waiting $pattern]} {
            puts "flow: [llength [dict get $waiting $pattern]] endpoints on $pattern wait for the scan chains"
        } else {
            flow_fault unchecked_endpoints "$pattern is listed, but every endpoint on it is constrained"
            incr faults
        }
    }
    if {[dict size $unconstrained]} {
        flow_fault unconstrained_endpoints "[dict size $unconstrained] endpoints have no timing check, first [lindex [dict keys $unconstrained] 0]"
        incr faults
    }

    set endpoints [sta::endpoint_count]
    if {$endpoints == 0} {
        flow_fault unconstrained_endpoints "the design has no timing endpoint"
        incr faults
    }
    if {$faults} {
        error "flow: $faults constraint faults, see $output/reports/check_setup.txt"
    }
    puts "flow: every one of $endpoints endpoints is constrained"
}

# ============================================================================
# Macros
# ============================================================================

# Every macro lies inside the core, on its master's placement grid, in an
# allowed orientation, and overlaps no other macro.
proc check_macros {} {
    global block
    set chip_block [ord::get_db_block]
    set core [$chip_block getCoreArea]
    set dbu [$chip_block getDefUnits]

    set macros {}
    foreach instance [$chip_block getInsts] {
        if {[[$instance getMaster] isBlock]} { lappend macros $instance }
    }
    if {[llength $macros] != $block(macro_count)} {
        flow_fault macro_count "found [llength $macros] macros, expected $block(macro_count)"
        error "flow: macro count"
    }

    set faults 0
    foreach instance $macros {
        set name [$instance getName]
        set box [$instance getBBox]
        set status [$instance getPlacementStatus]
        if {$status ni {FIRM LOCKED COVER}} {
            flow_fault macro_unplaced "$name is $status, not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            flow_fault macro_outside_core "$name at ([$box xMin] [$box yMin]) ([$box xMax] [$box yMax]) leaves the core"
            incr faults
        }
        lassign [dict get $block(macro_grid) [[$instance getMaster] getName]] grid_x grid_y
        if {[$box xMin] % round($grid_x * $dbu) || [$box yMin] % round($grid_y * $dbu)} {
            flow_fault macro_off_grid "$name at ([$box xMin] [$box yMin]) is off the $grid_x x $grid_y um grid"
            incr faults
        }
        set orientation [$instance getOrient]
        if {$orientation ni $block(macro_orientations)} {
            flow_fault macro_orientation "$name is $orientation, allowed $block(macro_orientations)"
            incr faults
        }
    }
    for {set first 0} {$first < [llength $macros]} {incr first} {
        set a [[lindex $macros $first] getBBox]
        for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
            set b [[lindex $macros $second] getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                flow_fault macro_overlap "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
                incr faults
            }
        }
    }
    if {$faults} {
        error "flow: $faults macro faults"
    }
    puts "flow: [llength $macros] macros are legal"
}

# ============================================================================
# Supplies
# ============================================================================

# Every supply pin of every instance is on VDD or VSS, and each net passes
# check_power_grid.
proc check_supplies {{floorplanning 0}} {
    global output
    global_connect
    set chip_block [ord::get_db_block]
    set faults 0
    foreach instance [$chip_block getInsts] {
        foreach iterm [$instance getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || $net eq ""} {
                flow_fault unconnected_supply "[$instance getName]/[[$iterm getMTerm] getName] is on no net"
                incr faults
            } elseif {[$net getName] ne $expected} {
                flow_fault unconnected_supply "[$instance getName]/[[$iterm getMTerm] getName] is on [$net getName]"
                incr faults
            }
        }
    }
    foreach net {VDD VSS} {
        set options [list -net $net -error_file $output/reports/power_grid_$net.rpt]
        if {$floorplanning} { lappend options -floorplanning }
        if {[catch {check_power_grid {*}$options} message]} {
            flow_fault unconnected_supply "check_power_grid on $net: $message"
            incr faults
        }
    }
    if {$faults} {
        error "flow: $faults supply faults"
    }
    puts "flow: every supply pin is connected and both grids are whole"
}

# ============================================================================
# Threshold flavours
# ============================================================================

# The SLVT share counts instances whose master is an SLVT cell over all
# standard cell instances, taps and fill left out.
proc slvt_share {} {
    global setup
    set cells 0
    set slvt 0
    foreach instance [[ord::get_db_block] getInsts] {
        set master [$instance getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr cells
        if {[string match $setup(slvt_pattern) $name]} { incr slvt }
    }
    set share [expr {$cells ? double($slvt) / $cells : 0.0}]
    if {$share > $setup(slvt_limit)} {
        flow_fault slvt_share "[format %.1f [expr {100 * $share}]]% of instances are SLVT"
        error "flow: SLVT share over [expr {100 * $setup(slvt_limit)}]%"
    }
    return [format %.1f [expr {100 * $share}]]
}
