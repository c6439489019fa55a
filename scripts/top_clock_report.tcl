# ============================================================================
# top_clock_report.tcl  Top clock figures on extracted parasitics
# ============================================================================

source flow/lib/common.tcl
source flow/mossbank/clock_groups.tcl

set database $::env(CLOCK_REPORT_DB)
set spef     $::env(CLOCK_REPORT_SPEF)
set folder   $::env(CLOCK_REPORT_OUTPUT)
set corner   $::env(CLOCK_REPORT_CORNER)
set slew_limit 60.0
file mkdir $folder

read_db $database

# ============================================================================
# Extraction
# ============================================================================

# One OpenRCX extraction serves every corner, since the kit has one rule
# set. The first session writes it with the netlist, for flat timing too,
# and the corner sessions read it.
if {$corner eq "netlist"} {
    write_verilog -remove_cells [list $setup(tap_cell)] [file rootname $spef].v
    exit 0
}
if {$corner eq "extract"} {
    write_verilog -remove_cells [list $setup(tap_cell)] [file rootname $spef].v
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $setup(rcx_rules)
    write_spef $spef
    exit 0
}
if {![file exists $spef]} { error "clock report: $spef is missing" }

read_timing_views [list $corner]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
# Nets that a later edit left without wires, and so without an entry in the
# SPEF, keep placement estimates.
set_wire_estimates
set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
estimate_parasitics -placement
read_spef $spef
# The arrival search runs only once a slack query has brought timing up.
sta::worst_slack_cmd max

set channel [open $folder/$corner.txt w]
proc line {args} {
    global channel
    set text [format {*}$args]
    puts $channel $text
    puts $text
}
proc ps {seconds} { return [format %.1f [expr {$seconds * 1e12}]] }

proc arrival_at {name clock} {
    global corner
    set pin [get_pins $name]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found $clock $corner]} { error "clock report: $name has no $clock arrival" }
    return [dict get $found $clock $corner]
}

