# ============================================================================
# scan.tcl  Scan flop swap on the synthesized netlist
# ============================================================================

# Every DFFHQN flop becomes the SDFH flop of the same drive, with SE on the
# scan enable and SI on one tie-low net. The chains are stitched after
# placement, which replaces the tie on each SI. The synchronizer flops listed
# by synthesis stay as they are.
proc swap_scan_flops {} {
    global setup block output
    set channel [open $output/unscanned_flops.txt]
    set unscanned [dict create]
    foreach name [split [string trim [read $channel]] "\n"] {
        dict set unscanned $name 1
    }
    close $channel

    set db [ord::get_db]
    set chip_block [ord::get_db_block]

    set enable [$chip_block findNet $block(scan_enable)]
    if {$enable eq "NULL" || $enable eq ""} {
        error "scan: no net $block(scan_enable)"
    }

    lassign $setup(tie_low) tie_master tie_pin
    set tie [odb::dbInst_create $chip_block [$db findMaster $tie_master] scan_tie_low]
    set tie_net [odb::dbNet_create $chip_block scan_tie_low]
    [$tie findITerm $tie_pin] connect $tie_net

    set swapped 0
    set kept 0
    foreach instance [$chip_block getInsts] {
        set name [$instance getName]
        if {[dict exists $unscanned [string map {\\ {}} $name]]} {
            incr kept
            continue
        }
        set master_name [[$instance getMaster] getName]
        if {![dict exists $setup(scan_map) $master_name]} continue
        set twin [$db findMaster [dict get $setup(scan_map) $master_name]]
        set replacement [odb::dbInst_create $chip_block $twin "${name}_scan_swap"]
        foreach pin {D CLK QN} {
            set net [[$instance findITerm $pin] getNet]
            if {$net ne "NULL" && $net ne ""} {
                [$replacement findITerm $pin] connect $net
            }
        }
        [$replacement findITerm SE] connect $enable
        [$replacement findITerm SI] connect $tie_net
        odb::dbInst_destroy $instance
        $replacement rename $name
        incr swapped
    }
    if {$swapped == 0} {
        error "scan: no flop was swapped"
    }
    if {$kept != [dict size $unscanned]} {
        error "scan: [dict size $unscanned] flops are listed off the chains, but $kept were found"
    }

    # The tie net is replaced when the chains are stitched, so it is left
    # out of buffering and repair until then.
    set_dont_touch [get_nets scan_tie_low]
    puts "scan: $swapped flops swapped to scan flops, $kept kept off the chains"
    return [list scan_swapped $swapped scan_kept $kept]
}
