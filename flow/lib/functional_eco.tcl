# ============================================================================
# functional_eco.tcl  Functional change on the released final database
# ============================================================================

source flow/lib/common.tcl

# One step a session, FLOW_ECO_STEP naming it, each from the database of the
# step before, so that a run can start again at the step that changed.
set step $::env(FLOW_ECO_STEP)
set inputs [dict create patch $::env(FLOW_ECO_START) place $output/eco_patch.odb repair $output/eco_place.odb \
    route $output/eco_repair.odb extract $output/eco_route.odb round $output/eco_route.odb]
if {![dict exists $inputs $step]} { error "eco: unknown step $step" }
read_db [dict get $inputs $step]
set chip_block [ord::get_db_block]
set dbu [$chip_block getDbUnitsPerMicron]

# The released database, read beside the working one, is the reference for
# every start cell and net.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FLOW_ECO_START)
set start_block [[$start_db getChip] getBlock]

# ============================================================================
# Procedures
# ============================================================================

# Database names escape the brackets of the netlist's names.
proc find_instance {name} {
    foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
        set instance [[ord::get_db_block] findInst $candidate]
        if {$instance ne "NULL"} { return $instance }
    }
    return ""
}

proc find_port {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set bterm [[ord::get_db_block] findBTerm $candidate]
        if {$bterm ne "NULL"} { return $bterm }
    }
    error "eco: no port $name"
}

proc is_physical {master_name} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    return $loads
}

proc net_drivers {net} {
    set drivers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers }
    }
    return $drivers
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nets that are new or whose pins differ from the released database
proc changed_nets {} {
    global start_block
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set start [$start_block findNet [$net getName]]
        if {$start eq "NULL" || [net_pins $start] ne [net_pins $net]} { lappend changed $net }
    }
    return $changed
}

# Only the cells named move in a legalization. Every other placed cell is
# locked, so that start cells, and new cells placed in an earlier step, stay.
# With the pair channels blocked, a cell that stands in one is first set
# just past the channel's nearer mouth, because the legalizer found no site
# for cells left inside (DPL-0036) and the channel's sides are macros.
proc legalize {movable {block_channels 0}} {
    set chip_block [ord::get_db_block]
    set blockages [expr {$block_channels ? [block_pair_channels] : {}}]
    set free [dict create]
    foreach name $movable { dict set free $name 1 }
    set locked {}
    foreach instance [$chip_block getInsts] {
        if {[$instance getPlacementStatus] eq "PLACED" && ![dict exists $free [$instance getName]]} {
            $instance setPlacementStatus LOCKED
            lappend locked $instance
        }
    }
    foreach name $movable {
        set instance [$chip_block findInst $name]
        set box [$instance getBBox]
        foreach blockage $blockages {
            set area [$blockage getBBox]
            if {[$box xMax] <= [$area xMin] || [$box xMin] >= [$area xMax] || [$box yMax] <= [$area yMin] || [$box yMin] >= [$area yMax]} continue
            set south [expr {[$area yMin] - ([$box yMax] - [$box yMin])}]
            set north [$area yMax]
            set y [expr {abs([$box yMin] - $south) < abs([$box yMin] - $north) ? $south : $north}]
            $instance setLocation [$box xMin] $y
        }
    }
    # A new cell keeps a site free on either side. A repair buffer set
    # against a start flop left its SE pin without an access point
    # (DRT-1231) however often the net was routed again.
    set padded [get_cells -quiet $movable]
    if {[llength $padded]} { set_placement_padding -instances $padded -left 1 -right 1 }
    detailed_placement -max_displacement {60 20}
    if {[llength $padded]} { set_placement_padding -instances $padded -left 0 -right 0 }
    foreach instance $locked { $instance setPlacementStatus PLACED }
    foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
    check_placement -verbose
}

# The channel between two macros whose pins face each other (MY on the west,
# R0 on the east) keeps its rows for the bank interface, so it is blocked
# while the copied cones and new flops are legalized. Repair buffers may go
# there, since the hold buffers of the SRAM inputs belong to that interface.
proc block_pair_channels {} {
    set chip_block [ord::get_db_block]
    set macros {}
    foreach instance [$chip_block getInsts] {
        if {[[$instance getMaster] isBlock]} { lappend macros [list [[$instance getBBox] xMin] $instance] }
    }
    set macros [lmap entry [lsort -integer -index 0 $macros] {lindex $entry 1}]
    set blockages {}
    foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} continue
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set y1 [expr {max([$west_box yMin], [$east_box yMin])}]
        set y2 [expr {min([$west_box yMax], [$east_box yMax])}]
        if {$y2 <= $y1 || [$east_box xMin] <= [$west_box xMax]} continue
        lappend blockages [odb::dbBlockage_create $chip_block [$west_box xMax] $y1 [$east_box xMin] $y2]
    }
    if {![llength $blockages]} { error "eco: no pair channel found between facing macros" }
    return $blockages
}

# Every start cell must stand where it stood, in the same orientation.
proc check_start_places {} {
    global start_block
    set moved {}
    foreach start [$start_block getInsts] {
        if {[is_physical [[$start getMaster] getName]]} continue
        set instance [[ord::get_db_block] findInst [$start getName]]
        if {$instance eq "NULL"} continue
        if {[$instance getLocation] ne [$start getLocation] || [$instance getOrient] ne [$start getOrient]} {
            lappend moved [$start getName]
        }
    }
    if {[llength $moved]} {
        error "eco: [llength $moved] start cells moved: [lrange $moved 0 19]"
    }
}

# Every net has one driver, and every signal input is connected. Inputs
# that were open in the released database, and the scan and clock pins of
# the new flops before they are stitched, are listed apart.
proc check_connections {allowed} {
    set faults {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set drivers [net_drivers $net]
        set loads [net_loads $net]
        if {$drivers != 1 && ($drivers > 1 || $loads > 0)} {
            lappend faults "net [$net getName] has $drivers drivers and $loads loads"
        }
    }
    foreach instance [[ord::get_db_block] getInsts] {
        foreach iterm [$instance getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} continue
            set pin [$instance getName]/[[$iterm getMTerm] getName]
            if {![dict exists $allowed $pin]} { lappend faults "input $pin is open" }
        }
    }
    foreach fault [lrange $faults 0 49] { puts "eco: $fault" }
    if {[llength $faults]} { error "eco: [llength $faults] connection faults" }
}

proc open_inputs {chip_block} {
    set open [dict create]
    foreach instance [$chip_block getInsts] {
        foreach iterm [$instance getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
                dict set open [$instance getName]/[[$iterm getMTerm] getName] 1
            }
        }
    }
    return $open
}

