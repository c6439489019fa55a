# ============================================================================
# floorplan.tcl  Quadrant bands, context banks, pins and keep-outs
# ============================================================================

set chip_block [ord::get_db_block]
set dbu   [$chip_block getDefUnits]
set core  [$chip_block getCoreArea]
set left   [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right  [expr {[$core xMax] / double($dbu)}]
set top    [expr {[$core yMax] / double($dbu)}]
set width  [expr {$right - $left}]

# ============================================================================
# Context banks
# ============================================================================

# Bank b serves tile row b and stands b-th from the west. The pairs face each
# other (MY then R0), so each pair channel holds the interface of two banks,
# and the pinless backs of banks 1 and 2 meet in the middle.
set banks {}
foreach instance [instances_of fakeram_256x128] {
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$instance getName] -> index]} {
        error "floorplan: [$instance getName] names no bank"
    }
    lappend banks [list $index $instance]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != 4} { error "floorplan: expected 4 banks, found [llength $banks]" }

set master [[lindex $banks 0 1] getMaster]
lassign [dict get $block(macro_grid) [$master getName]] grid_x grid_y
set bank_width  [expr {[$master getWidth] / double($dbu)}]
set bank_height [expr {[$master getHeight] / double($dbu)}]
set channel [expr {($width - 4 * $bank_width) / 2}]
set bank_y  [snap [expr {$bottom + $block(link_band)}] $grid_y up]

set bank_x(0) [snap $left $grid_x up]
set bank_x(1) [snap [expr {$bank_x(0) + $bank_width + $channel}] $grid_x]
set bank_x(2) [snap [expr {$bank_x(1) + $bank_width}] $grid_x up]
set bank_x(3) [snap [expr {$right - $bank_width}] $grid_x]
set orientation(0) MY
set orientation(1) R0
set orientation(2) MY
set orientation(3) R0

foreach entry $banks {
    lassign $entry index instance
    place_fixed $instance $bank_x($index) $bank_y $orientation($index)
}
set bank_top [expr {$bank_y + $bank_height}]

# ============================================================================
# Channel mouths
# ============================================================================

# The buses to the north band and from the link band enter the pair channels
# at their ends, so the first few rows there are kept light for routing.
set mouth 3.0
foreach pair {{0 1} {2 3}} {
    lassign $pair west east
    set x1 [expr {$bank_x($west) + $bank_width + $block(macro_halo)}]
    set x2 [expr {$bank_x($east) - $block(macro_halo)}]
    soft_blockage $x1 $bank_y $x2 [expr {$bank_y + $mouth}]
    soft_blockage $x1 [expr {$bank_top - $mouth}] $x2 $bank_top
}

# ============================================================================
# Pins
# ============================================================================

# North: each branch's tile group above its own quarter of the edge
set branches [llength [port_names {tile_write*}]]
set select_bits [expr {[llength [port_names {tile_select*}]] / $branches}]
for {set branch 0} {$branch < $branches} {incr branch} {
    set names {}
    for {set bit 0} {$bit < 120} {incr bit} {
        lappend names "tile_data\[[expr {120 * $branch + $bit}]\]"
    }
    for {set bit 0} {$bit < $select_bits} {incr bit} {
        lappend names "tile_select\[[expr {$select_bits * $branch + $bit}]\]"
    }
    lappend names "tile_write\[$branch\]" "tile_swap\[$branch\]"
    set x1 [expr {$left + $width * $branch / $branches + 1.0}]
    set x2 [expr {$left + $width * ($branch + 1) / $branches - 1.0}]
    set_io_pin_constraint -pin_names $names -region top:$x1-$x2
}

# South: link to the west, clock and reset at the centre, command and scan
# to the east
proc south_region {names from to} {
    global left width
    set x1 [format %.3f [expr {$left + $from * $width}]]
    set x2 [format %.3f [expr {$left + $to * $width}]]
    set_io_pin_constraint -pin_names [port_names $names] -region bottom:$x1-$x2
}
south_region {link_valid link_record* link_credit link_done} 0.02 0.44
south_region {clk rst_n}                                    0.49 0.51
south_region {command_*}                                    0.56 0.70
south_region {scan_en scan_in* scan_out*}                   0.74 0.86

# West and east: the ring runs through from west to east
set_io_pin_constraint -pin_names [port_names {ring_clk ring_rst_n ring_in_valid ring_in_data*}] \
    -region left:[expr {$bottom + 2}]-[expr {$bottom + 20}]
set_io_pin_constraint -pin_names [port_names {ring_out_valid ring_out_data*}] \
    -region right:[expr {$bottom + 2}]-[expr {$bottom + 20}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
