# ============================================================================
# targets.tcl  SLVT share, utilization, outline and quadrant channels
# ============================================================================

set failed 0

proc report {verdict item figure} {
    global failed
    if {$verdict eq "FAIL"} { set failed 1 }
    puts [format "%-4s  %-22s %s" $verdict $item $figure]
}

proc verdict {ok} { expr {$ok ? "PASS" : "FAIL"} }

proc open_block {path level} {
    if {![file exists $path]} { error "no database $path" }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set chip [$database getChip]
    if {$chip eq "NULL"} { error "$path holds no design" }
    set chip_block [$chip getBlock]
    if {[$chip_block getName] ne $level} {
        error "$path holds [$chip_block getName], not $level"
    }
    return $chip_block
}

# Taps, fill and decaps serve the rows and the grid, not the logic, so they
# are left out of both the SLVT share and the utilization.
proc physical_only {master} {
    expr {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] ||
          [string match CORE_WELLTAP* [$master getType]] ||
          [string match CORE_SPACER* [$master getType]] ||
          [string match ENDCAP* [$master getType]]}
}

# Areas in um2 of one block: {cells physical macros core}
proc block_areas {chip_block} {
    set dbu [$chip_block getDefUnits]
    set cells 0.0
    set physical 0.0
    set macros 0.0
    foreach instance [$chip_block getInsts] {
        set master [$instance getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[physical_only $master]} {
            set physical [expr {$physical + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$chip_block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    list $cells $physical $macros $core_area
}

if {[catch {

# ============================================================================
# Inputs
# ============================================================================

foreach name {TARGETS_LEVEL TARGETS_ODB} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set level $::env(TARGETS_LEVEL)
set chip_block [open_block $::env(TARGETS_ODB) $level]
set dbu [$chip_block getDefUnits]
puts "targets: $level from $::env(TARGETS_ODB)"

set cells {}
set hard_blocks {}
set srams {}
foreach instance [$chip_block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock]} {
        if {[$master getName] eq "mossbank_quadrant"} {
            lappend hard_blocks $instance
        } else {
            lappend srams $instance
        }
    } elseif {![physical_only $master]} {
        lappend cells $instance
    }
}
if {![llength $cells]} { error "no standard cell in $::env(TARGETS_ODB)" }

# ============================================================================
# SLVT share
# ============================================================================

set flavours [dict create L 0 SL 0 other 0]
foreach instance $cells {
    set name [[$instance getMaster] getName]
    if {[string match *_ASAP7_75t_SL $name]} {
        dict incr flavours SL
    } elseif {[string match *_ASAP7_75t_L $name]} {
        dict incr flavours L
    } else {
        dict incr flavours other
    }
}
set share [expr {100.0 * [dict get $flavours SL] / [llength $cells]}]
report [verdict [expr {$share <= 25.0}]] "slvt share" \
    [format "%.2f%% (%d SLVT, %d LVT, %d other of %d standard cells), limit 25%%" \
        $share [dict get $flavours SL] [dict get $flavours L] [dict get $flavours other] [llength $cells]]

# ============================================================================
# Outline
# ============================================================================

set core [$chip_block getCoreArea]
set die  [$chip_block getDieArea]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set die_width   [expr {[$die dx] / double($dbu)}]
set die_height  [expr {[$die dy] / double($dbu)}]
set aspect [expr {$core_width / $core_height}]

# The core is sized on a 2.16 um row step, which alone moves a 160 um high
# core up to 0.7% off the exact ratio, so 1% is accepted.
if {$level eq "mossbank"} {
    report [verdict [expr {abs($aspect / 3.0 - 1.0) <= 0.01}]] "core aspect" \
        [format "%.3f (%.3f x %.3f um), 3:1 within 1%%" $aspect $core_width $core_height]
} else {
    report INFO "core aspect" \
        [format "%.3f (%.3f x %.3f um), the 3:1 outline applies at the top" $aspect $core_width $core_height]
}
report INFO "die outline" [format "%.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]

# ============================================================================
# Utilization
# ============================================================================

lassign [block_areas $chip_block] cell_area physical_area macro_area core_area
report INFO "utilization" \
    [format "%.1f%% (cells %.1f, macros and quadrants %.1f, taps and fill %.1f left out, core %.1f um2)" \
        [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $physical_area $core_area]

# The specification's starting utilization is judged on the synthesized
# cells by the floorplan check. Here the placed cells of both levels and all
# SRAMs over the top's core show what scan flops and placement repair added.
if {$level eq "mossbank"} {
    foreach name {TARGETS_START_ODB TARGETS_QUADRANT_START_ODB} {
        if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    }
    set top_start [open_block $::env(TARGETS_START_ODB) mossbank]
    set quadrant_start [open_block $::env(TARGETS_QUADRANT_START_ODB) mossbank_quadrant]
    lassign [block_areas $top_start] top_cells - - top_core
    set top_srams 0.0
    set copies 0
    foreach instance [$top_start getInsts] {
        set master [$instance getMaster]
        if {![$master isBlock]} continue
        if {[$master getName] eq "mossbank_quadrant"} {
            incr copies
        } else {
            set top_srams [expr {$top_srams + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    if {$copies != 4} { error "$::env(TARGETS_START_ODB) holds $copies quadrants, not 4" }
    lassign [block_areas $quadrant_start] quadrant_cells - quadrant_srams -
    set total [expr {$top_cells + $top_srams + $copies * ($quadrant_cells + $quadrant_srams)}]
    set start [expr {100.0 * $total / $top_core}]
    report INFO "placed utilization" \
        [format "%.1f%% (%.1f um2 of cells and SRAMs at both levels over %.1f um2)" $start $total $top_core]
}

# ============================================================================
# Channels between quadrants
# ============================================================================

if {$level ne "mossbank"} {
    report SKIP "channels" "no quadrant instances at this level"
} else {
    if {[llength $hard_blocks] != 4} { error "[llength $hard_blocks] quadrants placed, not 4" }
    set row {}
    foreach instance $hard_blocks {
        if {![$instance isPlaced]} { error "[$instance getName] is not placed" }
        set box [$instance getBBox]
        lappend row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$instance getName]]
    }
    set row [lsort -integer -index 0 $row]

    # The nearest SRAM east of the last quadrant that shares its rows
    # closes the last channel.
    lassign [lindex $row end] - y1 x2 y2
    set east ""
    foreach instance $srams {
        set box [$instance getBBox]
        if {[$box xMin] < $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
        if {$east eq "" || [$box xMin] < [lindex $east 0]} {
            set east [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$instance getName]]
        }
    }
    if {$east eq ""} { error "no SRAM stands east of the quadrant row" }
    lappend row $east

    for {set index 0} {$index < 4} {incr index} {
        lassign [lindex $row $index] - west_y1 west_x2 west_y2 west_name
        lassign [lindex $row $index+1] east_x1 east_y1 - east_y2 east_name
        set overlap [expr {min($west_y2, $east_y2) - max($west_y1, $east_y1)}]
        if {$overlap <= 0} { error "$west_name and $east_name share no rows, so no channel is formed" }
        set gap [expr {($east_x1 - $west_x2) / double($dbu)}]
        report [verdict [expr {$gap >= 0.0 && $gap <= 12.0}]] "channel $index" \
            [format "%.3f um, %s to %s, limit 12 um" $gap [string map {\\ {}} $west_name] [string map {\\ {}} $east_name]]
    }

    lassign [lindex $row 0] x1 - - y2
    report INFO "west edge" [format "%.3f um from the core edge to %s" \
        [expr {($x1 - [$core xMin]) / double($dbu)}] [string map {\\ {}} [lindex $row 0 4]]]
    report INFO "north strip" [format "%.3f um from the quadrants to the core edge" \
        [expr {([$core yMax] - $y2) / double($dbu)}]]
}

} message]} {
    report FAIL "targets" $message
    exit 1
}

exit $failed
