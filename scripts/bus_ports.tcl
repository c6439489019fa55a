# ============================================================================
# bus_ports.tcl  Bit ports of a netlist gathered back into buses
# ============================================================================
#
# Usage: tclsh scripts/bus_ports.tcl NETLIST OUTPUT

if {[llength $argv] != 2} {
    puts stderr "usage: bus_ports.tcl NETLIST OUTPUT"
    exit 2
}
lassign $argv source target

# OpenROAD and Yosys write every bus bit as a port of its own with an
# escaped name (\scan_in[0] ), which an instance that connects the bus as a
# whole cannot reach. The first module's bits are gathered back into buses.
set channel [open $source]
set text [read $channel]
close $channel

set range [dict create]
foreach {match direction base bit} [regexp -all -inline {\n\s*(input|output) \\([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\] ;} $text] {
    if {[dict exists $range $base]} {
        lassign [dict get $range $base] direction low high
        dict set range $base [list $direction [expr {min($low, $bit)}] [expr {max($high, $bit)}]]
    } else {
        dict set range $base [list $direction $bit $bit]
    }
}
if {![dict size $range]} { error "bus_ports: no bus port in $source" }

# The header is rebuilt from its port list, each bus named once.
set header_start [string first "module " $text]
set header_end [string first ";" $text $header_start]
if {$header_start < 0 || ![regexp {^module\s+([A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*;$} \
        [string range $text $header_start $header_end] -> module ports]} {
    error "bus_ports: no module header in $source"
}
set preamble [string range $text 0 [expr {$header_start - 1}]]
set body [string range $text [expr {$header_end + 1}] end]
set names {}
foreach port [split $ports ,] {
    set port [string trim $port]
    if {[regexp {^\\([A-Za-z_][A-Za-z0-9_]*)\[\d+\]$} $port -> base] && [dict exists $range $base]} {
        set port $base
    }
    if {$port ni $names} { lappend names $port }
}
set header "module $module ([join $names ",\n    "]);"

# Declarations: the bits give way to one declaration for each bus.
set bases [join [dict keys $range] |]
set removed [regsub -all "\n\\s*(input|output) \\\\($bases)\\\[\\d+\\\] ;" $body "" body]
regsub -all "\n\\s*wire \\\\($bases)\\\[\\d+\\\] ;" $body "" body
set declarations ""
set bits 0
foreach base [dict keys $range] {
    lassign [dict get $range $base] direction low high
    append declarations "\n $direction \[$high:$low\] $base;"
    incr bits [expr {$high - $low + 1}]
}
if {$removed != $bits} { error "bus_ports: $removed bus bits declared in $source, $bits expected" }
set body "$declarations$body"

set pattern "\\\\($bases)\\\[(\\d+)\\\] "
regsub -all $pattern $body {\1[\2] } body

set channel [open $target w]
puts $channel "// Bus ports gathered by scripts/bus_ports.tcl from $source"
puts -nonewline $channel "$preamble$header$body"
close $channel
puts "bus_ports: wrote $target with [dict size $range] bus ports"

