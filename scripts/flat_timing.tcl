# ============================================================================
# flat_timing.tcl  Flat timing and core clock figures, both levels
# ============================================================================

set start [clock milliseconds]

foreach name {FLAT_CORNER FLAT_MODE FLAT_OUTPUT FLAT_SETUP FLAT_TOP_NETLIST FLAT_BLOCK_NETLIST
              FLAT_TOP_SPEF FLAT_BLOCK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  inputs  $name is not set"
        exit 1
    }
}
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set output $::env(FLAT_OUTPUT)
set sdc    [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/mossbank_$mode.sdc"}]
set python [expr {[info exists ::env(FLAT_PYTHON)] ? $::env(FLAT_PYTHON) : "python3"}]

set threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]
sta::set_thread_count $threads

set instances {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3}
set clock clk

file mkdir $output
set figures [open $output/figures.txt w]
set failed 0

proc result {status item value {limit ""}} {
    global figures failed
    if {$status ne "PASS"} { set failed 1 }
    set line [format "%-4s  %-34s %-12s %s" $status $item $value $limit]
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

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# ============================================================================
# Inputs
# ============================================================================

foreach path [list $::env(FLAT_SETUP) $::env(FLAT_TOP_NETLIST) $::env(FLAT_BLOCK_NETLIST) \
                  $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF) $sdc] {
    if {![file isfile $path] || [file size $path] == 0} { stop inputs "missing or empty $path" }
}
source $::env(FLAT_SETUP)
if {![info exists setup(lib,$corner)]} { stop inputs "the set-up has no corner $corner" }
set liberty [list $setup(lib,$corner)]
foreach macro $setup(macros) { lappend liberty $setup(lib,$macro) }
foreach path $liberty {
    if {![file isfile $path]} { stop inputs "missing $path" }
}

# The block's netlist and SPEF are joined to the top's in run-time copies,
# because OpenSTA leaves the block side of every boundary net unannotated
# when a block's SPEF is read with -path.
set copies $output/inputs
file mkdir $copies
proc prepare {args} {
    global python
    if {[catch {exec $python scripts/flat_inputs.py {*}$args 2>@1} message]} {
        regsub -all {flat_inputs: FAIL |\nchild process exited abnormally} $message {} message
        stop inputs [string map {\n " "} $message]
    }
    puts $message
    return $message
}
prepare netlists $::env(FLAT_TOP_NETLIST) $::env(FLAT_BLOCK_NETLIST) $copies
set message [prepare spef $::env(FLAT_TOP_SPEF) $::env(FLAT_BLOCK_SPEF) $copies/renamed_nets.txt \
                 $copies/flat.spef {*}$instances]
regexp {peak memory (\d+) MB} $message -> stitch_memory

# ============================================================================
# Views and parasitics
# ============================================================================

# The kit's Liberty has timing groups on output pins, which OpenSTA ignores.
suppress_msg 1212

set warnings [read_counting_warnings liberty {foreach path $liberty { read_liberty $path }}]
result [expr {$warnings ? "FAIL" : "PASS"}] "liberty warnings" $warnings "0"

set warnings [read_counting_warnings link {
    read_verilog $copies/mossbank_quadrant.v
    read_verilog $copies/mossbank.v
    link_design mossbank
}]
result [expr {$warnings ? "FAIL" : "PASS"}] "link warnings" $warnings "0"

set warnings [read_counting_warnings parasitics {read_spef $copies/flat.spef}]
result [expr {$warnings ? "FAIL" : "PASS"}] "parasitics warnings" $warnings "0"

# The stitched copy takes over 200 MB.
file delete $copies/flat.spef

sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
puts $text
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop annotation "report_parasitic_annotation was not understood"
}
result [expr {$unannotated ? "FAIL" : "PASS"}] "unannotated drivers" $unannotated "0"
result [expr {$partial ? "FAIL" : "PASS"}] "partially annotated drivers" $partial "0"
if {$unannotated || $partial} {
    report_parasitic_annotation -report_unannotated > $output/unannotated.txt
}