# The net behind an input port's buffer and the hold buffers ahead of it
proc buffered_port_net {name} {
    set net [[find_port $name] getNet]
    while {[llength [$net getITerms]] == 1} {
        set iterm [lindex [$net getITerms] 0]
        if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} break
        set net [[[$iterm getInst] findITerm Y] getNet]
    }
    return $net
}

proc is_signal {iterm} {
    return [expr {[$iterm getSigType] ni {POWER GROUND}}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Flops that an input port reaches, or that reach an output port, through
# logic alone. Clock, scan enable and scan ports are left out, and so are
# the scan and clock pins of the flops.
proc port_registers {} {
    global block
    set chip_block [ord::get_db_block]
    set skipped [concat $block(scan_clocks) [list $block(scan_enable)]]
    set found [dict create]
    set forward {}
    set backward {}
    foreach bterm [$chip_block getBTerms] {
        set name [string map {\\ {}} [$bterm getName]]
        if {$name in $skipped || [string match scan_* $name] || [$bterm getNet] eq "NULL"} continue
        if {[$bterm getIoType] eq "INPUT"} { lappend forward [$bterm getNet] } else { lappend backward [$bterm getNet] }
    }
    set seen [dict create]
    while {[llength $forward]} {
        set net [lindex $forward end]
        set forward [lrange $forward 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set instance [$iterm getInst]
            set master [$instance getMaster]
            if {[regexp {^(SDF|DFF)} [$master getName]]} {
                if {[[$iterm getMTerm] getName] ni {CLK SE SI}} { dict set found [$instance getName] 1 }
            } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
                foreach output [$instance getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend forward [$output getNet] }
                }
            }
        }
    }
    set seen [dict create]
    while {[llength $backward]} {
        set net [lindex $backward end]
        set backward [lrange $backward 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set instance [$driver getInst]
        set master [$instance getMaster]
        if {[regexp {^(SDF|DFF)} [$master getName]]} {
            dict set found [$instance getName] 1
        } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
            foreach input [$instance getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend backward [$input getNet] }
            }
        }
    }
    return $found
}

proc write_lines {path lines} {
    set channel [open $path w]
    foreach line $lines { puts $channel $line }
    close $channel
}

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    return $lines
}

# ============================================================================
# Functional patch
# ============================================================================

if {$step eq "patch"} {
    source $::env(FLOW_ECO_PATCH)
    set open_before [open_inputs $chip_block]
    set database [ord::get_db]
    set unscanned [dict create]
    foreach name [read_lines $output/unscanned_flops.txt] { dict set unscanned $name 1 }

    # A cone leaf is a register's output net, the net behind an input
    # port's buffer and its hold buffers (the port net itself feeds only
    # them), a macro pin's net, or a constant from a tie cell of its own.
    set tie_count 0
    proc leaf_net {reference load_name} {
        global chip_block setup tie_count
        lassign $reference kind name pin
        switch $kind {
            net {
                set net [$chip_block findNet $name]
                if {$net eq "NULL"} { set net [odb::dbNet_create $chip_block $name] }
                return $net
            }
            reg - macro {
                set instance [find_instance $name]
                if {$instance eq ""} { error "eco: no instance $name for a cone leaf" }
                set iterm [$instance findITerm $pin]
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $chip_block "eco_output_[$instance getId]_$pin"]
                    $iterm connect $net
                }
                return $net
            }
            port {
                return [buffered_port_net $name]
            }
            const {
                lassign [expr {$name ? $setup(tie_high) : $setup(tie_low)}] master tie_pin
                incr tie_count
                set tie [odb::dbInst_create $chip_block [[ord::get_db] findMaster $master] "eco_tie_$tie_count"]
                set net [odb::dbNet_create $chip_block "eco_tie_net_$tie_count"]
                [$tie findITerm $tie_pin] connect $net
                return $net
            }
        }
        error "eco: unknown cone leaf $reference for $load_name"
    }

    # New flops
    # A new register becomes the scan twin of its synthesized flop. SE, SI
    # and CLK are joined once it is placed.
    set new_flops {}
    foreach entry $eco_patch(added_flops) {
        lassign $entry name master clock outputs
        if {![dict exists $unscanned $name] && [dict exists $setup(scan_map) $master]} {
            set master [dict get $setup(scan_map) $master]
        }
        if {[find_instance $name] ne ""} { error "eco: new flop $name is already in the database" }
        set flop [odb::dbInst_create $chip_block [$database findMaster $master] [string map {[ \\[ ] \\]} $name]]
        lappend new_flops [list [$flop getName] $clock]
    }

    # Removed flops
    # Each one leaves its chain, its neighbours joined, and its cone is
    # swept below.
    set swept_nets {}
    foreach name $eco_patch(removed_flops) {
        set flop [find_instance $name]
        if {$flop eq ""} { error "eco: removed flop $name is not in the database" }
        set scan_in [[$flop findITerm SI] getNet]
        foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" || [string match BUF* [[[$iterm getInst] getMaster] getName]] && [llength [[[[$iterm getInst] findITerm Y] getNet] getBTerms]]} {
                $iterm disconnect
                $iterm connect $scan_in
            }
        }
        foreach iterm [$flop getITerms] {
            if {[$iterm getNet] ne "NULL" && [is_signal $iterm]} { lappend swept_nets [$iterm getNet] }
        }
        odb::dbInst_destroy $flop
    }

    # Copied gates
    foreach entry $eco_patch(gates) {
        lassign $entry name master source pins
        set gate [odb::dbInst_create $chip_block [$database findMaster $master] $name]
        if {$gate eq "NULL"} { error "eco: cannot create $name ($master)" }
        foreach {pin reference} $pins {
            [$gate findITerm $pin] connect [leaf_net $reference $name]
        }
    }

    # Endpoints
    # Each changed input leaves its old net, whose driving cone is swept if
    # nothing else reads it.
    set changed_registers {}
    foreach entry $eco_patch(endpoints) {
        lassign $entry kind name pin reference
        if {$kind eq "inst"} {
            set instance [find_instance $name]
            if {$instance eq ""} { error "eco: no endpoint $name" }
            set iterm [$instance findITerm $pin]
        } else {
            set port_net [[find_port $name] getNet]
            set iterm ""
            foreach candidate [$port_net getITerms] {
                if {[$candidate isOutputSignal]} { set iterm [[$candidate getInst] findITerm A] }
            }
            if {$iterm eq "" || $iterm eq "NULL"} { error "eco: output $name has no port buffer" }
        }
        set old [$iterm getNet]
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend swept_nets $old
        }
        $iterm connect [leaf_net $reference $name]
    }
    foreach entry $eco_patch(changed) {
        lassign $entry kind name pin
        lappend changed_registers $name
    }

    # Sweep
    # Cells left without a load are removed, back through their fan-in,
    # until every remaining cell drives something. Flops, clock gates,
    # macros, taps, port buffers and clock tree cells stay.
    set removed {}
    set work [lmap net $swept_nets {$net getName}]
    while {[llength $work]} {
        set net [$chip_block findNet [lindex $work end]]
        set work [lrange $work 0 end-1]
        if {$net eq "NULL"} continue
        if {[net_loads $net] > 0 || [llength [$net getBTerms]] || [$net getSigType] eq "CLOCK"} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} {
            if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
            continue
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^(SDF|DFF|ICG|TAPCELL)} $master] || [[$driver getMaster] isBlock]} continue
        set keep 0
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {![is_signal $iterm] || [$iterm getNet] eq "NULL"} continue
            set pin_net [$iterm getNet]
            if {[llength [$pin_net getBTerms]] || [$pin_net getSigType] eq "CLOCK"} { set keep 1 }
            if {[$iterm isOutputSignal] && [net_loads $pin_net] > 0} { set keep 1 }
            if {[$iterm isInputSignal]} { lappend inputs [$pin_net getName] }
        }
        if {$keep} continue
        lappend removed [list [$driver getName] $master]
        set outputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
        foreach output_net $outputs {
            if {![llength [$output_net getITerms]] && ![llength [$output_net getBTerms]]} { odb::dbNet_destroy $output_net }
        }
        lappend work {*}$inputs
    }
    foreach net [$chip_block getNets] {
        if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
    }

    # Checks
    # The new flops' SE, SI and CLK are joined after placement and checked
    # there.
    set allowed $open_before
    foreach entry $new_flops {
        lassign $entry name clock
        foreach pin {SE SI CLK} { dict set allowed $name/$pin 1 }
    }
    check_connections $allowed

    set lines {}
    foreach name [lsort $changed_registers] { lappend lines [list changed $name] }
    foreach name [lsort $eco_patch(structural)] { lappend lines [list structural $name] }
    foreach entry $new_flops { lappend lines [list new [string map {\\ {}} [lindex $entry 0]] [lindex $entry 1]] }
    foreach name $eco_patch(removed_flops) { lappend lines [list removed_flop $name] }
    foreach entry $removed { lappend lines [list swept [string map {\\ {}} [lindex $entry 0]] [lindex $entry 1]] }
    write_lines $output/reports/eco_patch.txt $lines
    puts "eco: [llength $new_flops] new flops, [llength $eco_patch(removed_flops)] removed, [llength $changed_registers] changed endpoints, [llength $eco_patch(gates)] gates copied, $tie_count tie cells, [llength $removed] cells swept"
    save_stage eco_patch
    exit
}