proc slew_at {name} {
    set vertex [lindex [[get_pins $name] vertices] 0]
    return [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
}

proc stats {values} {
    return [list [llength $values] [mean_of $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Register clock pins of a clock at this corner, midway between early and
# late arrival, SRAMs and quadrants left out as sign-off leaves them out
proc arrivals_of {clock} {
    global corner
    set found [dict create]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {pin corners} [dict get $latencies $clock] {
        dict set found [get_full_name $pin] [dict get $corners $corner]
    }
    return $found
}

line "corner %s, %s with %s" $corner $database $spef

# ============================================================================
# Trunks and taps
# ============================================================================

foreach {clock pin} {clk clk ring_clk ring_clk} {
    set taps {}
    foreach quadrant [quadrant_instances] {
        set time [arrival_at $quadrant/$pin $clock]
        lappend taps $time
        line "%-9s tap %-24s %8s ps  slew %6s ps" $clock $quadrant/$pin [ps $time] [ps [slew_at $quadrant/$pin]]
    }
    lassign [stats $taps] count mean low high
    line "%-9s taps mean %s ps, spread %s ps" $clock [ps $mean] [ps [expr {$high - $low}]]
    set tap_mean($clock) $mean
}
foreach name {clock_trunk_root clock_trunk_repeater clock_trunk_split clock_trunk_west clock_trunk_east
              clock_ring_trunk_root clock_ring_trunk_split clock_ring_trunk_west clock_ring_trunk_east} {
    if {[[ord::get_db_block] findInst $name] eq "NULL"} continue
    set clock [expr {[string match *ring* $name] ? "ring_clk" : "clk"}]
    line "%-9s %-24s A %8s ps  Y %8s ps  Y slew %6s ps" $clock $name [ps [arrival_at $name/A $clock]] \
        [ps [arrival_at $name/Y $clock]] [ps [slew_at $name/Y]]
}

# ============================================================================
# Own registers and groups
# ============================================================================

set arrival(clk) [arrivals_of clk]
set arrival(ring_clk) [arrivals_of ring_clk]
foreach clock {clk ring_clk} {
    lassign [stats [dict values $arrival($clock)]] count mean low high
    set own_mean($clock) $mean
    line "%-9s own registers %d, mean %s ps, %s to %s ps, spread %s ps, mean %s ps after the taps" \
        $clock $count [ps $mean] [ps $low] [ps $high] [ps [expr {$high - $low}]] [ps [expr {$mean - $tap_mean($clock)}]]
    foreach group [clock_group_list $clock] {
        if {[[ord::get_db_block] findInst clock_${group}_root] eq "NULL"} continue
        set times {}
        foreach pin [group_sinks $group] {
            if {[dict exists $arrival($clock) $pin]} { lappend times [dict get $arrival($clock) $pin] }
        }
        lassign [stats $times] count mean low high
        line "%-9s group %-14s %5d registers, mean %8s ps, %8s to %8s ps, %2d delay buffers" \
            $clock $group $count [ps $mean] [ps $low] [ps $high] [chain_length $group]
    }
}

# The SRAM clock pins, which the flat check counts into the top's skew
set times [dict values $arrival(clk)]
foreach instance [instances_of fakeram7_256x256] {
    set name [timer_name [$instance getName]]/clk
    set time [arrival_at $name clk]
    lappend times $time
    line "clk       SRAM %-40s %8s ps" $name [ps $time]
}
lassign [stats $times] count mean low high
line "clk       own registers and SRAMs, spread %s ps" [ps [expr {$high - $low}]]

# The quadrants' registers stand their mean latency, timed as the quadrant's
# views are, behind the taps.
foreach clock {clk ring_clk} {
    set latency [quadrant_latency $clock $corner]
    set target [expr {$tap_mean($clock) + $latency}]
    line "%-9s quadrant registers at %s ps (taps plus %s ps), own mean %+.1f ps from them" \
        $clock [ps $target] [ps $latency] [expr {($own_mean($clock) - $target) * 1e12}]
}

# ============================================================================
# Port registers
# ============================================================================

# Registers of each interface, found from its ports, held to the sign-off
# window around the mean of their clock's registers
proc port_registers {inputs outputs} {
    set found [dict create]
    if {[llength $inputs]} {
        foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
            if {[catch {$pin instance} instance] || $instance eq "NULL"} continue
            set name [get_full_name $instance]
            if {$name ne ""} { dict set found $name 1 }
        }
    }
    if {[llength $outputs]} {
        foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
            if {[catch {$pin instance} instance] || $instance eq "NULL"} continue
            set name [get_full_name $instance]
            if {$name ne ""} { dict set found $name 1 }
        }
    }
    return [dict keys $found]
}

set interfaces {
    axi        clk      {axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid}
                        {axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready}
    switch     clk      {switch_valid switch_op* switch_context*} {}
    tile       clk      {} {tile_data* tile_select* tile_write* tile_swap*}
    core_scan  clk      {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}
                        {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}
    ring       ring_clk {ring_in_valid ring_in_data*} {ring_out_valid ring_out_data*}
    ring_scan  ring_clk {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}
                        {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}
}
foreach {interface clock inputs outputs} $interfaces {
    set times {}
    set quadrants 0
    foreach name [port_registers $inputs $outputs] {
        if {[string match u_quadrant* $name]} {
            incr quadrants
            continue
        }
        set pin [lindex [get_pins -quiet $name/CLK] 0]
        if {$pin eq "" || ![dict exists $arrival($clock) [get_full_name $pin]]} continue
        lappend times [dict get $arrival($clock) [get_full_name $pin]]
    }
    if {![llength $times]} {
        line "%-9s ports %-10s no top register, %d quadrant pins" $clock $interface $quadrants
        continue
    }
    lassign [stats $times] count mean low high
    set worst [expr {max(abs($low - $own_mean($clock)), abs($high - $own_mean($clock)))}]
    line "%-9s ports %-10s %4d registers, %s to %s ps, spread %s ps, worst %s ps from the mean, %d quadrant pins" \
        $clock $interface $count [ps $low] [ps $high] [ps [expr {$high - $low}]] [ps $worst] $quadrants
}

# ============================================================================
# Clock pin slews
# ============================================================================

# Every register clock pin and every pin of the tree, each clock apart
foreach clock {clk ring_clk} {
    set register_slews {}
    foreach name [dict keys $arrival($clock)] {
        lappend register_slews [list [expr {[slew_at $name] * 1e12}] $name]
    }
    set register_slews [lsort -real -decreasing -index 0 $register_slews]
    set over 0
    foreach entry $register_slews { if {[lindex $entry 0] > $slew_limit} { incr over } }
    lassign [lindex $register_slews 0] worst worst_pin
    line "%-9s register clock pins %d, worst slew %.1f ps at %s, %d over %.0f ps" \
        $clock [llength $register_slews] $worst $worst_pin $over $slew_limit
    set tree_slews {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} continue
        if {![sta::is_clock $pin]} continue
        set clocks [lmap item [get_property $pin clocks] { sta::get_name $item }]
        if {$clock ni $clocks} continue
        lappend tree_slews [list [expr {[slew_at [get_full_name $pin]] * 1e12}] [get_full_name $pin]]
    }
    set tree_slews [lsort -real -decreasing -index 0 $tree_slews]
    set over 0
    foreach entry $tree_slews { if {[lindex $entry 0] > $slew_limit} { incr over } }
    lassign [lindex $tree_slews 0] worst worst_pin
    line "%-9s tree pins %d, worst slew %.1f ps at %s, %d over %.0f ps" \
        $clock [llength $tree_slews] $worst $worst_pin $over $slew_limit
}

# ============================================================================
# Slack
# ============================================================================

line "slack     setup %s ps, hold %s ps" [ps [sta::worst_slack_cmd max]] [ps [sta::worst_slack_cmd min]]
close $channel
