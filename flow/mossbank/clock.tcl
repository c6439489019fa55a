# ============================================================================
# clock.tcl  Top clock trunk, own clock groups and ring clock tree
# ============================================================================

source flow/mossbank/clock_groups.tcl

set_routing_layers -clock $block(clock_layers)
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]

set chip_block [ord::get_db_block]
set dbu [$chip_block getDefUnits]
set core [$chip_block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
                   [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set clock_net [[$chip_block findBTerm clk] getNet]
set ring_net  [[$chip_block findBTerm ring_clk] getNet]

set trunk_buffer BUFx16f_ASAP7_75t_L
set feed_buffer  BUFx16f_ASAP7_75t_L
set root_buffer  BUFx8_ASAP7_75t_L
set feed_step    110.0

proc pin_point {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc drive {instance net} {
    [$instance findITerm Y] connect $net
}

proc load {instance net} {
    [$instance findITerm A] connect $net
}

# A branch from a feed point to the root of a clock group: a feed buffer on
# the feed net, repeaters at most feed_step apart, and the group root at
# the centre of its sinks. Its delay chain is put in later, at the root.
proc new_clock_branch {group feed_net feed_point root_point} {
    global feed_buffer root_buffer feed_step
    lassign $feed_point feed_x feed_y
    lassign $root_point root_x root_y
    set driver [new_clock_buffer clock_${group}_feed $feed_buffer $feed_x $feed_y]
    load $driver $feed_net
    set length [expr {abs($root_x - $feed_x) + abs($root_y - $feed_y)}]
    set hops [expr {max(1, int(ceil($length / $feed_step)))}]
    for {set hop 1} {$hop < $hops} {incr hop} {
        set x [expr {$feed_x + ($root_x - $feed_x) * $hop / $hops}]
        set y [expr {$feed_y + ($root_y - $feed_y) * $hop / $hops}]
        set net [new_clock_net clock_${group}_feed_net_$hop]
        drive $driver $net
        set driver [new_clock_buffer clock_${group}_repeater_$hop $feed_buffer $x $y]
        load $driver $net
    }
    set net [new_clock_net clock_${group}_feed_net_$hops]
    drive $driver $net
    set root [new_clock_buffer clock_${group}_root $root_buffer $root_x $root_y]
    load $root $net
    set group_net [new_clock_net clock_$group]
    drive $root $group_net
    return $group_net
}

# Centre of a list of instances, kept inside the core
proc centre_of {instances} {
    global core_box
    set xs {}
    set ys {}
    foreach instance $instances {
        lassign [instance_point $instance] x y
        lappend xs $x
        lappend ys $y
    }
    lassign $core_box x_low y_low x_high y_high
    set x [expr {min(max([mean_of $xs], $x_low + 2.0), $x_high - 4.0)}]
    set y [expr {min(max([mean_of $ys], $y_low + 1.0), $y_high - 2.0)}]
    return [list $x $y]
}

proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

# ============================================================================
# Sinks
# ============================================================================

# The quadrant clock pins go to the trunks, and the image buffer SRAMs hang
# on the register tree afterwards.
foreach instance [instances_of mossbank_quadrant] {
    regexp {u_quadrant(\d+)$} [$instance getName] -> index
    set quadrant($index) $instance
    foreach pin {clk ring_clk} {
        set iterm [$instance findITerm $pin]
        set point($pin,$index) [pin_point $iterm]
        $iterm disconnect
    }
}
set held [hold_macro_clocks fakeram7_256x256]

# Port registers of each core clock interface, found from their ports
proc port_registers {inputs outputs} {
    set found [dict create]
    if {[llength $inputs]} {
        foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
            if {[catch {$pin instance} instance] || $instance eq "NULL"} continue
            dict set found [get_full_name $instance] 1
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
            if {[catch {$pin instance} instance] || $instance eq "NULL"} continue
            dict set found [get_full_name $instance] 1
        }
    }
    return $found
}
set interface(own_axi) [port_registers \
    {axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid} \
    {axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready}]
set interface(own_switch) [port_registers {switch_valid switch_op* switch_context*} {}]

# The rest go to groups by region: the east slice south of the image
# buffer SRAMs, the channel between and beside them, and the spine under
# the western and eastern pair of quadrants, each fed from its half of the
# trunk. The AXI4 port registers are split the same way, since some stand
# in the channel beside the SRAMs' write pins. Each group's tree is then
# compact enough for the builder to balance.
set east_x   [expr {[[$quadrant(3) getBBox] xMax] / double($dbu)}]
set middle_x [expr {([lindex $point(clk,1) 0] + [lindex $point(clk,2) 0]) / 2.0}]
set sram_y   [tcl::mathfunc::min {*}[lmap instance [instances_of fakeram7_256x256] { lindex [instance_point $instance] 1 }]]
foreach group $clock_groups(clk) { set sinks($group) {} }
set gate_groups {}
set gates {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [[$iterm getInst] getName]
    }
}
set gates [lsort $gates]
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set instance [$iterm getInst]
    set name [timer_name [$instance getName]]
    lassign [instance_point $instance] x y
    if {[string match ICG* [[$instance getMaster] getName]]} {
        # A gate is a group of its own, put at the centre of its registers,
        # where the tree builder would move it, and fed from the trunk part
        # that the region groups there are fed from.
        set group own_gate_[lsearch -exact $gates [$instance getName]]
        set below {}
        foreach load [[[$instance findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} { lappend below [$load getInst] }
        }
        if {![llength $below]} { error "clock: gate [$instance getName] drives no register" }
        lassign [centre_of $below] x y
        $instance setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        lappend gate_groups $group
        set sinks($group) [list $iterm]
        set gate_point($group) [list $x $y]
        continue
    }
    if {[dict exists $interface(own_axi) $name]} {
        set group [expr {$y >= $sram_y ? "own_axi_north" : "own_axi"}]
    } elseif {[dict exists $interface(own_switch) $name]} {
        set group own_switch
    } elseif {$x >= $east_x} {
        set group [expr {$y >= $sram_y ? "own_channel" : "own_east"}]
    } elseif {$x < $middle_x} {
        set group own_west
    } else {
        set group own_middle
    }
    lappend sinks($group) $iterm
}

set ring_middle_x [expr {([lindex $point(ring_clk,1) 0] + [lindex $point(ring_clk,2) 0]) / 2.0}]
foreach group {ring_west ring_spine ring_east} { set sinks($group) {} }
foreach iterm [$ring_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [instance_point [$iterm getInst]] x y
    if {$x >= $east_x} {
        set group ring_east
    } elseif {$x >= $ring_middle_x} {
        set group ring_spine
    } else {
        set group ring_west
    }
    lappend sinks($group) $iterm
}
foreach group [concat $clock_groups(clk) $gate_groups $clock_groups(ring_clk)] {
    if {![llength $sinks($group)]} { error "clock: group $group has no sinks" }
    puts "clock: group $group has [llength $sinks($group)] sinks"
}

# ============================================================================
# Core clock trunk
# ============================================================================

# The trunk runs west along the spine from the clock pin to the point midway
# between the clock pins of quadrants 1 and 2, then splits into two halves,
# each of which drives the taps of its two quadrants. The wires from the
# split to each tap are equal, so the four taps see the same delay. The run
# has one repeater: OpenRCX takes no benefit from wider wires, and with more
# stages the buffers' own delay outweighs what they save on the wire. A tap
# buffer right below each quadrant pin gives the quadrant's tree a sharp
# edge, where the halves alone gave 100 ps of slew at the pins.
set trunk_depth 4.32
set tap_buffer  BUFx12_ASAP7_75t_L
set spine_y [expr {[lindex $point(clk,0) 1] - $trunk_depth}]
set tap_y   [expr {$spine_y + 2.16}]
set clock_pin [pin_point [$chip_block findBTerm clk]]
set source_x [expr {min([lindex $clock_pin 0], [lindex $core_box 2]) - 4.0}]
set source_y [expr {max([lindex $clock_pin 1], [lindex $core_box 1]) + 1.0}]

set trunk_root [new_clock_buffer clock_trunk_root $trunk_buffer $source_x $spine_y]
load $trunk_root $clock_net
set net [new_clock_net clock_trunk_run_1]
drive $trunk_root $net
set repeater [new_clock_buffer clock_trunk_repeater $trunk_buffer [expr {($source_x + $middle_x) / 2.0}] $spine_y]
load $repeater $net
set net [new_clock_net clock_trunk_run_2]
drive $repeater $net
set split [new_clock_buffer clock_trunk_split $trunk_buffer $middle_x $spine_y]
load $split $net
set split_net [new_clock_net clock_trunk_halves]
drive $split $split_net
foreach {half first second} {west 0 1 east 2 3} {
    set x [expr {([lindex $point(clk,$first) 0] + [lindex $point(clk,$second) 0]) / 2.0}]
    set half_buffer [new_clock_buffer clock_trunk_$half $trunk_buffer $x $spine_y]
    load $half_buffer $split_net
    set tap_net($half) [new_clock_net clock_tap_$half]
    drive $half_buffer $tap_net($half)
    set half_point($half) [list $x $spine_y]
    foreach index [list $first $second] {
        set tap [new_clock_buffer clock_tap_$index $tap_buffer [expr {[lindex $point(clk,$index) 0] - 1.0}] $tap_y]
        load $tap $tap_net($half)
        # Net and cell names must differ, or a Verilog reader of the netlist
        # refuses the cell.
        set net [new_clock_net clock_tap_net_$index]
        drive $tap $net
        [$quadrant($index) findITerm clk] connect $net
    }
}

# ============================================================================
# Own clock groups
# ============================================================================

# The east slice and the two port groups are fed from one buffer beside the
# trunk's repeater, and the spine groups at the trunk's halves, so every
# group shares part of the trunk with the quadrants. That part is timed
# once for both sides, and it saves delay buffers.
set repeater_point [instance_point $repeater]
set own_feed [new_clock_buffer clock_own_feed $feed_buffer {*}$repeater_point]
load $own_feed [[$repeater findITerm Y] getNet]
set own_feed_net [new_clock_net clock_own_feed_net]
drive $own_feed $own_feed_net

foreach {group feed_net feed_point} [list \
    own_east      $own_feed_net  $repeater_point \
    own_channel   $own_feed_net  $repeater_point \
    own_axi       $own_feed_net  $repeater_point \
    own_axi_north $own_feed_net  $repeater_point \
    own_switch    $own_feed_net  $repeater_point \
    own_west   $tap_net(west)    $half_point(west) \
    own_middle $tap_net(east)    $half_point(east)] {
    set instances [lmap iterm $sinks($group) { $iterm getInst }]
    set group_net [new_clock_branch $group $feed_net $feed_point [centre_of $instances]]
    move_sinks $sinks($group) $group_net
}

# Each gate group is fed where a region group at its registers' centre
# would be: the east slice from the own feed, the spine from its half of
# the trunk. Its root stands next to the gate.
foreach group $gate_groups {
    lassign $gate_point($group) x y
    if {$x >= $east_x} {
        set feed [list $own_feed_net $repeater_point]
    } elseif {$x < $middle_x} {
        set feed [list $tap_net(west) $half_point(west)]
    } else {
        set feed [list $tap_net(east) $half_point(east)]
    }
    set group_net [new_clock_branch $group {*}$feed [list [expr {$x - 1.0}] $y]]
    move_sinks $sinks($group) $group_net
}

# ============================================================================
# Ring clock
# ============================================================================

# The ring clock enters at the west edge and gets a trunk of the same shape,
# split midway between the ring clock pins of quadrants 1 and 2, so that the
# ring hops between quadrants see no skew. Its groups are fed at the halves.
set ring_y [expr {$spine_y - 2.16}]
set ring_pin [pin_point [$chip_block findBTerm ring_clk]]
set ring_x [expr {max([lindex $ring_pin 0], [lindex $core_box 0]) + 1.0}]

set ring_root [new_clock_buffer clock_ring_trunk_root $trunk_buffer $ring_x $ring_y]
load $ring_root $ring_net
set net [new_clock_net clock_ring_trunk_run]
drive $ring_root $net
set split [new_clock_buffer clock_ring_trunk_split $trunk_buffer $ring_middle_x $ring_y]
load $split $net
set split_net [new_clock_net clock_ring_trunk_halves]
drive $split $split_net
foreach {half first second} {west 0 1 east 2 3} {
    set x [expr {([lindex $point(ring_clk,$first) 0] + [lindex $point(ring_clk,$second) 0]) / 2.0}]
    set half_buffer [new_clock_buffer clock_ring_trunk_$half $trunk_buffer $x $ring_y]
    load $half_buffer $split_net
    set ring_tap_net($half) [new_clock_net clock_ring_tap_$half]
    drive $half_buffer $ring_tap_net($half)
    set ring_half_point($half) [list $x $ring_y]
    foreach index [list $first $second] {
        set x [expr {max([lindex $point(ring_clk,$index) 0] - 1.5, [lindex $core_box 0] + 0.5)}]
        set tap [new_clock_buffer clock_ring_tap_$index $tap_buffer $x $tap_y]
        load $tap $ring_tap_net($half)
        set net [new_clock_net clock_ring_tap_net_$index]
        drive $tap $net
        [$quadrant($index) findITerm ring_clk] connect $net
    }
}

# The ring node in the east slice is fed from the ring trunk's root, 420 um
# away, since fed from the split it arrived 57 ps after the quadrants' ring
# registers. The rest of the ring registers are fed from the halves.
foreach {group feed_net feed_point} [list \
    ring_west  $ring_tap_net(west)                 $ring_half_point(west) \
    ring_spine $ring_tap_net(east)                 $ring_half_point(east) \
    ring_east  [[$ring_root findITerm Y] getNet]   [list $ring_x $ring_y]] {
    set instances [lmap iterm $sinks($group) { $iterm getInst }]
    set group_net [new_clock_branch $group $feed_net $feed_point [centre_of $instances]]
    move_sinks $sinks($group) $group_net
}

# ============================================================================
# Placement of the scripted cells
# ============================================================================

# The trunks, branches and roots are legalized and then fixed. The tree
# builder otherwise moves the driver of each net that it is given to the
# centre of its sinks, which in R10 left a BUFx4 of the own tap driving
# 280 um of wire to a root moved there (187 ps once routed).
legalize_clock_cells

# ============================================================================
# Group trees
# ============================================================================

# The builder is given only the group roots' nets and the gated clocks, so
# that it never buffers the trunks again. It splits the names at spaces and
# keeps the database's escapes, so they are passed as one string, not as a
# Tcl list. Its dummy loads are left out, because it picks an inverter that
# has no LEF view here (CTS-0118).
set tree_nets [lmap group [concat $clock_groups(clk) $clock_groups(ring_clk)] { string cat clock_$group }]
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

split_long_leaves 40.0

# The image buffer SRAMs hang on the same level as their flops. Hung higher,
# as in the quadrant, they would stand outside the top's 45 ps share.
return_macro_clocks $held 0
set_propagated_clock [all_clocks]

# The builder clusters its upper buffers at the group roots, where the
# default search of the legalizer finds no room for them.
detailed_placement -max_displacement {200 100}

# ============================================================================
# Balance
# ============================================================================

# Within each group the register tree and the gate tree are brought
# together, then each group's mean to the registers of the quadrants behind
# the taps. The new buffers are stacked where they are put in, and the
# legalizer can move them several um in the crowded east slice, which once
# left a group 67 ps late, so each step is legalized and estimated again
# and then repeated on the legal positions.
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    foreach clock {clk ring_clk} {
        foreach group [clock_group_list $clock] {
            balance_group_branches $group
        }
    }
    legalize_clock_cells
}
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    foreach clock {clk ring_clk} {
        match_clock_groups $clock [clock_target $clock]
    }
    legalize_clock_cells
}

