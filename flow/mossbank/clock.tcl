# ============================================================================
# clock.tcl  Top clock trunk, quadrant taps and own tree
# ============================================================================

set chip_block [ord::get_db_block]
set dbu [$chip_block getDefUnits]
set clock_net [[$chip_block findBTerm clk] getNet]

proc new_clock_buffer {name master x y} {
    global chip_block dbu
    set instance [odb::dbInst_create $chip_block [[ord::get_db] findMaster $master] $name]
    $instance setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $instance setPlacementStatus PLACED
    return $instance
}

proc new_clock_net {name} {
    global chip_block
    set net [odb::dbNet_create $chip_block $name]
    $net setSigType CLOCK
    return $net
}

# ============================================================================
# Sinks
# ============================================================================

# The quadrant clock pins go to the trunk, and the image buffer SRAMs hang on
# the register tree afterwards.
set quadrants {}
foreach instance [instances_of mossbank_quadrant] {
    regexp {u_quadrant(\d+)$} [$instance getName] -> index
    set pin [$instance findITerm clk]
    $pin disconnect
    lappend quadrants [list $index $instance $pin]
}
set quadrants [lsort -integer -index 0 $quadrants]
set held [hold_macro_clocks fakeram7_256x256]

# The top's own registers and clock gates move behind a root buffer of their
# own at the clock pin, ahead of which the delay of the own tap is put.
# Both roots stand in the core just inside the clock pin.
set clock_pin [[$chip_block findBTerm clk] getBBox]
set core [$chip_block getCoreArea]
set source_x [expr {min([$clock_pin xMin], [$core xMax]) / double($dbu) - 4.0}]
set source_y [expr {max(([$clock_pin yMin] + [$clock_pin yMax]) / 2, [$core yMin]) / double($dbu) + 1.0}]
set own_root [new_clock_buffer clock_own_root $setup(clock_root) $source_x $source_y]
set own_net [new_clock_net clock_own]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm disconnect
    $iterm connect $own_net
}
[$own_root findITerm Y] connect $own_net

# One input buffer at the pin feeds both roots, so that the port's driver
# sees one light load. Left to repair, the port net got buffers at the die
# edge, outside the rows, which the legalizer could not place.
set input_buffer [new_clock_buffer clock_input BUFx12_ASAP7_75t_L [expr {$source_x + 2.0}] $source_y]
set source_net [new_clock_net clock_source]
[$input_buffer findITerm A] connect $clock_net
[$input_buffer findITerm Y] connect $source_net
[$own_root findITerm A] connect $source_net

# ============================================================================
# Trunk
# ============================================================================

# The trunk runs west along the spine from the clock pin to the point
# midway between the clock pins of quadrants 1 and 2, then splits twice in
# equal halves, so that the four taps below the quadrant clock pins see the
# same wire and the same buffers. Its buffers stand trunk_depth below the
# quadrants' south edge and at most trunk_step apart.
set trunk_depth  4.32
set trunk_step   95.0
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer   BUFx12_ASAP7_75t_L

foreach entry $quadrants {
    lassign $entry index instance pin
    set box [$pin getBBox]
    set pin_x($index) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y($index) [expr {[$box yMin] / double($dbu)}]
}
set spine_y  [expr {$pin_y(0) - $trunk_depth}]
set middle_x [expr {($pin_x(1) + $pin_x(2)) / 2.0}]

# Repeaters from the pin to the middle
set hops [expr {int(ceil(($source_x - $middle_x) / $trunk_step))}]
set driver [new_clock_buffer clock_trunk_root $setup(clock_root) $source_x $spine_y]
[$driver findITerm A] connect $source_net
for {set hop 1} {$hop <= $hops} {incr hop} {
    set x [expr {$source_x - ($source_x - $middle_x) * $hop / $hops}]
    set net [new_clock_net clock_trunk_$hop]
    [$driver findITerm Y] connect $net
    set driver [new_clock_buffer clock_trunk_repeater_$hop $trunk_buffer $x $spine_y]
    [$driver findITerm A] connect $net
}

# Two halves, then one tap for each quadrant
set split_net [new_clock_net clock_trunk_split]
[$driver findITerm Y] connect $split_net
foreach {half first second} {west 0 1 east 2 3} {
    set x [expr {($pin_x($first) + $pin_x($second)) / 2.0}]
    set half_buffer [new_clock_buffer clock_trunk_$half $trunk_buffer $x $spine_y]
    [$half_buffer findITerm A] connect $split_net
    set half_net [new_clock_net clock_trunk_${half}_taps]
    [$half_buffer findITerm Y] connect $half_net
    foreach index [list $first $second] {
        set tap [new_clock_buffer clock_tap_$index $tap_buffer $pin_x($index) $spine_y]
        [$tap findITerm A] connect $half_net
        # Net and cell names must differ, or a Verilog reader of the netlist
        # refuses the cell.
        set tap_net [new_clock_net clock_tap_net_$index]
        [$tap findITerm Y] connect $tap_net
        [lindex $quadrants $index 2] connect $tap_net
    }
}

# ============================================================================
# Top's own tree
# ============================================================================

# The trunk is already in place, so the builder is given only the nets that
# it must buffer: the own root's net, every gated clock and the ring clock.
# It splits the names at spaces and keeps the database's escapes, so they
# are passed as one string, not as a Tcl list.
# The builder's dummy loads are left out, because it picks an inverter that
# has no LEF view here (CTS-0118).
set tree_nets [list clock_own ring_clk]
foreach instance [$chip_block getInsts] {
    if {[string match ICG* [[$instance getMaster] getName]]} {
        lappend tree_nets [[[$instance findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis \
    -clk_nets [join $tree_nets " "] \
    -root_buf $setup(clock_root) \
    -buf_list $setup(clock_buffers) \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 60 \
    -dont_use_dummy_load \
    -apply_ndr none

return_macro_clocks $held 2
set_propagated_clock [all_clocks]

# The builder clusters its upper buffers at the own root, in the crowded
# corner under the AXI4 pins, where the default search of the legalizer
# finds no room for them.
detailed_placement -max_displacement {200 100}

# Gated branches
balance_gated_branches BUFx4_ASAP7_75t_L 20

# Trunk nets get double spacing. Double width as well gave wires that the
# M4 and M5 width rules refuse (Rect_Only, M4.W.3).
create_ndr -name clock_trunk -spacing {*2}
foreach net [$chip_block getNets] {
    if {[regexp {^clock_(trunk|tap)_} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

# ============================================================================
# Long nets
# ============================================================================

# Repair puts the buffers of a long net on the straight line between its
# ends, which crosses the quadrant row, where the legalizer's default search
# finds no row. The nets are repaired here, with the constraints of the
# built tree as the stage reads them next, and legalized with a wide search.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement {200 100}