# ============================================================================
# Placement, scan and clock
# ============================================================================

if {$step eq "place"} {
    set new_flops {}
    foreach line [read_lines $output/reports/eco_patch.txt] {
        if {[lindex $line 0] eq "new"} { lappend new_flops [list [lindex $line 1] [lindex $line 2]] }
    }

    # Fill is taken out so that the new cells find free sites. Each filler
    # is recorded and put back where no cell has come, so that the final
    # fill keeps the released fillers' names and places.
    set fill_lines {}
    foreach instance [$chip_block getInsts] {
        if {[[$instance getMaster] getType] ne "CORE_SPACER"} continue
        lassign [$instance getLocation] x y
        lappend fill_lines [list [$instance getName] [[$instance getMaster] getName] $x $y [$instance getOrient]]
        odb::dbInst_destroy $instance
    }
    write_lines $output/reports/eco_fill.txt $fill_lines

    # Each new cell goes to the centre of the placed pins that it connects
    # to. Cells joined only to other new cells wait for them, pass by pass.
    set unplaced {}
    foreach instance [$chip_block getInsts] {
        if {[$instance getPlacementStatus] eq "NONE" || [$instance getPlacementStatus] eq "UNPLACED"} {
            lappend unplaced $instance
        }
    }
    set new_cells [llength $unplaced]
    set computed [dict create]
    for {set pass 0} {$pass < 20 && [llength $unplaced]} {incr pass} {
        set waiting {}
        set placed_now {}
        foreach instance $unplaced {
            set points {}
            foreach iterm [$instance getITerms] {
                if {![is_signal $iterm] || [$iterm getNet] eq "NULL"} continue
                if {[[$iterm getMTerm] getName] in {SI CLK SE}} continue
                set net [$iterm getNet]
                if {[$net getSigType] eq "CLOCK" || [$net getName] eq $block(scan_enable)} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $instance} continue
                    set status [[$other getInst] getPlacementStatus]
                    if {$status ne "NONE" && $status ne "UNPLACED"} { lappend points [pin_point $other] }
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
                }
            }
            if {![llength $points]} {
                lappend waiting $instance
                continue
            }
            set x 0
            set y 0
            foreach point $points {
                incr x [lindex $point 0]
                incr y [lindex $point 1]
            }
            lappend placed_now [list $instance [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
        }
        if {![llength $placed_now]} break
        foreach entry $placed_now {
            lassign $entry instance x y
            set master [$instance getMaster]
            $instance setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $instance setPlacementStatus PLACED
            dict set computed [$instance getName] [list [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}] $pass]
        }
        set unplaced $waiting
    }
    if {[llength $unplaced]} {
        error "eco: [llength $unplaced] new cells connect to no placed pin: [lmap instance [lrange $unplaced 0 9] {$instance getName}]"
    }
    legalize [dict keys $computed] 1
    check_start_places

    # Distance of each new cell from its computed place
    set lines [list [format "%-48s %-26s %5s %9s" cell master round "moved_um"]]
    set largest 0.0
    dict for {name entry} $computed {
        lassign $entry x y pass
        set instance [$chip_block findInst $name]
        lassign [$instance getLocation] final_x final_y
        set moved [expr {(abs($final_x - $x) + abs($final_y - $y)) / double($dbu)}]
        set largest [expr {max($largest, $moved)}]
        lappend lines [format "%-48s %-26s %5d %9.2f" [string map {\\ {}} $name] [[$instance getMaster] getName] $pass $moved]
    }
    write_lines $output/reports/eco_placement.txt $lines
    puts [format "eco: %d new cells placed, the farthest %.2f um from its computed place" $new_cells $largest]

    # Scan
    # Each new flop goes into the chain of its clock between the two
    # consecutive members, or the chain's port buffers, where it adds the
    # least wire. The released order is kept.
    # The next chain member from a net, through the hold buffers that the
    # flow may have put ahead of an SI pin: the first pin on the net along
    # the way and the SI pin (or the scan_out buffer's input) at its end
    proc scan_step {net out_pin} {
        set found {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI" || $iterm eq $out_pin} {
                lappend found [list $iterm $iterm]
            } elseif {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                set output_net [[[$iterm getInst] findITerm Y] getNet]
                if {$output_net eq "NULL"} continue
                set deeper [scan_step $output_net $out_pin]
                if {[llength $deeper]} { lappend found [list $iterm [lindex $deeper 1]] }
            }
        }
        if {[llength $found] > 1} { error "eco: the chain forks at [$net getName]" }
        return [lindex $found 0]
    }

    proc chain_links {chain} {
        set in_net [buffered_port_net "scan_in\[$chain\]"]
        set out_net [[find_port "scan_out\[$chain\]"] getNet]
        set out_pin ""
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set out_pin [[$iterm getInst] findITerm A]
            }
        }
        set links {}
        set net $in_net
        set from [pin_point [net_driver $net]]
        set members {}
        while {1} {
            set found [scan_step $net $out_pin]
            if {![llength $found]} { error "eco: chain $chain breaks at [$net getName]" }
            lassign $found first next
            lappend links [list $net $from $first $next]
            if {$next eq $out_pin} break
            lappend members [$next getInst]
            if {[llength $members] > 100000} { error "eco: chain $chain loops" }
            set net [[[$next getInst] findITerm QN] getNet]
            set from [pin_point [[$next getInst] findITerm QN]]
        }
        return [list $links $members]
    }

    set chain_of [dict create]
    foreach {chain clock} $block(scan_chains) { dict set chain_of $clock $chain }
    set scan_inserted 0
    foreach entry $new_flops {
        lassign $entry name clock
        set flop [find_instance $name]
        if {[$flop findITerm SI] eq "NULL"} continue
        lassign $clock kind clock_name
        if {$kind ne "port" || ![dict exists $chain_of $clock_name]} {
            error "eco: new flop $name on $clock has no chain"
        }
        set chain [dict get $chain_of $clock_name]
        set point [pin_point [$flop findITerm SI]]
        set best ""
        set best_cost 1e18
        foreach link [lindex [chain_links $chain] 0] {
            lassign $link net from to end
            set cost [expr {[distance $from $point] + [distance $point [pin_point $end]] - [distance $from [pin_point $end]]}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best $link
            }
        }
        lassign $best net from to end
        set qn [$flop findITerm QN]
        if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $chip_block "scan_chain_${chain}_[$flop getId]"] }
        # Only the next member's SI pin moves, onto the new flop's output,
        # and the new flop takes the net that fed that pin. A hold buffer on
        # the way may also feed the logic: run 5 moved the buffer's input
        # instead, and the equivalence check found two registers and two
        # SRAM address inputs fed from the new flops.
        set end_net [$end getNet]
        $end disconnect
        $end connect [$qn getNet]
        [$flop findITerm SI] connect $end_net
        incr scan_inserted
    }

    # Scan enable
    # Each new flop takes the scan enable net of the nearest start flop, a
    # branch of the buffer tree that placement built for scan_en. On the
    # port net itself, which is not repaired under its case analysis, 85 new
    # SE pins read 1,766 ps of slew once routed.
    set enable_pins {}
    foreach instance [$chip_block getInsts] {
        if {[$start_block findInst [$instance getName]] eq "NULL"} continue
        set pin [$instance findITerm SE]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL" || ![string match SDF* [[$instance getMaster] getName]]} continue
        lappend enable_pins [list [pin_point $pin] [$pin getNet]]
    }
    foreach entry $new_flops {
        set flop [find_instance [lindex $entry 0]]
        set pin [$flop findITerm SE]
        if {$pin eq "NULL"} continue
        set point [pin_point $pin]
        set best ""
        set best_distance 1e18
        foreach candidate $enable_pins {
            if {[distance [lindex $candidate 0] $point] < $best_distance} {
                set best_distance [distance [lindex $candidate 0] $point]
                set best [lindex $candidate 1]
            }
        }
        $pin connect $best
    }

    # Clock
    # A leaf net is driven by a buffer or inverter of the clock's tree and
    # reaches flop clock pins without a clock gate between. Each new flop
    # joins the leaf with the nearest flop clock pin among those that keep
    # the tree's fanout of 24 sinks and clock no port register, because the
    # top's tree was matched to the port registers' arrival.
    set leaf_limit 24
    set leaf_reach [expr {round(15.0 * $dbu)}]
    set port_flops [port_registers]
    set leaves [dict create]
    set all_leaves [dict create]
    foreach {chain clock} $block(scan_chains) {
        dict set leaves $clock {}
        set nets [list [[find_port $clock] getNet]]
        set seen [dict create]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            set sinks {}
            set port_sink 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {[regexp {^(BUF|INV)} $master]} {
                    lappend nets [[[$iterm getInst] findITerm Y] getNet]
                } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                    lappend sinks [pin_point $iterm]
                    if {[dict exists $port_flops [[$iterm getInst] getName]]} { set port_sink 1 }
                }
            }
            if {[llength $sinks] && ![llength [$net getBTerms]]} {
                dict lappend all_leaves $clock [list $net $sinks]
                if {!$port_sink} { dict lappend leaves $clock [list $net $sinks] }
            }
        }
    }
    set clock_lines [list [format "%-40s %-10s %6s %6s  %s" leaf clock before after "new sinks"]]
    set leaf_twins 0
    set twins {}
    set added_sinks [dict create]
    set clock_joined 0
    foreach entry $new_flops {
        lassign $entry name clock
        set flop [find_instance $name]
        set clock_name [lindex $clock 1]
        if {![dict exists $all_leaves $clock_name]} { error "eco: no leaf net found on $clock_name" }
        set point [pin_point [$flop findITerm CLK]]
        set best ""
        set best_distance 1e18
        foreach leaf [dict get $leaves $clock_name] {
            lassign $leaf net sinks
            set count [expr {[llength [$net getITerms]] - 1}]
            if {$count >= $leaf_limit} continue
            foreach sink $sinks {
                if {[distance $sink $point] < $best_distance && [distance $sink $point] <= $leaf_reach} {
                    set best_distance [distance $sink $point]
                    set best $net
                }
            }
        }
        # Where every leaf within 15 um is full or clocks a port register,
        # the nearest leaf's driver gets a twin at the flop, fed from the
        # same net, as a leaf of its own for the flops that follow. A leaf
        # farther away put 142 ps of clock wire ahead of a new flop and
        # missed hold by 84 ps once routed.
        if {$best eq ""} {
            set nearest ""
            set nearest_distance 1e18
            foreach leaf [dict get $all_leaves $clock_name] {
                lassign $leaf net sinks
                foreach sink $sinks {
                    if {[distance $sink $point] < $nearest_distance} {
                        set nearest_distance [distance $sink $point]
                        set nearest $net
                    }
                }
            }
            set driver [[net_driver $nearest] getInst]
            incr leaf_twins
            set twin [odb::dbInst_create $chip_block [$driver getMaster] "eco_clock_leaf_$leaf_twins"]
            set best [odb::dbNet_create $chip_block "eco_clock_leaf_${leaf_twins}_net"]
            $best setSigType CLOCK
            [$twin findITerm A] connect [[$driver findITerm A] getNet]
            [$twin findITerm Y] connect $best
            $twin setLocation [lindex $point 0] [lindex $point 1]
            $twin setPlacementStatus PLACED
            lappend twins [$twin getName]
            dict lappend leaves $clock_name [list $best [list $point]]
            set best_distance 0
            puts "eco: no leaf has room for $name, [$twin getName] copies [$driver getName]"
        }
        if {![dict exists $added_sinks [$best getName]]} {
            dict set added_sinks [$best getName] [list $clock_name [expr {[llength [$best getITerms]] - 1}] {}]
        }
        [$flop findITerm CLK] connect $best
        set record [dict get $added_sinks [$best getName]]
        lset record 2 [concat [lindex $record 2] [list $name]]
        dict set added_sinks [$best getName] $record
        incr clock_joined
        puts [format "eco: %s joins %s, %.1f um from its nearest sink" $name [$best getName] [expr {$best_distance / double($dbu)}]]
    }
    dict for {net_name record} $added_sinks {
        lassign $record clock_name before names
        set after [expr {[llength [[$chip_block findNet $net_name] getITerms]] - 1}]
        lappend clock_lines [format "%-40s %-10s %6d %6d  %s" [string map {\\ {}} $net_name] $clock_name $before $after [join $names]]
    }
    write_lines $output/reports/eco_clock.txt $clock_lines
    if {[llength $twins]} {
        legalize $twins
        check_start_places
    }

    check_connections [open_inputs $start_block]
    puts "eco: $scan_inserted flops stitched, $clock_joined clock pins joined"

    # Chain report, in the format of the flow's stitching
    set lines [list [format "%-6s %-9s %7s  %-9s %s  %s" chain clock length output "first flop (after scan_in)" "last flop (drives scan_out)"]]
    foreach {chain clock} $block(scan_chains) {
        set members [lindex [chain_links $chain] 1]
        set length [llength $members]
        lappend lines [format "%-6s %-9s %7d  %-9s %s  %s" $chain $clock $length \
            [expr {$length % 2 ? "inverted" : "true"}] \
            [string map {\\ {}} [[lindex $members 0] getName]] [string map {\\ {}} [[lindex $members end] getName]]]
        puts "eco: chain $chain on $clock holds $length flops"
    }
    write_lines $output/reports/scan_chains.txt $lines
    save_stage eco_place
    exit
}

