# ============================================================================
# view_compare.tcl  Interface slack of the view against flat
# ============================================================================

# Arguments: tolerance in ps, then corner, view folder and flat folder for
# each corner compared.
if {[llength $argv] < 4 || [llength $argv] % 3 != 1} {
    puts "view-compare: FAIL usage: view_compare.tcl TOLERANCE CORNER VIEW FLAT ..."
    exit 1
}
set tolerance [lindex $argv 0]
set failed 0

proc fail {message} {
    global failed
    puts "view-compare: FAIL $message"
    set failed 1
}

# {interface {port {setup hold}}} of one session
proc read_ports {folder} {
    set path $folder/ports.txt
    if {![file isfile $path] || ![file isfile $folder/figures.txt]} { return "" }
    set channel [open $folder/figures.txt]
    set finished [regexp -line {^RESULT } [read $channel]]
    close $channel
    if {!$finished} { return "" }
    set found {}
    set channel [open $path]
    foreach line [split [read $channel] "\n"] {
        if {$line eq ""} continue
        if {[llength $line] != 4} { close $channel; error "unparsed line of $path: $line" }
        lassign $line interface port setup hold
        dict set found [string map {_ " "} $interface] $port [list $setup $hold]
    }
    close $channel
    return $found
}

proc worst {ports index} {
    set low ""
    dict for {port values} $ports {
        set value [lindex $values $index]
        if {$value eq "INF"} continue
        if {$low eq "" || $value < $low} { set low $value }
    }
    return $low
}

# Difference is view less flat, so a positive one is optimistic
puts [format "%-6s %-16s %-6s %10s %10s %10s %8s  %s" corner interface check "view ps" "flat ps" "diff ps" "ports" status]
foreach {corner view_folder flat_folder} [lrange $argv 1 end] {
    set view [read_ports $view_folder]
    set flat [read_ports $flat_folder]
    if {$view eq ""} { fail "$corner: the view session did not finish, see $view_folder"; continue }
    if {$flat eq ""} { fail "$corner: the flat session did not finish, see $flat_folder"; continue }
    if {[lsort [dict keys $view]] ne [lsort [dict keys $flat]]} { fail "$corner: the two sides list other interfaces"; continue }

    dict for {interface view_ports} $view {
        set flat_ports [dict get $flat $interface]
        if {[lsort [dict keys $view_ports]] ne [lsort [dict keys $flat_ports]]} {
            fail "$corner $interface: the two sides list other ports"
            continue
        }
        set counts {}
        foreach ports [list $view_ports $flat_ports] {
            set timed 0
            dict for {port values} $ports { if {"INF" ni $values} { incr timed } }
            lappend counts $timed
        }
        foreach check {setup hold} index {0 1} {
            set view_slack [worst $view_ports $index]
            set flat_slack [worst $flat_ports $index]
            set status PASS
            if {$view_slack eq "" || $flat_slack eq ""} {
                set difference "-"
                set status "FAIL untimed"
            } else {
                set difference [format %+.1f [expr {$view_slack - $flat_slack}]]
                if {abs($difference) > $tolerance} { set status "FAIL over $tolerance" }
            }
            if {[lindex $counts 0] != [lindex $counts 1]} { set status "FAIL timed ports differ" }
            if {$status ne "PASS"} { set failed 1 }
            puts [format "%-6s %-16s %-6s %10s %10s %10s %8s  %s" $corner $interface $check \
                $view_slack $flat_slack $difference [join $counts /] $status]
        }
    }
}
puts "view-compare: [expr {$failed ? "FAIL" : "PASS"}], tolerance $tolerance ps"
exit $failed
