# ============================================================================
# scan_shift.tcl  Stitched netlist and chain list for the shift bench
# ============================================================================

read_db $::env(SCAN_ODB)
set netlist $::env(SCAN_NETLIST)
# Taps, fill and decaps have no logic.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $netlist

# ============================================================================
# Chain list
# ============================================================================

set channel [open $::env(SCAN_REPORT)]
set lengths {}
set inverted {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\d+)\s+\S+\s+(\d+)\s+(inverted|true)\s} $line -> chain length polarity]} {
        if {$chain != [llength $lengths]} { error "scan_shift: chain $chain is out of order in $::env(SCAN_REPORT)" }
        lappend lengths $length
        lappend inverted [expr {$polarity eq "inverted" ? "1'b1" : "1'b0"}]
    }
}
close $channel
if {![llength $lengths]} { error "scan_shift: no chain in $::env(SCAN_REPORT)" }

set channel [open $::env(SCAN_INCLUDE) w]
puts $channel "// Chains of $::env(SCAN_ODB), written by scripts/scan_shift.tcl"
puts $channel "localparam int CHAINS = [llength $lengths];"
puts $channel "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "localparam bit CHAIN_INVERTED \[CHAINS\] = '{[join $inverted {, }]};"
close $channel
puts "scan_shift: chains [join $lengths { }]"