# ============================================================================
# Constraints
# ============================================================================

# OpenSTA passes no rising edge through a clock gate whose test pin is held
# at 1, so in shift mode the registers behind every gate would go
# unclocked. The test pins are set to don't-care ahead of the SDC, and the
# gates then pass the clock as sign-off times them. The warning that each
# such pin differs from its propagated value is suppressed.
suppress_msg 1521
set test_pins {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $gate] {
        if {[get_property $pin lib_pin_name] eq "SE"} { lappend test_pins $pin }
    }
}
if {[llength $test_pins]} { set_logic_dc $test_pins }
puts "flat: test pins of [llength $test_pins] clock gates left free"

# at_mean_arrival in the SDC measures the built tree only with this set.
set clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { stop constraints [string map {\n " "} $message] }

# Port budgets count from a register near the mean arrival of all sinks
set referenced {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] name pin
    puts "flat: port budgets of $name count from $pin"
    lappend referenced $name
}
result [expr {$clock in $referenced ? "PASS" : "FAIL"}] "port budgets from the tree" [join $referenced ", "] \
    "$clock at least"

# ============================================================================
# Slack
# ============================================================================

set report $output/timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay max -group_path_count 100 -format end >> $report
report_checks -path_delay min -group_path_count 100 -format end >> $report
report_tns >> $report
report_wns >> $report

