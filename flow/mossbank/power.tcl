# ============================================================================
# power.tcl  Top rails, straps up to the M9 mesh, macro grids
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ============================================================================
# Port strip and spine
# ============================================================================

# The rows of the port strip above the quadrants and of the spine below
# them are found next to each quadrant, with the rows inside its halo cut.
set chip_block [ord::get_db_block]
set dbu         [$chip_block getDefUnits]
set core        [$chip_block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set strip_bottom    $core_top
set spine_top       $core_bottom
set quadrant_bottom $core_top
set quadrant_top    $core_bottom
foreach instance [instances_of mossbank_quadrant] {
    set box [$instance getBBox]
    set quadrant_bottom [expr {min($quadrant_bottom, [$box yMin] / double($dbu))}]
    set quadrant_top    [expr {max($quadrant_top, [$box yMax] / double($dbu))}]
    foreach row [$chip_block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
        set row_height [expr {[$row_box dy] / double($dbu)}]
        if {[$row_box yMin] >= [$box yMax]} {
            set strip_bottom [expr {min($strip_bottom, [$row_box yMin] / double($dbu))}]
        }
        if {[$row_box yMax] <= [$box yMin]} {
            set spine_top [expr {max($spine_top, [$row_box yMax] / double($dbu))}]
        }
    }
}
if {$strip_bottom >= $core_top || $spine_top <= $core_bottom} {
    error "power: no rows found in the port strip or the spine"
}
puts "power: port strip rows from $strip_bottom, spine rows up to $spine_top"

# ============================================================================
# Standard cell grid and mesh
# ============================================================================

# The M6 pair is centred on the port strip's rows, and the top M8 pair is
# flush with the north core edge over them. The spine's rows span more than
# an M6 pitch and a pair, so they hold a pair at any offset.
set m5_pitch   5.4
set m6_width   0.288
set m6_spacing 0.096
set m6_pitch   5.4
set m6_offset  [format %.3f [expr {fmod(($strip_bottom + $core_top - $m6_width - $m6_spacing) / 2 \
    - $core_bottom, $m6_pitch)}]]
set m8_width   1.6
set m8_spacing 0.8
set m8_pitch   10.8
set m8_offset  [format %.3f [expr {fmod($core_top - 1.5 * $m8_width - $m8_spacing - $core_bottom, $m8_pitch)}]]

define_pdn_grid -name core -pins $block(pin_layer)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 5.4  -offset 1.000
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.8   -pitch 21.6 -offset 2.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays above M6 break the V6 and V8 spacing rules, so
# the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Quadrants
# ============================================================================

# Each quadrant brings its own grid up to M6 pins, which the M7 straps cross.
# Above and below it the core grid stops half a row short of the placement
# halo, because the M5 straps need that room for their vias onto the rail
# on the halo's edge.
set halo_bottom [expr {$quadrant_bottom - $spine_top - $row_height / 2}]
set halo_top    [expr {$strip_bottom - $quadrant_top - $row_height / 2}]
define_pdn_grid -name quadrant -macro -cells mossbank_quadrant \
    -halo [list $block(macro_halo) $halo_bottom $block(macro_halo) $halo_top]
add_pdn_connect -grid quadrant -layers {M6 M7} -cut_pitch 0.078

# ============================================================================
# Image buffer SRAMs
# ============================================================================

define_pdn_grid -name sram -macro -cells $block(macro_masters) -halo [lrepeat 4 $block(macro_halo)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ============================================================================
# Rail check
# ============================================================================

# Every rail must reach the M5 straps within one strap pitch of each of its
# points, so that no row hangs on a long M2 rail.
set reach [expr {round($m5_pitch * $dbu)}]
set short_rails {}
foreach net_name {VDD VSS} {
    set rails {}
    array unset via_x
    foreach wire [[$chip_block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                if {[[$via getBottomLayer] getName] eq "M2"} {
                    lappend via_x([expr {([$box yMin] + [$box yMax]) / 2}]) [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
    }
    foreach rail $rails {
        lassign $rail x1 x2 y
        set points [list [expr {$x1 - $reach}]]
        if {[info exists via_x($y)]} {
            foreach position [lsort -integer $via_x($y)] {
                if {$position >= $x1 && $position <= $x2} { lappend points $position }
            }
        }
        lappend points [expr {$x2 + $reach}]
        for {set index 1} {$index < [llength $points]} {incr index} {
            if {[lindex $points $index] - [lindex $points $index-1] > 2 * $reach} {
                lappend short_rails [format "%s rail at y %.3f from x %.3f to %.3f" $net_name \
                    [expr {$y / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}]]
                break
            }
        }
    }
}
if {[llength $short_rails]} {
    puts "FLOW-CHECK rail_without_straps: [llength $short_rails] rails, [lrange $short_rails 0 9]"
    error "power: [llength $short_rails] rails do not reach the M5 straps"
}
puts "power: every rail reaches the M5 straps within [expr {$reach / double($dbu)}] um"
