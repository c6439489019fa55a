# ============================================================================
# scan_chains.tcl  Scan chains stitched by location, one clock each
# ============================================================================

# Sourced by a stage that has the placed design loaded, the chains are
# stitched in place. Run alone, it reads FLOW_SCAN_INPUT and writes
# FLOW_SCAN_OUTPUT.
set scan_standalone [expr {[ord::get_db_block] eq "NULL" || [ord::get_db_block] eq ""}]
if {$scan_standalone} {
    source flow/lib/common.tcl
    read_db $::env(FLOW_SCAN_INPUT)
}

set chip_block [ord::get_db_block]
set dbu [$chip_block getDefUnits]

# ============================================================================
# Clock domains
# ============================================================================

# Each clock port of block(scan_clocks) is followed through buffers,
# inverters and clock gates to the flop clock pins.
set scan_domain [dict create]
foreach clock $block(scan_clocks) {
    set nets [list [[$chip_block findBTerm $clock] getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set instance [$iterm getInst]
            set master [[$instance getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[$instance findITerm Y] getNet]
            } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
                lappend nets [[$instance findITerm GCLK] getNet]
            } elseif {[regexp {^SDF} $master] && $pin eq "CLK"} {
                dict set scan_domain $instance $clock
            }
        }
    }
}

# ============================================================================
# Flops of each chain
# ============================================================================

# A synchronizer's first stage may go metastable, so it stays off the
# chains even if it is a scan flop, and keeps its SI tied low.
set members [dict create]
foreach clock $block(scan_clocks) { dict set members $clock {} }
foreach instance [$chip_block getInsts] {
    if {![string match SDFH* [[$instance getMaster] getName]]} continue
    if {[string match *first_stage* [$instance getName]]} continue
    if {![dict exists $scan_domain $instance]} {
        error "scan: [$instance getName] is on none of the scan clocks ($block(scan_clocks))"
    }
    dict lappend members [dict get $scan_domain $instance] $instance
}

# Chains stitched here, as pairs of port index and clock. Lower indices
# may pass through hardened blocks in the netlist.
set chains $block(scan_chains)

# Column order: columns of block(scan_column) from one side to the other,
# south to north and back in turn. Row order sent a chain east and west
# across a macro band in every row, on layers that the macros block, so the
# chain wires had to detour round the macros and crowded the channel mouths.
# The columns run towards scan_out, and the last one ends at its edge.
proc column_order {flops column end_x end_y} {
    set core [[ord::get_db_block] getCoreArea]
    set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set eastward [expr {$end_x >= $middle_x}]
    set placed {}
    set columns [dict create]
    foreach instance $flops {
        lassign [$instance getLocation] x y
        set index [expr {($x - [$core xMin]) / $column}]
        if {!$eastward} { set index [expr {-$index}] }
        dict set columns $index 1
        lappend placed [list $index $y $instance]
    }
    set indices [lsort -integer [dict keys $columns]]
    set last_north [expr {$end_y >= $middle_y}]
    set rank 0
    foreach index $indices {
        set from_end [expr {[llength $indices] - 1 - $rank}]
        set northward($index) [expr {($from_end % 2 == 0) == $last_north}]
        incr rank
    }
    set keyed {}
    foreach entry $placed {
        lassign $entry index y instance
        lappend keyed [list $index [expr {$northward($index) ? $y : -$y}] $instance]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap entry $keyed {lindex $entry 2}]
}

# ============================================================================
# Stitching
# ============================================================================

# A bus bit is found by its plain name, or escaped where the netlist
# wrote it as a port of its own.
proc find_port {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set bterm [[ord::get_db_block] findBTerm $candidate]
        if {$bterm ne "NULL" && $bterm ne ""} { return $bterm }
    }
    error "scan: no port $name"
}