set setup_slack [ps [sta::worst_slack_cmd max]]
set hold_slack  [ps [sta::worst_slack_cmd min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing  [sta::endpoint_violation_count min]
result [expr {$setup_slack >= 0 ? "PASS" : "FAIL"}] "setup slack (ps)" $setup_slack ">= 0"
result [expr {$hold_slack >= 0 ? "PASS" : "FAIL"}] "hold slack (ps)" $hold_slack ">= 0"
result [expr {$setup_failing ? "FAIL" : "PASS"}] "setup failing endpoints" $setup_failing "0"
result [expr {$hold_failing ? "FAIL" : "PASS"}] "hold failing endpoints" $hold_failing "0"

# ============================================================================
# Core clock arrival
# ============================================================================

# Each sink at the middle of its early and late arrival, as sign-off
# measures it; clock gates are no sinks.
set latencies [::clock_arrival::latencies]
if {![dict exists $latencies $clock]} { stop "clock sinks" "$clock reaches no register" }

set clocked [dict create]
dict for {name pins} $latencies {
    dict for {pin corners} $pins { dict set clocked $pin 1 }
}
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
    if {![dict exists $clocked $pin]} { incr unclocked }
}
result [expr {$unclocked ? "FAIL" : "PASS"}] "register clock pins unclocked" $unclocked "0"

# Sinks by level, SRAM clock pins apart
set macro_cells $setup(macros)
set arrival [dict create]
set register_of [dict create]
set sinks [dict create]
dict for {pin corners} [dict get $latencies $clock] {
    set time [lindex [dict values $corners] 0]
    set name [get_full_name $pin]
    set level top
    foreach instance $instances {
        if {[string match $instance/* $name]} { set level $instance }
    }
    set macro [expr {[[[$pin instance] cell] name] in $macro_cells}]
    dict set arrival $name $time
    dict set is_macro $name $macro
    dict set register_of [$pin instance] $name
    dict lappend sinks $level [list $name $time $macro]
}

set macro_instances 0
foreach cell $macro_cells {
    incr macro_instances [llength [get_cells -quiet -hierarchical -filter "ref_name == $cell"]]
}
set macro_sinks 0
dict for {level entries} $sinks {
    foreach entry $entries { incr macro_sinks [lindex $entry 2] }
}
result [expr {$macro_sinks == $macro_instances && $macro_instances ? "PASS" : "FAIL"}] \
    "SRAM clock pins on $clock" $macro_sinks "$macro_instances SRAMs"

proc spread {entries {with_macros 1}} {
    set times {}
    foreach entry $entries {
        lassign $entry name time macro
        if {$with_macros || !$macro} { lappend times $time }
    }
    if {![llength $times]} { return {} }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
                [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
}

set everything {}
foreach level [concat top $instances] {
    if {![dict exists $sinks $level]} { stop "clock sinks" "$clock reaches no register in $level" }
    lappend everything {*}[dict get $sinks $level]
}
lassign [spread $everything] earliest latest
set latest_pin ""
foreach entry $everything {
    if {[lindex $entry 1] == $latest} { set latest_pin [lindex $entry 0] }
}
set insertion [ps $latest]
set skew [ps [expr {$latest - $earliest}]]
result [expr {$insertion <= 600 ? "PASS" : "FAIL"}] "insertion delay (ps)" $insertion "<= 600"
result [expr {$skew <= 100 ? "PASS" : "FAIL"}] "skew, both levels (ps)" $skew "<= 100"

# Trunk taps at the first cells behind each quadrant clock pin
set taps {}
foreach instance $instances {
    set tap ""
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
        if {[get_property $pin direction] ne "input"} continue
        set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $at $clock]} continue
        set time [lindex [dict values [dict get $at $clock]] 0]
        if {$tap eq "" || $time > $tap} {
            set tap $time
            set tap_pin $pin
        }
    }
    if {$tap eq ""} { stop "trunk taps" "no clock arrival behind $instance/clk" }
    dict set tap_of $instance $tap
    dict set tap_pin_of $instance $tap_pin
    lappend taps $tap
}
set tap_spread [ps [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]]
result [expr {$tap_spread <= 10 ? "PASS" : "FAIL"}] "skew, trunk taps (ps)" $tap_spread "<= 10"

foreach level [concat $instances top] {
    lassign [spread [dict get $sinks $level]] low high mean count
    set width [ps [expr {$high - $low}]]
    result [expr {$width <= 45 ? "PASS" : "FAIL"}] "skew, $level (ps)" $width "<= 45"
}

# ============================================================================
# Insertion shares
# ============================================================================

# The clocking budget's insertion shares hold at SS. At the other corners
# their figures are only listed.
proc share {item value passed limit} {
    global corner figures
    if {$corner eq "SS"} {
        result [expr {$passed ? "PASS" : "FAIL"}] $item $value $limit
    } else {
        puts $figures [format "%-4s  %-34s %-12s %s" INFO $item $value "$limit at SS"]
    }
}

# A quadrant's tree counts from its tap, the first cells behind its clock
# pin, so the few um of the pin net inside the quadrant go to the trunk.
foreach instance $instances {
    set tap [dict get $tap_of $instance]
    set trunk [ps $tap]
    share "trunk, $instance (ps)" $trunk [expr {$trunk <= 265}] "<= 265"
    lassign [spread [dict get $sinks $instance]] low high
    set tree [ps [expr {$high - $tap}]]
    dict set tree_of $instance $tree
    share "quadrant tree, $instance (ps)" $tree [expr {$tree <= 265}] "<= 265"
}

# Means over the registers alone, as the port budgets and the match of the
# top's groups take them
set quadrant_entries {}
foreach instance $instances { lappend quadrant_entries {*}[dict get $sinks $instance] }
set quadrant_mean [lindex [spread $quadrant_entries 0] 2]
set top_mean [lindex [spread [dict get $sinks top] 0] 2]
set mean_offset [ps [expr {$top_mean - $quadrant_mean}]]
share "top mean against quadrants (ps)" $mean_offset [expr {abs($mean_offset) <= 10}] "within 10"

set channel [open $output/clock.txt w]
puts $channel [format "%-14s %8s %8s %8s %8s %8s %8s %7s" \
    level tap_ps min_ps max_ps mean_ps reg_ps tree_ps sinks]
foreach level [concat $instances top] {
    lassign [spread [dict get $sinks $level]] low high mean count
    set registers [lindex [spread [dict get $sinks $level] 0] 2]
    set tap [expr {[dict exists $tap_of $level] ? [ps [dict get $tap_of $level]] : "-"}]
    set tree [expr {[dict exists $tree_of $level] ? [dict get $tree_of $level] : "-"}]
    puts $channel [format "%-14s %8s %8s %8s %8s %8s %8s %7d" \
        $level $tap [ps $low] [ps $high] [ps $mean] [ps $registers] $tree $count]
}
puts $channel "register mean of the quadrants: [ps $quadrant_mean] ps, of the top: [ps $top_mean] ps"
puts $channel "latest sink: $latest_pin [ps $latest] ps"

# Trunk stages from the clock pin to each tap
proc clock_stages {pin} {
    global clock
    set stages {}
    while {$pin ne ""} {
        set vertex [lindex [$pin vertices] 0]
        set at [::clock_arrival::at_vertex $vertex rise 1]
        set time [expr {[dict exists $at $clock] ? [lindex [dict values [dict get $at $clock]] 0] : ""}]
        set stages [linsert $stages 0 [list [get_full_name $pin] $time]]
        set pin ""
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {wire combinational}} {
                set pin [$edge from_pin]
                break
            }
        }
        $edges finish
    }
    return $stages
}
foreach instance $instances {
    puts $channel ""
    puts $channel [format "%-60s %8s %8s" "trunk to $instance" arrival_ps step_ps]
    set previous 0.0
    foreach stage [clock_stages [dict get $tap_pin_of $instance]] {
        lassign $stage name time
        if {$time eq ""} {
            puts $channel [format "%-60s %8s" $name -]
            continue
        }
        puts $channel [format "%-60s %8s %8s" $name [ps $time] [ps [expr {$time - $previous}]]]
        set previous $time
    }
}
puts $channel ""
puts $channel [format "%-90s %8s" sink arrival_ps]
foreach entry [lsort -real -index 1 $everything] {
    puts $channel [format "%-90s %8s" [lindex $entry 0] [ps [lindex $entry 1]]]
}
close $channel

# ============================================================================
# Port registers
# ============================================================================

# A pin whose data arrives from a register or port of the core clock
proc clock_data {pin} {
    global clock
    foreach vertex [$pin vertices] {
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set tag [[$paths next] tag]
            if {[regexp {^\S+ \S+ \S+ (\S+) [v^] (\S+)} $tag -> name next] && $name eq $clock && $next ne "(clock"} {
                $paths finish
                return 1
            }
        }
        $paths finish
    }
    return 0
}

# Core clock registers that a pin's data reaches, forward or back, through
# wires and gates
proc port_registers {pins direction} {
    global register_of
    set found [dict create]
    set seen [dict create]
    set queue $pins
    while {[llength $queue]} {
        set next {}
        foreach pin $queue {
            if {[dict exists $seen $pin]} continue
            dict set seen $pin 1
            if {$direction eq "forward" && [dict exists $register_of [$pin instance]]} {
                dict set found [dict get $register_of [$pin instance]] 1
            }
            foreach vertex [$pin vertices] {
                set edges [expr {$direction eq "forward" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
                while {[$edges has_next]} {
                    set edge [$edges next]
                    set role [$edge role]
                    if {$direction eq "forward" && $role in {wire combinational}} {
                        lappend next [$edge to_pin]
                    } elseif {$direction eq "back" && $role in {wire combinational}} {
                        lappend next [$edge from_pin]
                    } elseif {$direction eq "back" && $role eq "Reg Clk to Q"} {
                        set instance [[$edge from_pin] instance]
                        if {[dict exists $register_of $instance]} {
                            dict set found [dict get $register_of $instance] 1
                        }
                    }
                }
                $edges finish
            }
        }
        set queue $next
    }
    return [dict keys $found]
}

# Registers on port paths, held to the window around the mean arrival of
# the registers of their level, SRAMs left out as sign-off leaves them out.
# The window is 5% of the period or 30 ps, whichever is larger, and the
# count beyond 30 ps is given beside it.
set period [expr {[[sta::find_clock $clock] period] * 1e12}]
set window [expr {max(0.05 * $period, 30.0)}]

set inputs {}
set outputs {}
foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [clock_data [sta::get_port_pin_error port $port]]} {
        lappend inputs [sta::get_port_pin_error port $port]
    } elseif {[get_property $port direction] eq "output"} {
        lappend outputs [sta::get_port_pin_error port $port]
    }
}
if {![llength $inputs]} { stop "port registers" "no input of the top carries data of $clock" }
set port_sets(top) [lsort -unique [concat [port_registers $inputs forward] [port_registers $outputs back]]]
set port_mean(top) [lindex [spread $everything 0] 2]

foreach instance $instances {
    set inputs {}
    set outputs {}
    foreach boundary [get_pins -quiet $instance/*] {
        set net [[$boundary term] net]
        if {$net eq "NULL"} continue
        set side [get_property $boundary direction]
        foreach pin [get_pins -quiet -of_objects $net] {
            set direction [get_property $pin direction]
            if {$side eq "input" && $direction eq "input" && [clock_data $pin]} { lappend inputs $pin }
            if {$side eq "output" && $direction eq "output"} { lappend outputs $pin }
        }
    }
    if {![llength $inputs]} { stop "port registers" "no input of $instance carries data of $clock" }
    set registers {}
    foreach name [concat [port_registers $inputs forward] [port_registers $outputs back]] {
        if {[string match $instance/* $name]} { lappend registers $name }
    }
    set port_sets($instance) [lsort -unique $registers]
    set port_mean($instance) [lindex [spread [dict get $sinks $instance] 0] 2]
}

set channel [open $output/port_registers.txt w]
puts $channel [format "window %.1f ps, mean of the top %.1f ps, of each quadrant %s ps" $window [ps $port_mean(top)] \
    [join [lmap instance $instances { ps $port_mean($instance) }] ", "]]
foreach level [concat top $instances] {
    set worst 0.0
    set outside 0
    set outside_30 0
    set count 0
    foreach name $port_sets($level) {
        if {[dict get $is_macro $name]} continue
        set offset [expr {([dict get $arrival $name] - $port_mean($level)) * 1e12}]
        puts $channel [format "%-14s %-90s %8.1f" $level $name $offset]
        incr count
        if {abs($offset) > abs($worst)} { set worst $offset }
        if {abs($offset) > $window} { incr outside }
        if {abs($offset) > 30.0} { incr outside_30 }
    }
    puts $figures [format "%-4s  %-34s %s" INFO "port registers beyond 30 ps, $level" "$outside_30 of $count"]
    if {!$count} {
        result FAIL "port window, $level (ps)" "no port registers"
        continue
    }
    result [expr {$outside ? "FAIL" : "PASS"}] "port window, $level (ps)" [format %.1f $worst] \
        [format "within %.0f, %d of %d outside" $window $outside $count]
}
close $channel

# ============================================================================
# Run
# ============================================================================

set memory 0
catch {
    set status [open /proc/self/status]
    regexp {VmHWM:\s+(\d+)} [read $status] -> memory
    close $status
}
puts $figures [format "%-4s  %-34s %s" INFO "elapsed (s)" [expr {([clock milliseconds] - $start) / 1000}]]
puts $figures [format "%-4s  %-34s %s" INFO "peak memory, sta (MB)" [expr {$memory / 1024}]]
if {[info exists stitch_memory]} {
    puts $figures [format "%-4s  %-34s %s" INFO "peak memory, stitch (MB)" $stitch_memory]
}
puts $figures [format "%-4s  %-34s %s" INFO "threads" $threads]
puts $figures [expr {$failed ? "RESULT FAIL" : "RESULT PASS"}]
close $figures
puts [expr {$failed ? "flat: FAIL" : "flat: PASS"}]
exit $failed
