# ============================================================================
# view_timing.tcl  Top interface timing on its view or flat
# ============================================================================

foreach name {VIEW_SIDE VIEW_CORNER VIEW_OUTPUT VIEW_SETUP VIEW_TOP_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  inputs  $name is not set"
        exit 1
    }
}
set side   $::env(VIEW_SIDE)
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_OUTPUT)
set sdc    [expr {[info exists ::env(VIEW_SDC)] ? $::env(VIEW_SDC) : "constraints/mossbank_func.sdc"}]
set python [expr {[info exists ::env(VIEW_PYTHON)] ? $::env(VIEW_PYTHON) : "python3"}]

set threads [expr {[info exists ::env(VIEW_THREADS)] ? $::env(VIEW_THREADS) : 2}]
sta::set_thread_count $threads

file mkdir $output
set figures [open $output/figures.txt w]
set failed 0

proc result {status item value {limit ""}} {
    global figures failed
    if {$status eq "FAIL"} { set failed 1 }
    set line [format "%-4s  %-34s %-14s %s" $status $item $value $limit]
    puts $line
    puts $figures $line
    flush $figures
}

proc stop {item message} {
    global figures
    result FAIL $item $message
    close $figures
    exit 1
}

# Warnings from a read, shown in the log and counted
proc read_counting_warnings {item script} {
    sta::redirect_string_begin
    set status [catch {uplevel #0 $script} message]
    set text [sta::redirect_string_end]
    if {$text ne ""} { puts $text }
    if {$status} { stop $item [string map {\n " "} $message] }
    return [regexp -all -line {^Warning} $text]
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ============================================================================
# Inputs
# ============================================================================

if {$side ni {view flat}} { stop inputs "VIEW_SIDE is $side, not view or flat" }
set side_inputs [dict create view {VIEW_LIBERTY} flat {VIEW_BLOCK_NETLIST VIEW_TOP_SPEF VIEW_BLOCK_SPEF}]
set inputs [list $::env(VIEW_SETUP) $::env(VIEW_TOP_NETLIST) $sdc]
foreach name [dict get $side_inputs $side] {
    if {![info exists ::env($name)]} { stop inputs "$name is not set" }
    lappend inputs $::env($name)
}
foreach path $inputs {
    if {![file isfile $path] || [file size $path] == 0} { stop inputs "missing or empty $path" }
}
source $::env(VIEW_SETUP)
if {![info exists setup(lib,$corner)]} { stop inputs "the set-up has no corner $corner" }
set liberty [list $setup(lib,$corner)]
foreach macro $setup(macros) { lappend liberty $setup(lib,$macro) }
foreach path $liberty {
    if {![file isfile $path]} { stop inputs "missing $path" }
}

# The kit's Liberty has timing groups on output pins, which OpenSTA ignores.
suppress_msg 1212

set warnings [read_counting_warnings liberty {foreach path $liberty { read_liberty $path }}]
result [expr {$warnings ? "FAIL" : "PASS"}] "liberty warnings" $warnings "0"

# ============================================================================
# View in a wrapper
# ============================================================================

# The view's operating point must be that of the corner's cells, because a
# view written in a session with several corners loaded, or copied under
# the wrong name, carries another corner's figures.
proc operating_point {path} {
    set head [string range [read_text $path] 0 20000]
    set point {}
    foreach key {nom_voltage nom_temperature} {
        if {![regexp "$key\\s*:\\s*(\[-0-9.\]+)" $head -> value]} { return "" }
        lappend point [expr {double($value)}]
    }
    return $point
}

if {$side eq "view"} {
    set view $::env(VIEW_LIBERTY)
    set expected [operating_point $setup(lib,$corner)]
    set found [operating_point $view]
    if {$expected eq "" || $found eq ""} { stop "view corner" "no nom_voltage or nom_temperature in the Liberty" }
    result [expr {$expected eq $found ? "PASS" : "FAIL"}] "view corner (V, C)" [join $found ", "] \
        "[join $expected ", "] of $corner"

    set warnings [read_counting_warnings "view liberty" [list read_liberty $view]]
    result [expr {$warnings ? "FAIL" : "PASS"}] "view liberty warnings" $warnings "0"

    # One instance of the view, with the top's own ports
    set netlist [read_text $::env(VIEW_TOP_NETLIST)]
    if {![regexp {module mossbank \(([^;]*)\);(.*?)\n\s*\n} $netlist -> ports declarations]} {
        stop inputs "no module mossbank header in $::env(VIEW_TOP_NETLIST)"
    }
    set connections {}
    foreach port [split [string map {"\n" "" " " ""} $ports] ,] { lappend connections ".$port\($port\)" }
    set wrapper [open $output/wrapper.v w]
    puts $wrapper "module mossbank_wrapper ($ports);"
    puts $wrapper $declarations
    puts $wrapper " mossbank u_block ([join $connections ",\n    "]);"
    puts $wrapper "endmodule"
    close $wrapper

    set warnings [read_counting_warnings link {
        read_verilog $output/wrapper.v
        link_design mossbank_wrapper
    }]
    result [expr {$warnings ? "FAIL" : "PASS"}] "link warnings" $warnings "0"
}

# ============================================================================
# Flat netlist
# ============================================================================

# The netlists and SPEF of both levels are joined as in flat timing.
if {$side eq "flat"} {
    set instances {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3}
    set copies $output/inputs
    file mkdir $copies
    foreach step [list \
        [list netlists $::env(VIEW_TOP_NETLIST) $::env(VIEW_BLOCK_NETLIST) $copies] \
        [list spef $::env(VIEW_TOP_SPEF) $::env(VIEW_BLOCK_SPEF) $copies/renamed_nets.txt $copies/flat.spef {*}$instances]] {
        if {[catch {exec $python scripts/flat_inputs.py {*}$step 2>@1} message]} {
            regsub -all {flat_inputs: FAIL |\nchild process exited abnormally} $message {} message
            stop inputs [string map {\n " "} $message]
        }
        puts $message
    }

    set warnings [read_counting_warnings link {
        read_verilog $copies/mossbank_quadrant.v
        read_verilog $copies/mossbank.v
        link_design mossbank
    }]
    result [expr {$warnings ? "FAIL" : "PASS"}] "link warnings" $warnings "0"

    set warnings [read_counting_warnings parasitics {read_spef $copies/flat.spef}]
    result [expr {$warnings ? "FAIL" : "PASS"}] "parasitics warnings" $warnings "0"
    file delete $copies/flat.spef

    sta::redirect_string_begin
    report_parasitic_annotation
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        stop annotation "report_parasitic_annotation was not understood"
    }
    result [expr {$unannotated ? "FAIL" : "PASS"}] "unannotated drivers" $unannotated "0"
    result [expr {$partial ? "FAIL" : "PASS"}] "partially annotated drivers" $partial "0"
}

# ============================================================================
# Constraints
# ============================================================================

# The SDC is read before any clock is propagated, so that at_mean_arrival
# names no reference pin and every port budget counts from the clock edge
# at the port, as the chip applies it to the view. Both sides are then
# timed with propagated clocks.
if {[catch {read_sdc $sdc} message]} { stop constraints [string map {\n " "} $message] }
set referenced [lsort [array names ::clock_arrival::chosen]]
result [expr {[llength $referenced] ? "FAIL" : "PASS"}] "budgets from the clock port" \
    [expr {[llength $referenced] ? [join $referenced ", "] : "yes"}] "no reference pin"
set_propagated_clock [all_clocks]

# VIEW_DERATE=none takes the SDC's derates off both sides, to show how
# much of a difference comes from the derate that the view leaves out.
if {[info exists ::env(VIEW_DERATE)] && $::env(VIEW_DERATE) eq "none"} {
    unset_timing_derate
    result INFO "derates" "removed"
}

# ============================================================================
# Interfaces
# ============================================================================

set interfaces {
    "tile outputs"    {tile_data* tile_select* tile_write* tile_swap*}
    "AXI4 inputs"     {axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid}
    "AXI4 outputs"    {axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready}
    "switch command"  {switch_valid switch_op* switch_context*}
    "ring inputs"     {ring_in_valid ring_in_data*}
    "ring outputs"    {ring_out_valid ring_out_data*}
}

proc slack {port side} {
    set value [get_property $port slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e6} { return INF }
    return [format %.1f $value]
}

# A port is timed when it has a finite setup and hold slack. A port tied
# off inside the block has neither on both sides, so only an interface
# with no timed port at all fails here, and the comparison holds the
# counts of the two sides to each other.
set listing [open $output/ports.txt w]
set inputs {}
set outputs {}
dict for {interface patterns} $interfaces {
    set ports {}
    foreach pattern $patterns {
        set found [get_ports -quiet $pattern]
        if {![llength $found]} { stop "ports" "$pattern matches no port" }
        lappend ports {*}$found
    }
    set timed 0
    set worst {}
    foreach port $ports {
        lappend [expr {[get_property $port direction] eq "input" ? "inputs" : "outputs"}] $port
        set slacks [list [slack $port max] [slack $port min]]
        puts $listing [format "%-16s %-20s %10s %10s" [string map {" " _} $interface] [get_full_name $port] {*}$slacks]
        if {"INF" in $slacks} continue
        incr timed
        foreach check {setup hold} value $slacks {
            if {![dict exists $worst $check] || $value < [dict get $worst $check]} { dict set worst $check $value }
        }
    }
    result [expr {$timed ? "PASS" : "FAIL"}] "$interface timed" "$timed of [llength $ports]" "at least 1"
    if {$timed} {
        puts [format "      %-16s setup %8s ps  hold %8s ps" $interface [dict get $worst setup] [dict get $worst hold]]
    }
}
close $listing
file delete $output/timing.txt

foreach check {max min} {
    report_checks -path_delay $check -group_path_count 3 -format full_clock_expanded -to $outputs >> $output/timing.txt
    report_checks -path_delay $check -group_path_count 3 -format full_clock_expanded -from $inputs >> $output/timing.txt
}

puts $figures "RESULT [expr {$failed ? "FAIL" : "PASS"}]"
close $figures
exit $failed