# ============================================================================
# Timing views
# ============================================================================

read_timing_views [list $setup(slow) $setup(fast)]
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
set_wire_estimates

# The repairs may change only the new and changed nets and the cells on
# them. Start cells that touch no changed net, and the unchanged nets, are
# set dont_touch while they run, and released before the database is
# written. A start cell that stays free may be resized (a dont_touch load
# stops repair_design with RSZ-3006 when it buffers the net).
proc hold_start_design {changed} {
    global start_block
    set held {}
    set open [dict create]
    set free [dict create]
    foreach net $changed {
        dict set open [$net getName] 1
        foreach iterm [$net getITerms] { dict set free [[$iterm getInst] getName] 1 }
    }
    foreach instance [[ord::get_db_block] getInsts] {
        if {[dict exists $free [$instance getName]]} continue
        if {[$start_block findInst [$instance getName]] ne "NULL"} {
            $instance setDoNotTouch 1
            lappend held $instance
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $open [$net getName]]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    return $held
}

# Start cells keep their sizes. A start cell on a changed net stays free
# during the repairs (above), and any size that the repairs give it is
# taken back here.
proc restore_start_sizes {} {
    global start_block
    set restored 0
    foreach instance [[ord::get_db_block] getInsts] {
        set start [$start_block findInst [$instance getName]]
        if {$start eq "NULL"} continue
        set master [[$start getMaster] getName]
        if {$master eq [[$instance getMaster] getName]} continue
        $instance swapMaster [[ord::get_db] findMaster $master]
        incr restored
    }
    puts "eco: $restored start cells resized by the repairs and taken back to their sizes"
    return $restored
}

proc release_start_design {held} {
    foreach object $held { $object setDoNotTouch 0 }
}

proc repair_changed {setup_margin} {
    global setup start_block
    set before [dict create]
    foreach instance [[ord::get_db_block] getInsts] { dict set before [$instance getName] [[$instance getMaster] getName] }
    set held [hold_start_design [changed_nets]]
    set_dont_use $setup(dont_use)
    repair_design -slew_margin $setup(margin,slew) -cap_margin $setup(margin,capacitance)
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    unset_dont_use $setup(hold_cells)
    repair_timing -hold -hold_margin $setup(margin,hold) -max_buffer_percent 20 \
        -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
    set_dont_use $setup(hold_cells)
    release_start_design $held
    restore_start_sizes
    # New cells that the repairs added or resized are legalized. Start
    # cells have their sizes back and stay locked.
    set movable {}
    foreach instance [[ord::get_db_block] getInsts] {
        set name [$instance getName]
        if {![dict exists $before $name] || ([dict get $before $name] ne [[$instance getMaster] getName] && [$start_block findInst $name] eq "NULL")} {
            lappend movable $name
        }
    }
    legalize $movable
    check_start_places
}

# The guides of every signal net but those named, by net name
proc save_guides {skip} {
    set chip_block [ord::get_db_block]
    set kept [dict create]
    foreach net [$chip_block getNets] {
        if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        }
        dict set kept [$net getName] $guides
    }
    return $kept
}

