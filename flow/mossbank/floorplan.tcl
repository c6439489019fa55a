# ============================================================================
# floorplan.tcl  Top quadrant row, image buffers, pins and keep-outs
# ============================================================================

set chip_block [ord::get_db_block]
set dbu    [$chip_block getDefUnits]
set core   [$chip_block getCoreArea]
set die    [$chip_block getDieArea]
set left   [expr {[$core xMin] / double($dbu)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set right  [expr {[$core xMax] / double($dbu)}]
set top    [expr {[$core yMax] / double($dbu)}]
set die_top   [expr {[$die yMax] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]

# ============================================================================
# Quadrants
# ============================================================================

# Four copies in a row, all R0, under a strip of rows at the north core edge
# that holds the tile port buffers. A channel between neighbours holds the
# ring hop and the grid only.
set quadrants {}
foreach instance [instances_of mossbank_quadrant] {
    if {![regexp {u_quadrant(\d+)$} [$instance getName] -> index]} {
        error "floorplan: [$instance getName] names no quadrant"
    }
    lappend quadrants [list $index $instance]
}
set quadrants [lsort -integer -index 0 $quadrants]
if {[llength $quadrants] != 4} { error "floorplan: expected 4 quadrants, found [llength $quadrants]" }

set master [[lindex $quadrants 0 1] getMaster]
set quadrant_width  [expr {[$master getWidth] / double($dbu)}]
set quadrant_height [expr {[$master getHeight] / double($dbu)}]
# The quadrant outline is a whole number of 0.432 um steps wide and of 2.16 um
# steps high, so every copy keeps its rows and tracks on the top's grids.
set quadrant_pitch [expr {$quadrant_width + $block(quadrant_channel)}]
# The rows in the quadrant halo are cut, which left the strip four rows, too
# few for a port buffer and two hold cells under every tile pin. The
# quadrants stand lower by the halo, rounded down to their grid, so that
# port_strip of rows stays clear of it (twelve rows in all).
lassign [dict get $block(macro_grid) mossbank_quadrant] grid_x grid_y
set quadrant_y [snap [expr {$top - $block(port_strip) - $block(macro_halo) - $quadrant_height}] $grid_y]
foreach entry $quadrants {
    lassign $entry index instance
    set x($index) [expr {$left + $index * $quadrant_pitch}]
    place_fixed $instance $x($index) $quadrant_y R0
}
set slice_left [expr {$left + 4 * $quadrant_pitch}]

# Channel mouths toward the spine
for {set index 0} {$index < 4} {incr index} {
    set x1 [expr {$x($index) + $quadrant_width}]
    set x2 [expr {$x1 + $block(quadrant_channel)}]
    soft_blockage $x1 $quadrant_y $x2 [expr {$quadrant_y + 10.0}]
}

# ============================================================================
# Image buffers
# ============================================================================

# The two SRAMs face each other across the record decoder in the east slice,
# flush with the north core edge: buffer 0 MY with its pins east, buffer 1 R0
# with its pins west and flush with the east core edge.
set buffers {}
foreach instance [instances_of fakeram7_256x256] {
    if {![regexp {u_sram_(\d+)} [$instance getName] -> index]} {
        error "floorplan: [$instance getName] names no image buffer"
    }
    lappend buffers [list $index $instance]
}
set buffers [lsort -integer -index 0 $buffers]
set master [[lindex $buffers 0 1] getMaster]
lassign [dict get $block(macro_grid) [$master getName]] grid_x grid_y
set buffer_width  [expr {[$master getWidth] / double($dbu)}]
set buffer_height [expr {[$master getHeight] / double($dbu)}]
set buffer_y [snap [expr {$top - $buffer_height}] $grid_y]
place_fixed [lindex $buffers 0 1] [snap [expr {$slice_left + $block(quadrant_channel)}] $grid_x up] $buffer_y MY
place_fixed [lindex $buffers 1 1] [snap [expr {$right - $buffer_width}] $grid_x] $buffer_y R0

# ============================================================================
# Pins
# ============================================================================

# Tile pins stand right above the quadrant pins that drive them.
set branches [expr {[llength [port_names {tile_write*}]] / 4}]
set select_bits [expr {[llength [port_names {tile_select*}]] / (4 * $branches)}]
foreach entry $quadrants {
    lassign $entry index instance
    set origin [$instance getLocation]
    foreach mterm [[$instance getMaster] getMTerms] {
        set name [$mterm getName]
        if {![regexp {^(tile_data|tile_select|tile_write|tile_swap)\[(\d+)\]$} $name -> bus bit]} continue
        switch -- $bus {
            tile_data   { set width_per_quadrant [expr {120 * $branches}] }
            tile_select { set width_per_quadrant [expr {$select_bits * $branches}] }
            default     { set width_per_quadrant $branches }
        }
        set top_bit [expr {$index * $width_per_quadrant + $bit}]
        set box [$mterm getBBox]
        set pin_x [expr {([lindex $origin 0] + ([$box xMin] + [$box xMax]) / 2) / double($dbu)}]
        place_pin -pin_name "$bus\[$top_bit\]" -layer M5 -location [list $pin_x $die_top] \
            -pin_size {0.024 0.192} -force_to_die_boundary
    }
}

# South edge, east part: switch command and AXI4 under the east slice
set_io_pin_constraint -pin_names [port_names {switch_*}] \
    -region bottom:[expr {$slice_left - 40}]-[expr {$slice_left - 5}]
set_io_pin_constraint -pin_names [port_names {axi_*}] \
    -region bottom:[expr {$slice_left - 5}]-[expr {$right - 6}]

# Clock and reset at the southeast corner
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region right:[expr {$bottom}]-[expr {$bottom + 3}]

# West edge: ring, its clock and reset, and scan
set_io_pin_constraint -pin_names [port_names {ring_clk ring_rst_n ring_in_* ring_out_*}] \
    -region left:[expr {$bottom + 2}]-[expr {$bottom + 14}]
set_io_pin_constraint -pin_names [port_names {scan_en scan_in* scan_out*}] \
    -region left:[expr {$bottom + 15}]-[expr {$bottom + 26}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