# ============================================================================
# Ring trunk delay
# ============================================================================

# The ring node's group in the east slice is fed from the ring trunk's root
# and still arrives after the quadrants' ring registers (R21: 42 ps at SS
# at this stage), and a delay chain can only slow a group down. The ring's
# top-level budgets count from the register nearest the mean of the top's
# own ring registers, most of which stand in that group, while the flat
# netlist counts from the quadrants' registers, so a late node hid an input
# hold miss from the top's repair (R21 flat, FF: -4.8 ps into
# ring_entry_valid_reg). Delay buffers between the ring trunk's root and its
# split bring the quadrants and the other ring groups later instead, and
# the ring groups are matched again. The ring clock's period leaves the
# added latency without cost.
proc add_ring_trunk_delay {} {
    global clock_delay_buffer
    set chip_block [ord::get_db_block]
    set split [clock_instance clock_ring_trunk_split]
    set index 1
    while {[$chip_block findInst clock_ring_trunk_delay_$index] ne "NULL"} { incr index }
    lassign [instance_point $split] x y
    set buffer [new_clock_buffer clock_ring_trunk_delay_$index $clock_delay_buffer [expr {$x - 0.5}] $y]
    set net [new_clock_net clock_ring_trunk_delay_net_$index]
    set input [$split findITerm A]
    set feed [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
}

set ring_trunk_delays 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set target [clock_target ring_clk]
    set late [expr {[group_mean ring_east [clock_arrivals ring_clk]] - $target}]
    set count [expr {int(round($late / 24e-12))}]
    puts [format "clock: ring_east %+.1f ps from the ring target %.1f ps, %d trunk delay buffers put in" \
        [expr {$late * 1e12}] [expr {$target * 1e12}] [expr {max($count, 0)}]]
    if {$count <= 0} break
    for {set index 0} {$index < $count} {incr index} { add_ring_trunk_delay }
    incr ring_trunk_delays $count
    legalize_clock_cells
    estimate_parasitics -placement
    match_clock_groups ring_clk [clock_target ring_clk]
    legalize_clock_cells
}
puts "clock: $ring_trunk_delays delay buffers in the ring trunk"

# ============================================================================
# Trunk rule
# ============================================================================

# Trunk, tap and feed nets get double spacing. Double width as well gave
# wires that the M4 and M5 width rules refuse (Rect_Only, M4.W.3), and
# OpenRCX gives an M6 wire of 0.16 um the same resistance as one of 0.032 um.
create_ndr -name clock_trunk -spacing {*2}
foreach net [$chip_block getNets] {
    if {[regexp {^clock_(trunk_|tap_|ring_trunk_|ring_tap_|.*_feed_net)} [$net getName]]} {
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
repair_design -slew_margin $setup(margin,slew) -cap_margin $setup(margin,capacitance)
detailed_placement -max_displacement {200 100}