# Each net saved gets its saved guides back, and a net made since then
# loses the guides that a route gave it.
proc restore_guides {kept} {
    set chip_block [ord::get_db_block]
    foreach net [$chip_block getNets] {
        if {[$net isSpecial]} continue
        if {![dict exists $kept [$net getName]]} { $net clearGuides }
    }
    dict for {name guides} $kept {
        set net [$chip_block findNet $name]
        if {$net eq "NULL"} continue
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer x1 y1 x2 y2 congested
            odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
        }
    }
}

# The nets of the pins over the slew limit (database name to timing net),
# read from the timer's report and counted against the timer's own count,
# so that no line goes unread
proc slew_violator_nets {} {
    set nets [dict create]
    set late [dict create]
    set found 0
    foreach line [split [capture_output {report_check_types -max_slew -violators}] "\n"] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
        incr found
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} { error "eco: no pin found for $name" }
        set timing_net [$pin net]
        set key [[sta::sta_to_db_net $timing_net] getName]
        dict set nets $key $timing_net
        if {![dict exists $late $key]} { dict set late $key {} }
        if {[$pin is_load]} { dict lappend late $key $name }
    }
    set expected [sta::max_slew_violation_count]
    if {$found != $expected} {
        error "eco: read $found slew violations from the report, the timer counts $expected"
    }
    # Each entry: the timing net and its load pins over the limit
    set result [dict create]
    dict for {key timing_net} $nets { dict set result $key [list $timing_net [dict get $late $key]] }
    return $result
}

