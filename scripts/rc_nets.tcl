# ============================================================================
# rc_nets.tcl  Routed nets with their extracted R and C
# ============================================================================

# Sourced by layer_rc.tcl and fit_layer_rc.tcl inside their own sessions,
# with RC_LEVEL, RC_ODB, RC_SPEF, RC_SETUP and RC_REPORT set, so that the
# judge and the fit read the same nets in the same way.

proc plain {name} { string map {\\ {}} $name }

# ============================================================================
# Inputs
# ============================================================================

foreach name {RC_LEVEL RC_ODB RC_SPEF RC_SETUP RC_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set level $::env(RC_LEVEL)
foreach name {RC_ODB RC_SPEF RC_SETUP} {
    if {![file exists $::env($name)]} { error "no file $::env($name)" }
}

# ============================================================================
# Flow wire estimates
# ============================================================================

# The flow's own procedure sets the estimates, so the values compared are
# those that placement and routing use. The set-up file names its generated
# files by absolute path, and they are taken from the folder of the set-up
# file given instead, so that a copied set-up is read whole.
set ::env(FLOW_BLOCK)  $level
set ::env(FLOW_SETUP)  $::env(RC_SETUP)
set ::env(FLOW_OUTPUT) [file dirname $::env(RC_REPORT)]
source flow/lib/common.tcl
set setup_dir [file dirname $::env(RC_SETUP)]
set keys [list layer_rc lib,$setup(slow)]
if {[info exists setup(layer_rc,$block(signal_layers))]} { lappend keys layer_rc,$block(signal_layers) }
foreach key $keys {
    set setup($key) [file join $setup_dir [file tail $setup($key)]]
    if {![file exists $setup($key)]} { error "no file $setup($key)" }
}

read_db $::env(RC_ODB)

# The Liberty only sets the units that set_wire_rc takes its values in.
read_liberty $setup(lib,$setup(slow))

# Via resistance as the database held it for extraction
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "CUT"} { set cut_resistance([$layer getName]) [$layer getResistance] }
}

set_wire_estimates
set scene [lindex [sta::scenes] 0]
set routing_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || ![string match M* [$layer getName]]} continue
    set name [$layer getName]
    lappend routing_layers $name
    # ohm/m and F/m to ohm/um and fF/um
    set layer_r($name) [expr {[est::layer_resistance $layer $scene] * 1e-6}]
    set layer_c($name) [expr {[est::layer_capacitance $layer $scene] * 1e9}]
}
set signal_r [expr {[est::wire_signal_resistance $scene] * 1e-6}]
set signal_c [expr {[est::wire_signal_capacitance $scene] * 1e9}]
set clock_r  [expr {[est::wire_clk_resistance $scene] * 1e-6}]
set clock_c  [expr {[est::wire_clk_capacitance $scene] * 1e9}]

if {![regexp {^M(\d+)-M(\d+)$} $block(signal_layers) -> low high]} {
    error "signal layers $block(signal_layers) not understood"
}
set judged_layers {}
for {set index $low} {$index <= $high} {incr index} { lappend judged_layers M$index }

# ============================================================================
# Routed length per layer
# ============================================================================

set chip_block [ord::get_db_block]
set dbu [$chip_block getDefUnits]
set decoder [odb::dbWireDecoder]
set routed_nets {}
set patches 0
set start [clock milliseconds]
foreach net [$chip_block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [plain [$net getName]]
    set lengths [dict create]
    set via_resistance 0.0
    set last {}
    set virtual 0
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode {
            0 - 1 - 2 - 3 {
                # path, junction, short or virtual wire
                set layer [[$decoder getLayer] getName]
                set last {}
                set virtual [expr {$opcode == $odb::dbWireDecoder_VWIRE}]
            }
            4 - 5 {
                # point
                if {$opcode == $odb::dbWireDecoder_POINT} {
                    set point [$decoder getPoint]
                } else {
                    set point [lrange [$decoder getPoint_ext] 0 1]
                }
                if {[llength $last] && !$virtual} {
                    set step [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                    dict incr lengths $layer $step
                }
                set last $point
            }
            6 - 7 {
                # via
                if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                    set via [$decoder getTechVia]
                } else {
                    set via [$decoder getVia]
                }
                set via_name [$via getName]
                if {![info exists via_r($via_name)]} {
                    set cuts {}
                    foreach box [$via getBoxes] {
                        set box_layer [$box getTechLayer]
                        if {$box_layer ne "NULL" && [$box_layer getType] eq "CUT"} { lappend cuts [$box_layer getName] }
                    }
                    if {![llength $cuts]} { error "via $via_name has no cut" }
                    set via_r($via_name) [expr {$cut_resistance([lindex $cuts 0]) / [llength $cuts]}]
                }
                set via_resistance [expr {$via_resistance + $via_r($via_name)}]
                set layer [[$decoder getLayer] getName]
            }
            8 {
                # patch
                incr patches
            }
        }
    }
    set total 0
    dict for {layer step} $lengths { incr total $step }
    if {!$total} continue
    dict for {layer step} $lengths { dict set lengths $layer [expr {$step / double($dbu)}] }
    set wire_length($name) $lengths
    set wire_total($name) [expr {$total / double($dbu)}]
    set wire_type($name) $type
    set wire_net($name) $net
    set via_sum($name) $via_resistance
    lappend routed_nets $name
}
set decode_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
if {![llength $routed_nets]} { error "no routed net in $::env(RC_ODB)" }

