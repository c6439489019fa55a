# ============================================================================
# clock.tcl  Quadrant clock tree from the south-centre clock pin
# ============================================================================

set_routing_layers -clock $block(clock_layers)
set_wire_rc -clock -layer $block(clock_rc_layer)

set chip_block [ord::get_db_block]
set dbu [$chip_block getDefUnits]

# ============================================================================
# Regions
# ============================================================================

# The SRAMs span the bank band. Sinks above it are in the north band, below
# it in the link band, and inside it in the pair channel of their side.
set band_low  1e12
set band_high 0
foreach sram [instances_of fakeram_256x128] {
    set box [$sram getBBox]
    set band_low  [expr {min($band_low, [$box yMin] / double($dbu))}]
    set band_high [expr {max($band_high, [$box yMax] / double($dbu))}]
}
set clock_net [[$chip_block findBTerm clk] getNet]
set pin_box [[$chip_block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set core_low [expr {[[$chip_block getCoreArea] yMin] / double($dbu)}]

proc quadrant_region {x y} {
    global band_low band_high pin_x
    if {$y >= $band_high} { return north }
    if {$y <= $band_low} { return south }
    return [expr {$x < $pin_x ? "west" : "east"}]
}

# ============================================================================
# Sinks
# ============================================================================

set regions {north west east south}
foreach region $regions {
    set registers($region) {}
    set srams($region) {}
    set gates($region) {}
}
foreach iterm [clock_loads $clock_net] {
    set instance [$iterm getInst]
    set master [$instance getMaster]
    if {[string match ICG* [$master getName]]} {
        set gated [clock_loads [[$instance findITerm GCLK] getNet]]
        lassign [clock_centre [lmap load $gated { clock_point $load }]] x y
        lappend gates([quadrant_region $x $y]) $instance
    } elseif {[$master isBlock]} {
        lappend srams([quadrant_region {*}[clock_point $iterm]]) $iterm
    } else {
        lappend registers([quadrant_region {*}[clock_point $iterm]]) $iterm
    }
}

# ============================================================================
# Tree
# ============================================================================

# Every register sits four drivers below the clock pin: the root at the pin,
# a hub for each region, a branch, and a leaf of at most leaf_size clock
# pins. A clock gate takes a branch's place and drives its leaves through a
# buffer beside it, since its own output is too weak for a net of any length.
# Each SRAM clock pin has a leaf of its own, at the level of the registers.
set leaf_size     24
set branch_size   8
set leaf_cell     BUFx16f_ASAP7_75t_L
set branch_cell   BUFx24_ASAP7_75t_L
set hub_cell      BUFx24_ASAP7_75t_L

set parents [dict create]
proc adopt {parent children} {
    global parents
    foreach child $children { dict set parents $child $parent }
}
set leaves {}
set branches {}
set hubs {}

# Gated branches, each gate moved to the middle of its leaves
set index 0
foreach region $regions {
    set hub_loads($region) {}
    foreach gate $gates($region) {
        set gated_net [[$gate findITerm GCLK] getNet]
        set gate_leaves [clock_clusters clock_leaf_gate$index $leaf_cell [clock_loads $gated_net] $leaf_size]
        lassign [clock_centre [lmap leaf $gate_leaves { clock_point [$leaf findITerm A] }]] x y
        clock_place $gate $x $y
        set buffer [clock_buffer clock_gate_$index $branch_cell [expr {$x + 1.0}] $y [clock_inputs $gate_leaves]]
        [$buffer findITerm A] connect $gated_net
        adopt $buffer $gate_leaves
        adopt $gate [list $buffer]
        lappend leaves {*}$gate_leaves
        lappend branches $gate
        lappend hub_loads($region) $gate
        incr index
    }
}

# Register and SRAM leaves, and the branches above them
foreach region $regions {
    set region_leaves [clock_clusters clock_leaf_$region $leaf_cell $registers($region) $leaf_size]
    foreach pin $srams($region) {
        lassign [clock_point $pin] x y
        lappend region_leaves [clock_buffer clock_leaf_${region}_sram[llength $region_leaves] $leaf_cell $x $y [list $pin]]
    }
    if {![llength $region_leaves]} continue
    set region_branches [clock_clusters clock_branch_$region $branch_cell [clock_inputs $region_leaves] $branch_size]
    foreach branch $region_branches {
        adopt $branch [lmap iterm [clock_loads [[$branch findITerm Y] getNet]] { $iterm getInst }]
    }
    lappend leaves {*}$region_leaves
    lappend branches {*}$region_branches
    lappend hub_loads($region) {*}$region_branches
}

# Hubs at the middle of their loads. The north hub stands right above the
# clock pin at the edge of the bank band, so that its net from the root runs
# straight north on M5 over the seam between banks 1 and 2 and no longer
# than it must, since its delay grows with the square of its length.
foreach region $regions {
    if {![llength $hub_loads($region)]} continue
    set inputs [clock_inputs $hub_loads($region)]
    lassign [clock_centre [lmap iterm $inputs { clock_point $iterm }]] x y
    if {$region eq "north"} {
        set x $pin_x
        set y [expr {$band_high + 2.0}]
    }
    set hub($region) [clock_buffer clock_hub_$region $hub_cell $x $y $inputs]
    adopt $hub($region) $hub_loads($region)
    lappend hubs $hub($region)
}

# The root drives the spine to the north hub and a second buffer beside it,
# which drives the other hubs. On one net, the spine and the runs to the
# pair channels came out of the router in another shape than the estimate
# had, and the west channel arrived 20 ps early.
set root_y [expr {$core_low + 0.8}]
set south_root [clock_buffer clock_root_south $hub_cell [expr {$pin_x - 2.0}] $root_y \
    [clock_inputs [list $hub(west) $hub(east) $hub(south)]]]
set root [clock_buffer clock_root $setup(clock_root) $pin_x $root_y [clock_inputs [list $hub(north) $south_root]]]
[$root findITerm A] connect $clock_net
adopt $root $hubs

# ============================================================================
# Ring clock
# ============================================================================

# Most ring registers sit in the link band, far from the west pin, and the
# rest beside the logic they feed, in the west pair channel and the north
# band. The registers of each region get leaves of their own, so that no
# leaf net runs from the link band across the bank band. The root at the pin
# drives a hub at the middle of the leaves, held in the link band so that it
# never lands on a bank. Driven from the pin, the farthest leaf saw 98 ps of
# slew at TT.
set ring_net [[$chip_block findBTerm ring_clk] getNet]
lassign [clock_point [$chip_block findBTerm ring_clk]] ring_x ring_y
foreach region $regions { set ring_registers($region) {} }
foreach iterm [clock_loads $ring_net] {
    lappend ring_registers([quadrant_region {*}[clock_point $iterm]]) $iterm
}
set ring_leaves {}
foreach region $regions {
    if {![llength $ring_registers($region)]} continue
    lappend ring_leaves {*}[clock_clusters clock_ring_leaf_$region $leaf_cell $ring_registers($region) $leaf_size]
}
lassign [clock_centre [lmap leaf $ring_leaves { clock_point [$leaf findITerm A] }]] x y
set y [expr {min($y, $band_low - 2.0)}]
set ring_hub [clock_buffer clock_ring_hub $hub_cell $x $y [clock_inputs $ring_leaves]]
set ring_root [clock_buffer clock_ring_root $setup(clock_root) [expr {$ring_x + 1.5}] $ring_y [clock_inputs [list $ring_hub]]]
[$ring_root findITerm A] connect $ring_net
adopt $ring_hub $ring_leaves

# ============================================================================
# Legalization and trim
# ============================================================================

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# The leaves are trimmed to the latest of their siblings at the slow corner,
# then the branches and gates below each hub, then the hubs to the latest
# region by delay buffers alone, so that the slew into the branches stays
# as it was. The branches and gates of all regions are last trimmed as one
# group, which takes up what a hub's delay buffer left over. The ladders run
# from the cell that a level is built with to slower ones, and a BUFx4
# ahead of a driver adds 25 to 30 ps. Leaves are not trimmed across
# branches: a cell change moves the load of their parent, and with it every
# sibling, which a common target cannot follow.
set leaf_ladder  [list $leaf_cell BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L]
set upper_ladder [list $branch_cell BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L]
set across [dict create]
foreach branch $branches { dict set across $branch $root }
clock_trim clk $setup(slow) [list \
    $leaves   $leaf_ladder     $parents \
    $branches $upper_ladder    $parents \
    $hubs     [list $hub_cell] $parents \
    $branches $upper_ladder    $across] \
    BUFx4_ASAP7_75t_L 28 3
clock_trim ring_clk $setup(slow) [list $ring_leaves $leaf_ladder $parents] BUFx4_ASAP7_75t_L 28 3
detailed_placement
clock_mark_nets $clock_net
clock_mark_nets $ring_net

# ============================================================================
# Trunk rule
# ============================================================================

# The pin net and the root's net run from the south edge into the quadrant,
# so they get double spacing. Double width as well gave wires that the M4
# and M5 width rules refuse (Rect_Only, M4.W.3). Lower nets keep the default
# rule, since global routing gives up a rule net by net on a crowded layer.
create_ndr -name clock_trunk -spacing {*2}
foreach net [list $clock_net [[$root findITerm Y] getNet]] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

set_propagated_clock [all_clocks]