# A repeater on each net over the slew limit, halfway between its driver
# and the loads over the limit (every load when only the driver's pin is
# over it), as the flow's repair round puts them. Returns their count.
set eco_repeater_count 0
proc insert_slew_repeaters {violators prefix} {
    global block
    set chip_block [ord::get_db_block]
    set dbu [$chip_block getDbUnitsPerMicron]
    set inserted 0
    dict for {name entry} $violators {
        lassign $entry timing_net late_pins
        set net [$chip_block findNet $name]
        if {[$net getSigType] eq "CLOCK"} { error "eco: clock net $name is over the slew limit" }
        # On a shared net the centroid of all loads sat by the driver,
        # and the far scan input kept its 379 ps in run 5's first try.
        set late [dict create]
        foreach pin $late_pins { dict set late $pin 1 }
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
            set box [$iterm getBBox]
            set point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            set pin_name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set driver $point
            } elseif {![dict size $late] || [dict exists $late $pin_name]} {
                lappend loads $point
            }
        }
        if {$driver eq {} || $loads eq {}} { error "eco: net $name has no driver or no load" }
        set x 0.0
        set y 0.0
        foreach point $loads {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set x [expr {([lindex $driver 0] + $x / [llength $loads]) / 2.0 / $dbu}]
        set y [expr {([lindex $driver 1] + $y / [llength $loads]) / 2.0 / $dbu}]
        incr ::eco_repeater_count
        set options [list -buffer_cell $block(slew_repeater) -net $timing_net -location [list $x $y] \
            -buffer_name ${prefix}_$::eco_repeater_count -net_name ${prefix}_net_$::eco_repeater_count]
        if {[llength $late_pins]} { lappend options -load_pins [lmap pin $late_pins {sta::find_pin $pin}] }
        insert_buffer {*}$options
        incr inserted
    }
    return $inserted
}

# ============================================================================
# Repair on placement estimates
# ============================================================================

