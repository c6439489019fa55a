# ============================================================================
# clock_match.tcl  Own clock groups matched on extracted routed nets
# ============================================================================

# In the repair stage, with the routed database read, its extraction read
# over placement estimates and the constraints of the built tree:
#
#     source flow/mossbank/clock_match.tcl
#     set changed [match_clock_on_extraction]
#
# The result holds the instances and nets that changed, for routing again.
# Run alone (FLOW_CLOCK_MATCH=1 openroad ... flow/mossbank/clock_match.tcl),
# the script matches route.odb, extracts it again without the changed nets'
# old wires and writes route_matched.odb with its report.

source flow/mossbank/clock_groups.tcl

proc instance_places {} {
    set places [dict create]
    foreach instance [[ord::get_db_block] getInsts] {
        dict set places [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation]]
    }
    return $places
}

# Brings each own group's mean arrival at the slow corner to the taps plus
# the routed quadrant's mean insertion delay, from the parasitics read. The
# chains stand next to their group roots, so only their own short nets and
# the nets of a resized root change. A size stays unless another gains
# 2 ps, and only the edited cells are legalized.
proc match_clock_on_extraction {} {
    set before [instance_places]
    set target [clock_target clk]
    set taps [clock_taps clk]
    puts [format "clock match: taps %.1f to %.1f ps, quadrant registers at %.1f ps" \
        [expr {[tcl::mathfunc::min {*}$taps] * 1e12}] [expr {[tcl::mathfunc::max {*}$taps] * 1e12}] \
        [expr {$target * 1e12}]]
    set edited {}
    foreach name [match_clock_groups clk $target {} 2e-12] {
        if {[[ord::get_db_block] findInst $name] ne "NULL"} { lappend edited $name }
    }
    legalize_only $edited

    set chip_block [ord::get_db_block]
    set instances {}
    dict for {name place} [instance_places] {
        if {![dict exists $before $name] || [dict get $before $name] ne $place} { lappend instances $name }
    }
    set nets [dict create]
    foreach name $instances {
        foreach iterm [[$chip_block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] 1 }
        }
    }
    dict for {name place} $before {
        if {[$chip_block findInst $name] eq "NULL"} { lappend instances $name }
    }
    puts "clock match: [llength $instances] instances and [dict size $nets] nets changed"
    return [list instances [lsort -unique $instances] nets [dict keys $nets]]
}

# ============================================================================
# Alone, on the routed database
# ============================================================================

if {[info exists ::env(FLOW_CLOCK_MATCH)] && $::env(FLOW_CLOCK_MATCH)} {
    source flow/lib/common.tcl

    read_db $output/route.odb
    read_timing_views [list $setup(slow) $setup(fast)]
    set ::clock_tree_built 1
    read_constraints func
    set_propagated_clock [all_clocks]
    set_wire_estimates
    set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]

    # Extraction, with placement estimates under it for the nets that change
    proc read_extraction {spef} {
        global setup
        estimate_parasitics -placement
        foreach corner [list $setup(slow) $setup(fast)] {
            read_spef -corner $corner $spef
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $setup(rcx_rules)
    write_spef $output/clock_match_before.spef
    read_extraction $output/clock_match_before.spef

    proc group_report {label} {
        global clock_groups
        set arrival [clock_arrivals clk]
        set times [dict values $arrival]
        set target [clock_target clk]
        puts [format "clock match: %s, own mean %.1f ps (%+.1f from the quadrants' registers), spread %.1f ps" \
            $label [expr {[mean_of $times] * 1e12}] [expr {([mean_of $times] - $target) * 1e12}] \
            [expr {([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e12}]]
        foreach group [clock_group_list clk] {
            puts [format "clock match: %s, %-14s %+6.1f ps, %2d delay buffers" $label $group \
                [expr {([group_mean $group $arrival] - $target) * 1e12}] [chain_length $group]]
        }
    }
    group_report "before"
    set changed [match_clock_on_extraction]
    group_report "after, changed nets estimated"

    # The changed nets lose their old wires, and the database is extracted
    # again. Their entries are left out of the new SPEF, so that they keep
    # placement estimates until they are routed again.
    set chip_block [ord::get_db_block]
    foreach name [dict get $changed nets] {
        set wire [[$chip_block findNet $name] getWire]
        if {$wire ne "NULL" && $wire ne ""} { odb::dbWire_destroy $wire }
    }
    extract_parasitics -ext_model_file $setup(rcx_rules)
    write_spef $output/clock_match_after.spef
    set kept [open $output/clock_match_after_kept.spef w]
    set source [open $output/clock_match_after.spef]
    set skip 0
    set names [dict create]
    foreach name [dict get $changed nets] { dict set names $name 1 }
    set map [dict create]
    while {[gets $source line] >= 0} {
        if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} { dict set map $index [string map {\\ {}} $name] }
        if {[regexp {^\*D_NET (\S+)} $line -> index]} {
            set name [expr {[dict exists $map $index] ? [dict get $map $index] : [string map {\\ {}} $index]}]
            set skip [dict exists $names [string map {\\ {}} $name]]
        }
        if {!$skip} { puts $kept $line }
        if {$skip && [string match {\*END*} $line]} { set skip 0 }
    }
    close $source
    close $kept
    read_extraction $output/clock_match_after_kept.spef
    group_report "after, extracted again"

    write_db $output/route_matched.odb
    set channel [open $output/reports/clock_match.txt w]
    puts $channel "instances [join [dict get $changed instances]]"
    puts $channel "nets [join [dict get $changed nets]]"
    close $channel
    puts "flow: wrote $output/route_matched.odb"
}