# ============================================================================
# Extracted parasitics
# ============================================================================

set start [clock milliseconds]
set channel [open $::env(RC_SPEF)]
set section header
set net ""
set design ""
set c_scale ""
set r_scale ""
while {[gets $channel line] >= 0} {
    switch -glob -- $line {
        {\*DESIGN *} {
            if {[lindex $line 1] ne $level} { error "$::env(RC_SPEF) is of [lindex $line 1], not $level" }
            set design [lindex $line 1]
        }
        {\*C_UNIT *} {
            lassign $line - value unit
            set c_scale [dict get {PF 1000.0 FF 1.0} [string toupper $unit]]
            set c_scale [expr {$c_scale * $value}]
        }
        {\*R_UNIT *} {
            lassign $line - value unit
            set r_scale [dict get {OHM 1.0 KOHM 1000.0} [string toupper $unit]]
            set r_scale [expr {$r_scale * $value}]
        }
        {\*NAME_MAP*} { set section map }
        {\*PORTS*} - {\*POWER_NETS*} - {\*GROUND_NETS*} { set section other }
        {\*D_NET *} {
            lassign $line - key capacitance
            set net [plain [expr {[info exists name_map($key)] ? $name_map($key) : $key}]]
            set spef_capacitance($net) [expr {$capacitance * $c_scale}]
            set spef_resistance($net) 0.0
            set section net
        }
        {\*RES*} { set section res }
        {\*CAP*} - {\*CONN*} { set section net }
        {\*END*} { set section other }
        {\*R_NET*} { error "reduced net in $::env(RC_SPEF) is not understood" }
        default {
            if {$section eq "res"} {
                if {[llength $line] == 4} {
                    set spef_resistance($net) [expr {$spef_resistance($net) + [lindex $line 3] * $r_scale}]
                } elseif {[string trim $line] ne ""} {
                    error "resistor line not understood: $line"
                }
            } elseif {$section eq "map" && [llength $line] == 2} {
                set name_map([lindex $line 0]) [lindex $line 1]
            }
        }
    }
}
close $channel
set spef_seconds [expr {([clock milliseconds] - $start) / 1000.0}]
if {$design eq "" || $c_scale eq "" || $r_scale eq ""} { error "$::env(RC_SPEF) gives no DESIGN, C_UNIT or R_UNIT" }
if {![array size spef_capacitance]} { error "$::env(RC_SPEF) holds no net" }

# ============================================================================
# Net selection
# ============================================================================

set minimum_length 10.0
set minimum_share  0.90
set missing {}
set unusable 0
set short 0
foreach layer $routing_layers {
    set by_layer($layer) {}
    set clock_by_layer($layer) {}
}
set clock_nets {}
set signal_nets {}
foreach name $routed_nets {
    if {![info exists spef_capacitance($name)]} {
        lappend missing $name
        continue
    }
    if {$wire_total($name) < $minimum_length} {
        incr short
        continue
    }
    set wire_resistance($name) [expr {$spef_resistance($name) - $via_sum($name)}]
    if {$wire_resistance($name) <= 0.0 || $spef_capacitance($name) <= 0.0} {
        incr unusable
        continue
    }
    if {$wire_type($name) eq "CLOCK"} {
        lappend clock_nets $name
        dict for {layer length} $wire_length($name) {
            if {$length >= $minimum_share * $wire_total($name)} { lappend clock_by_layer($layer) $name }
        }
        continue
    }
    lappend signal_nets $name
    dict for {layer length} $wire_length($name) {
        if {$length >= $minimum_share * $wire_total($name)} { lappend by_layer($layer) $name }
    }
}