# The copied cones are unsized and the new loads of old nets unbuffered.
# They are repaired here on placement estimates before any of them is
# routed. Setup is repaired to 50 ps, not to the clock tree margin: the
# released paths already read 121 to 124 ps on these estimates, under that
# margin, and the repair would reach for their dont_touch nets (ODB-0372).
# Repaired to 0 ps, a new path read -4.4 ps once routed. The round on the
# extraction holds the new paths to its own margin. Pin swaps, cloning and
# buffer removal are left out for the same reason.
if {$step eq "repair"} {
    estimate_parasitics -placement
    report_timing_stage eco_placed
    set before [concat [timing_figures $setup(slow)] [hold_figures]]
    repair_changed 50
    estimate_parasitics -placement
    report_timing_stage eco_repaired
    set figures {}
    foreach {name value} $before { lappend figures placed_$name $value }
    lappend figures {*}[timing_figures $setup(slow)] {*}[hold_figures] slvt_share_pct [slvt_share]

    # Slew on global routes
    # Run 3 met every slew limit on placement estimates, and its extraction
    # then read 44 pins over the limit, up to 698 ps: nets of 90 um from the
    # capture registers to the ring node ran about 200 um round the banks.
    # So the changed nets are repaired once more on global-route parasitics,
    # as the flow repairs after its global route, and the new cells are
    # legalized with the start cells locked. The guides that these routes
    # writes are not kept: every net gets back the guides it had, since the
    # route step keeps the released guides of the unchanged nets.
    set guides [save_guides {}]
    foreach {layers adjustment} $block(route_adjustments) {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    global_route -congestion_iterations 50 -allow_congestion
    estimate_parasitics -global_routing
    # The global routes are held to the round's limit, block(eco_slew_margin)
    # under the cells' own: run 4's extraction read five pins up to 31 ps
    # over the limit that its global routes had left under it.
    set cell_slew_limit [sta::max_slew_check_limit]
    set_max_transition [expr {$cell_slew_limit * (1.0 - $block(eco_slew_margin) / 100.0)}] [current_design]
    set routed_misses [sta::max_slew_violation_count]
    puts "eco: $routed_misses slew pins over the limit on global routes"
    # Up to three passes, each on the nets over the limit alone, while the
    # count falls: repair_design first, then a repeater halfway between
    # driver and loads, as the flow's repair round does, since run 4's
    # repair_design left a 2-pin net between two of its own repeaters at
    # 594 ps (its buffering reads placement lengths, not the route's).
    set before_cells [dict create]
    foreach instance [$chip_block getInsts] { dict set before_cells [$instance getName] [[$instance getMaster] getName] }
    set misses $routed_misses
    set repeaters 0
    for {set pass 1} {$misses > 0 && $pass <= 3} {incr pass} {
        # Only the nets over the limit are free: repair_design on every
        # changed net stopped on a start flop's net whose global route it
        # could not rebuild (RSZ-0074), a net that met its limit.
        set violators [slew_violator_nets]
        set held [hold_start_design [lmap name [dict keys $violators] {$chip_block findNet $name}]]
        set_dont_use $setup(dont_use)
        if {$pass == 1} {
            repair_design -slew_margin $setup(margin,slew) -cap_margin $setup(margin,capacitance)
        } else {
            incr repeaters [insert_slew_repeaters $violators eco_repeater]
        }
        set movable {}
        foreach instance [$chip_block getInsts] {
            set name [$instance getName]
            if {![dict exists $before_cells $name] || ([dict get $before_cells $name] ne [[$instance getMaster] getName] && [$start_block findInst $name] eq "NULL")} {
                lappend movable $name
            }
        }
        release_start_design $held
        restore_start_sizes
        if {[llength $movable]} { legalize $movable }
        # The repair runs outside an incremental route, as the flow's route
        # stage runs it: inside one, repair_design stopped on a start flop's
        # net (RSZ-0074). The check after it reads a global route made
        # again over the whole design.
        global_route -congestion_iterations 50 -allow_congestion
        estimate_parasitics -global_routing
        set count [sta::max_slew_violation_count]
        puts "eco: pass $pass on global routes, [llength $movable] cells added or resized so far, $count slew pins over the limit"
        if {$count >= $misses} { set misses $count; break }
        set misses $count
    }
    set repaired_misses $misses
    puts "eco: $repeaters repeaters, $repaired_misses slew pins over the limit on global routes"
    report_timing_stage eco_global_route
    check_start_places
    restore_guides $guides
    lappend figures routed_slew_misses $routed_misses routed_cells [llength $movable] routed_repeaters $repeaters \
        repaired_slew_misses $repaired_misses {*}[timing_figures $setup(slow)] slvt_share_pct [slvt_share]
    record_figures eco_repair $figures
    save_stage eco_repair
    exit
}

# ============================================================================
# Routing
# ============================================================================

# The changed nets lose their wires and get new guides, and every other net
# keeps its wires and guides. The edits of the earlier sessions are not seen
# by an incremental global route, which tracks only the edits made between
# its start and end, so the router runs once over the design and the old
# guides of the unchanged nets are put back.
# The detailed route as the flow runs it. tee takes the options of a
# command given to it as its own, so the command goes in a procedure.
proc route_details {report} {
    detailed_route -output_drc $report -droute_end_iter 20 -verbose 1
}

proc route_changed {label changed} {
    global output block chip_block
    set names [dict create]
    foreach net $changed { dict set names [$net getName] 1 }
    foreach net $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    set kept_guides [save_guides $names]
    foreach {layers adjustment} $block(route_adjustments) {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    file delete -force $output/reports/congestion_$label.rpt
    global_route -congestion_iterations 50 -allow_congestion \
        -congestion_report_file $output/reports/congestion_$label.rpt
    dict for {name guides} $kept_guides {
        set net [$chip_block findNet $name]
        $net clearGuides
        foreach guide $guides {
            lassign $guide layer via_layer x1 y1 x2 y2 congested
            odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
        }
    }
    set rerouted [dict keys $names]

    # Detailed route
    # A pin without an access point (DRT-1231) stops the router, also on
    # nets that the patch did not touch. Those nets lose their wires and the
    # route is run again.
    # The router's message names the pin, so its output is kept in a file.
    set report $output/reports/${label}_drc.rpt
    set router_log $output/logs/${label}_detailed_route.log
    for {set attempt 1} {1} {incr attempt} {
        if {![catch {tee -file $router_log [list route_details $report]} message]} break
        if {$attempt > 3 || ![string match *DRT-1231* $message]} { error "eco: detailed route stopped: $message" }
        set channel [open $router_log]
        set text [read $channel]
        close $channel
        set stuck {}
        foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
            set split [string last / $pin]
            set instance [$chip_block findInst [string range $pin 0 [expr {$split - 1}]]]
            if {$instance eq "NULL"} { error "eco: DRT-1231 names $pin, which is not in the database" }
            set net [[$instance findITerm [string range $pin [expr {$split + 1}] end]] getNet]
            if {$net ne "NULL"} { lappend stuck [$net getName] }
        }
        if {![llength $stuck]} { error "eco: DRT-1231 names no pin in $router_log" }
        if {[info exists last_stuck] && [lsort $stuck] eq $last_stuck} {
            error "eco: DRT-1231 again on [join $stuck], whose pin access a routed-again wire does not restore"
        }
        set last_stuck [lsort $stuck]
        puts "eco: DRT-1231, [llength $stuck] nets routed again: [join $stuck]"
        foreach name $stuck {
            set net [$chip_block findNet $name]
            if {$net eq "NULL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            lappend rerouted $name
        }
    }
    set drc_count [route_drc_count $report]

    # Router markers left
    # Every pass takes the nets whose guides come within 1 um of a marker,
    # the cure of run record R30 for a marker on bank 2's SRAM pin edge,
    # where this stage's markers lie too. The marker nets alone, as the
    # flow's round takes them first, went from 2 to 4 and 6 markers in run
    # 1 and from 4 to 8 in run 4. A pass that leaves no fewer markers ends
    # the loop.
    set previous_count [expr {$drc_count + 1}]
    for {set pass 1} {$drc_count > 0 && $drc_count < $previous_count && $pass <= 3} {incr pass} {
        set previous_count $drc_count
        set marker_nets [route_drc_neighbours $report 1.0]
        if {$marker_nets eq {}} break
        puts "eco: $drc_count router markers, [llength $marker_nets] nets routed again"
        foreach name $marker_nets {
            set net [$chip_block findNet $name]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            lappend rerouted $name
        }
        file rename -force $report [file rootname $report]_before_$pass.rpt
        route_details $report
        set drc_count [route_drc_count $report]
    }
    set channel [open $output/reports/eco_rerouted.txt a]
    foreach name [lsort -unique $rerouted] { puts $channel $name }
    close $channel
    return [list [llength [lsort -unique $rerouted]] $drc_count]
}

if {$step eq "route"} {
    file delete -force $output/reports/eco_rerouted.txt
    lassign [route_changed eco_route [changed_nets]] rerouted drc_count
    puts "eco: $rerouted nets routed, $drc_count router markers"
    record_figures eco_route [list nets_routed $rerouted route_drc $drc_count]
    save_stage eco_route
    exit
}

# ============================================================================
# Extraction
# ============================================================================

# OpenRCX drops the router's patches from the database that it extracts, so
# the routed database is extracted in a session of its own and the round
# reads it again with this SPEF.
if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $setup(rcx_rules)
    write_spef $output/eco_route.spef
    puts "flow: wrote $output/eco_route.spef"
    exit
}

# ============================================================================
# Repair round on the extraction
# ============================================================================

# As in the flow's repair round, the constraints are read again once the
# parasitics are in, because the port budgets count from a register chosen
# on the parasitics loaded when they are read. The round repairs only where
# the extraction misses slew, hold, or setup within the round's margin, and
# routes again only the nets that it changes.
proc read_extraction {} {
    global setup output
    estimate_parasitics -placement
    foreach corner [list $setup(slow) $setup(fast)] { read_spef -corner $corner $output/eco_route.spef }
    read_constraints func
    set_propagated_clock [all_clocks]
    foreach corner [list $setup(slow) $setup(fast)] { read_spef -corner $corner $output/eco_route.spef }
}

if {$step eq "round"} {
    read_extraction
    set cell_slew_limit [sta::max_slew_check_limit]
    set misses [sta::max_slew_violation_count]
    set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
    report_timing_stage eco_extracted
    set figures {}
    foreach {name value} [concat [timing_figures $setup(slow)] [hold_figures]] { lappend figures extracted_$name $value }
    lappend figures extracted_slew_misses $misses
    puts "eco: extracted, $misses slew pins over the limit, setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps"

    # The round's route does not work yet, so the round is not run and
    # what the extraction misses stays open. In runs 3, 4 and 5 the
    # router, started in this session of its own on the routed database,
    # found no access point on a start flop's scan enable pin (DRT-1231),
    # which no other route had reported, and after routing that net again
    # started from 2,264, 379 and 1,357 markers on 93, 26 and 18 changed
    # nets, and did not come down (884 and 168 after 20 iterations). The
    # passes of the route step, in the router's own session, never did so.
    set round_routes 0
    set round_run 0
    if {!$round_routes && ($misses > 0 || $setup_slack < $block(eco_setup_margin) || $hold_slack < 0)} {
        puts "eco: the round is not run; $misses slew pins over the limit, setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps stay as extracted"
    }
    if {$round_routes && ($misses > 0 || $setup_slack < $block(eco_setup_margin) || $hold_slack < 0)} {
        set round_run 1
        set pins_before [dict create]
        foreach net [$chip_block getNets] { dict set pins_before [$net getName] [net_pins $net] }
        set cells_before [dict create]
        foreach instance [$chip_block getInsts] {
            dict set cells_before [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
        }
        set_max_transition [expr {$cell_slew_limit * (1.0 - $block(eco_slew_margin) / 100.0)}] [current_design]

        # The fill was taken out at placement and is still out here.
        # Where setup and hold meet the round's margins, the slew misses get
        # repeaters alone, with no resize: in runs 3 and 4 the round's
        # repair_design resized start cells, which were then taken back,
        # and the router stopped on a start flop's pin with no access point
        # (DRT-1231) and ended with 884 and over 160 markers.
        if {$setup_slack >= $block(eco_setup_margin) && $hold_slack >= 0} {
            set inserted [insert_slew_repeaters [slew_violator_nets] eco_round_repeater]
            set movable {}
            foreach instance [$chip_block getInsts] {
                if {![dict exists $cells_before [$instance getName]]} { lappend movable [$instance getName] }
            }
            legalize $movable
            check_start_places
            puts "eco: round, $inserted slew repeaters"
            lappend figures round_repeaters $inserted
        } else {
            repair_changed $block(eco_setup_margin)
        }
        set changed {}
        foreach net [$chip_block getNets] {
            if {[$net isSpecial]} continue
            set moved 0
            foreach iterm [$net getITerms] {
                set instance [$iterm getInst]
                set name [$instance getName]
                if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$instance getMaster] getName] [$instance getLocation]]} {
                    set moved 1
                    break
                }
            }
            if {$moved || ![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]} {
                lappend changed $net
            }
        }
        puts "eco: round changed [llength $changed] nets"
        if {[llength $changed]} {
            lassign [route_changed eco_round $changed] rerouted drc_count
            lappend figures round_nets_routed $rerouted round_route_drc $drc_count
        }
    }
    lappend figures eco_round_run $round_run

    # Fill
    # The released fillers go back wherever no cell has come. The final
    # stage fills the rest.
    set restored 0
    set occupied [dict create]
    set site_width [[[lindex [$chip_block getRows] 0] getSite] getWidth]
    foreach instance [$chip_block getInsts] {
        set box [$instance getBBox]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
            dict set occupied [list $x [$box yMin]] 1
        }
    }
    foreach entry [read_lines $output/reports/eco_fill.txt] {
        lassign $entry name master x y orient
        set cell [[ord::get_db] findMaster $master]
        set free 1
        for {set left $x} {$left < $x + [$cell getWidth]} {incr left $site_width} {
            if {[dict exists $occupied [list $left $y]]} { set free 0; break }
        }
        if {!$free} continue
        set filler [odb::dbInst_create $chip_block $cell $name]
        $filler setOrient $orient
        $filler setLocation $x $y
        $filler setPlacementStatus PLACED
        incr restored
    }
    puts "eco: $restored of [llength [read_lines $output/reports/eco_fill.txt]] released fillers put back"
    check_placement -verbose
    check_start_places
    check_connections [open_inputs $start_block]

    # Change report
    set added {}
    set resized {}
    set moved {}
    foreach instance [$chip_block getInsts] {
        set master [[$instance getMaster] getName]
        if {[is_physical $master]} continue
        set start [$start_block findInst [$instance getName]]
        set name [string map {\\ {}} [$instance getName]]
        if {$start eq "NULL"} {
            lappend added "$name $master"
            continue
        }
        if {[[$start getMaster] getName] ne $master} { lappend resized "$name [[$start getMaster] getName] $master" }
        if {[$start getLocation] ne [$instance getLocation] || [$start getOrient] ne [$instance getOrient]} {
            lappend moved $name
        }
    }
    set removed {}
    foreach start [$start_block getInsts] {
        set master [[$start getMaster] getName]
        if {[is_physical $master]} continue
        if {[$chip_block findInst [$start getName]] eq "NULL"} {
            lappend removed "[string map {\\ {}} [$start getName]] $master"
        }
    }
    set rerouted [lsort -unique [read_lines $output/reports/eco_rerouted.txt]]
    set patch_lines [read_lines $output/reports/eco_patch.txt]
    set changed_registers [lmap line $patch_lines {expr {[lindex $line 0] eq "changed" ? [lindex $line 1] : [continue]}}]
    set new_flops [lmap line $patch_lines {expr {[lindex $line 0] eq "new" ? "[lindex $line 1] [lindex $line 2 1]" : [continue]}}]
    set structural [lmap line $patch_lines {expr {[lindex $line 0] eq "structural" ? [lindex $line 1] : [continue]}}]

    set lines {}
    lappend lines [format "%-22s %6s" "cells added" [llength $added]]
    lappend lines [format "%-22s %6s" "cells removed" [llength $removed]]
    lappend lines [format "%-22s %6s" "cells resized" [llength $resized]]
    lappend lines [format "%-22s %6s" "cells moved" [llength $moved]]
    lappend lines [format "%-22s %6s" "nets rerouted" [llength $rerouted]]
    lappend lines [format "%-22s %6s" "new flops" [llength $new_flops]]
    lappend lines [format "%-22s %6s" "changed registers" [llength $changed_registers]]
    lappend lines [format "%-22s %6s" "other structure" [llength $structural]]
    foreach {title items} [list "new flops (clock)" $new_flops "changed registers" $changed_registers \
                               "registers of other structure, same function" $structural \
                               "cells added (master)" $added "cells removed (master)" $removed \
                               "cells resized (from, to)" $resized "cells moved" $moved "nets rerouted" $rerouted] {
        lappend lines "" "$title" {*}[lmap item [lsort $items] {string cat "    " [string map {\\ {}} $item]}]
    }
    write_lines $output/reports/eco_change.txt $lines
    lappend figures cells_added [llength $added] cells_removed [llength $removed] cells_resized [llength $resized] \
        cells_moved [llength $moved] nets_rerouted [llength $rerouted] new_flops [llength $new_flops] \
        slvt_share_pct [slvt_share]
    record_figures eco $figures
    save_stage eco
    exit
}