proc port_net {name} {
    return [[find_port $name] getNet]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

set tie_net [$chip_block findNet scan_tie_low]
if {$tie_net ne "NULL" && $tie_net ne ""} { $tie_net setDoNotTouch 0 }

set report_lines {}
foreach {chain clock} $chains {
    set out_box [[find_port "scan_out\[$chain\]"] getBBox]
    set flops [column_order [dict get $members $clock] [expr {round($block(scan_column) * $dbu)}] \
        [expr {([$out_box xMin] + [$out_box xMax]) / 2}] [expr {([$out_box yMin] + [$out_box yMax]) / 2}]]
    if {![llength $flops]} { error "scan: no scan flop on $clock" }

    # A port buffer on scan_in, if the flow put one there, keeps its place
    # ahead of the chain. SI pins found there are from an earlier stitch.
    set in_net [port_net "scan_in\[$chain\]"]
    set port_buffer ""
    foreach iterm [$in_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master] && $port_buffer eq ""} {
            set port_buffer [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] ne "SI"} {
            error "scan: scan_in\[$chain\] already drives [[$iterm getInst] getName]"
        }
    }
    # Without one, a buffer like the flow's other port buffers is added at
    # the pin, for legalization to move into the rows.
    if {$port_buffer eq ""} {
        set port_buffer [odb::dbInst_create $chip_block [[ord::get_db] findMaster $setup(port_buffer)] "scan_in_buffer_$chain"]
        set pin [[find_port "scan_in\[$chain\]"] getBBox]
        set core [$chip_block getCoreArea]
        set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$port_buffer getMaster] getWidth])}]
        set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$port_buffer getMaster] getHeight])}]
        $port_buffer setLocation $x $y
        $port_buffer setPlacementStatus PLACED
        [$port_buffer findITerm A] connect $in_net
        [$port_buffer findITerm Y] connect [odb::dbNet_create $chip_block "scan_in_buffered_$chain"]
    }
    set in_net [[$port_buffer findITerm Y] getNet]

    set previous $in_net
    foreach instance $flops {
        set si [$instance findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$instance findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL" || $previous eq ""} {
            set previous [odb::dbNet_create $chip_block "scan_chain_${chain}_[$instance getId]"]
            $qn connect $previous
        }
    }

    # The last flop drives scan_out, through the port buffer where there is
    # one. What drove it before (the RTL's constant) is left without a load.
    set out_net [port_net "scan_out\[$chain\]"]
    set driver [net_driver $out_net]
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set old_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
    } else {
        set old_net $out_net
        if {$driver ne ""} { $driver disconnect }
        [find_port "scan_out\[$chain\]"] connect $previous
        if {$driver ne ""} {
            set old_net [odb::dbNet_create $chip_block "scan_unused_$chain"]
            $driver connect $old_net
        }
    }

    # Constant drivers left without a load are removed.
    if {$old_net ne "NULL" && $old_net ne ""} {
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {!$loads && ![llength [$old_net getBTerms]]} {
            foreach iterm [$old_net getITerms] {
                set cell [$iterm getInst]
                if {[regexp {^TIE} [[$cell getMaster] getName]]} { odb::dbInst_destroy $cell }
            }
            odb::dbNet_destroy $old_net
        }
    }

    set length [llength $flops]
    lappend report_lines [format "%-6s %-9s %7d  %-9s %s  %s" $chain $clock $length \
        [expr {$length % 2 ? "inverted" : "true"}] \
        [string map {\\ {}} [[lindex $flops 0] getName]] [string map {\\ {}} [[lindex $flops end] getName]]]
    puts "scan: chain $chain on $clock holds $length flops"
}

# The tie net now feeds only first stages, if any.
if {$tie_net ne "NULL" && $tie_net ne ""} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {!$loads} {
        foreach iterm [$tie_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $tie_net
    }
}

# ============================================================================
# Chain report
# ============================================================================

# Chains through the hardened instances of block(scan_through) are listed
# from each block's own report, numbered from 0 in instance order.
set through {}
set chain 0
foreach name $block(scan_through) {
    set instance [$chip_block findInst $name]
    if {$instance eq "NULL" || $instance eq ""} { error "scan: no instance $name" }
    set master [[$instance getMaster] getName]
    set hard_report [file dirname $output]/$master/reports/scan_chains.txt
    if {![file exists $hard_report]} { error "scan: $hard_report is missing" }
    set channel [open $hard_report]
    set hard_chains {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)} $line -> port clock length polarity]} {
            lappend hard_chains [list $port $clock $length $polarity]
        }
    }
    close $channel
    if {![llength $hard_chains]} { error "scan: $hard_report lists no chain" }
    foreach entry $hard_chains {
        lassign $entry port clock length polarity
        lappend through [format "%-6s %-9s %7d  %-9s %s  %s" $chain $clock $length $polarity \
            "$name/scan_in\[$port\]" "$name/scan_out\[$port\]"]
        incr chain
    }
}
set report_lines [concat $through $report_lines]

file mkdir $output/reports
set channel [open $output/reports/scan_chains.txt w]
puts $channel [format "%-6s %-9s %7s  %-9s %s  %s" chain clock length output "first flop (after scan_in)" "last flop (drives scan_out)"]
foreach line $report_lines { puts $channel $line }
close $channel
puts "scan: chains in $output/reports/scan_chains.txt"

if {$scan_standalone} {
    write_db $::env(FLOW_SCAN_OUTPUT)
    puts "scan: wrote $::env(FLOW_SCAN_OUTPUT)"
}
