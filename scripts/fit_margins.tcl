# ============================================================================
# fit_margins.tcl  Stage margins fitted to extracted setup slack
# ============================================================================

# Under openroad, with the variables of a stage_margins.tcl session set and
# MARGINS_PATHS naming the output, the script lists for every endpoint of
# the extracted report the cells on its worst path that each stage database
# lacks. Under tclsh, as "tclsh scripts/fit_margins.tcl FOLDER LEVEL_FOLDER
# PATHS ...", it fits the margins from the stage reports of make
# stage-margins and writes FOLDER/margins.txt.

set stages         {synth place cts global_route route}
set tolerance_ps   10.0
set endpoint_count 200

set margin_names {
    synth        synthesis
    place        placement
    cts          clock
    global_route route
    route        route
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

proc plain {name} { string map {\\ {}} $name }

# Endpoint lines of a stage report: {name slack ...} in the order written,
# and its margin. An endpoint that the stage misses or leaves unconstrained
# gets no slack, and the fit stops only if it is one of those fitted on.
proc read_slacks {path} {
    if {![file exists $path]} { error "$path is missing" }
    set channel [open $path]
    set slacks [dict create]
    set margin ""
    set declared ""
    set listed 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^endpoint\s+(\S+)\s+(-?\d+(?:\.\d+)?)\s*$} $line -> name slack]} {
            dict set slacks $name $slack
            incr listed
        } elseif {[regexp {^(missing|unconstrained)\s+(\S+)} $line -> kind name]} {
            incr listed
        } elseif {[regexp {^margin_ps\s+(\S+)} $line -> margin]} {
        } elseif {[regexp {^endpoints\s+(\d+)} $line -> declared]} {
        }
    }
    close $channel
    if {$margin eq "" || $declared ne $listed} {
        error "$path: no margin line, or $declared endpoints declared and $listed read"
    }
    return [list $slacks $margin]
}

# The extracted report lists more endpoints than are fitted on, worst
# first, so that the judge can leave some out. The fit takes the worst 200.
proc worst_extracted {path} {
    lassign [read_slacks $path] extracted
    if {[dict size $extracted] < $::endpoint_count} { error "$path lists [dict size $extracted] endpoints" }
    return [dict create {*}[lrange $extracted 0 [expr {2 * $::endpoint_count - 1}]]]
}

if {[info commands ::ord::get_db] ne ""} {
    if {[catch {

# ============================================================================
# Extracted paths
# ============================================================================

# The extracted session is the judge's: the final database with the
# sign-off SPEF at the slow corner, clocks propagated.
set output [setting FLOW_OUTPUT .]
set input  [setting MARGINS_INPUT ""]
set views  [setting MARGINS_VIEWS build]
set spef   [setting MARGINS_SPEF ""]
set paths  [setting MARGINS_PATHS ""]
foreach {name value} [list MARGINS_INPUT $input MARGINS_SPEF $spef MARGINS_PATHS $paths] {
    if {$value eq ""} { error "$name is not set" }
}
if {![file exists $spef]} { error "$spef is missing" }
set extracted [worst_extracted $output/final.txt]

source flow/lib/common.tcl

proc hard_block_view {name kind} {
    set folder $::views/$name/views
    set path [expr {$kind eq "lef" ? "$folder/$name.lef" : "$folder/${name}_$kind.lib"}]
    if {![file exists $path]} { error "$path is missing" }
    return $path
}

read_db $input/final.odb
read_timing_views $setup(slow)
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
read_spef $spef

# Cells of each endpoint's worst data path, launch register included
set path_cells [dict create]
dict for {name slack} $extracted {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { set pin [get_ports -quiet $name] }
    if {$pin eq "" || $pin eq "NULL"} { error "$name is not found in $input/final.odb" }
    set ends [find_timing_paths -to $pin -path_delay max -corner $setup(slow) -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "$name has no setup path" }
    set cells [dict create]
    foreach point [get_property [lindex $ends 0] points] {
        set instance [[get_property $point pin] instance]
        if {$instance eq "NULL" || $instance eq [sta::top_instance]} continue
        dict set cells [plain [get_full_name $instance]] [get_property $instance ref_name]
    }
    dict set path_cells $name $cells
}

# ============================================================================
# Stage databases
# ============================================================================

# Each stage's instances are read into a database of their own, and the
# netlist of synthesis by its instance lines.
set channel [open $paths.new w]
puts $channel [list level $block(name)]

# Paths through an SRAM rest on its typical-only timing view.
dict for {name cells} $path_cells {
    set through 0
    dict for {instance master} $cells {
        if {$master in $block(macro_masters)} { set through 1 }
    }
    puts $channel [list sram $name $through]
}
foreach stage $::stages {
    set present [dict create]
    if {$stage eq "synth"} {
        set netlist [open $input/synth.v]
        while {[gets $netlist line] >= 0} {
            if {[regexp {^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($} $line -> master instance]} {
                dict set present [plain $instance] 1
            }
        }
        close $netlist
    } else {
        set database [odb::dbDatabase_create]
        odb::read_db $database $input/$stage.odb
        foreach instance [[[$database getChip] getBlock] getInsts] {
            dict set present [plain [$instance getName]] 1
        }
        odb::dbDatabase_destroy $database
    }
    if {[dict size $present] < 100} { error "$stage: only [dict size $present] instances read" }
    dict for {name cells} $path_cells {
        set added {}
        dict for {instance master} $cells {
            if {![dict exists $present $instance]} { lappend added $instance $master }
        }
        puts $channel [list added $name $stage $added]
    }
}
close $channel
file rename -force $paths.new $paths
puts "fit_margins: $block(name), paths of [dict size $path_cells] endpoints in $paths"

    } message]} {
        puts "fit_margins: FAIL $message"
        exit 1
    }
    exit 0
}

# ============================================================================
# Fit
# ============================================================================

proc quantile {values fraction} {
    set sorted [lsort -real $values]
    set index [expr {int(ceil($fraction * [llength $sorted])) - 1}]
    return [lindex $sorted [expr {max(0, $index)}]]
}

if {[llength $argv] < 3 || [llength $argv] % 2 != 1} {
    puts stderr "usage: tclsh scripts/fit_margins.tcl FOLDER LEVEL_FOLDER PATHS ..."
    exit 2
}
set folder [lindex $argv 0]

# The difference at an endpoint is its stage slack less its extracted
# slack, the margin in use left out. An endpoint is set apart for a stage
# when its extracted path holds a hold buffer that the stage database does
# not, because the setup slack that such a buffer takes is no error of the
# stage's estimate.
set levels {}
if {[catch {
    foreach {level_folder paths} [lrange $argv 1 end] {
        set extracted [worst_extracted $level_folder/final.txt]
        set level ""
        set channel [open $paths]
        while {[gets $channel line] >= 0} {
            switch -- [lindex $line 0] {
                level { set level [lindex $line 1] }
                sram { set sram($level,[lindex $line 1]) [lindex $line 2] }
                added {
                    lassign [lrange $line 1 end] name stage added
                    set holds {}
                    set others 0
                    foreach {instance master} $added {
                        if {[string match hold* $instance]} { lappend holds $instance } else { incr others }
                    }
                    set held($level,$stage,$name) $holds
                    set changed($level,$stage,$name) $others
                }
                default { error "$paths: line not understood: $line" }
            }
        }
        close $channel
        if {$level eq ""} { error "$paths names no level" }
        lappend levels $level
        set reference($level) $extracted
        foreach stage $::stages {
            lassign [read_slacks $level_folder/$stage.txt] slacks margin_in_use($level,$stage)
            dict for {name slack} $extracted {
                if {![dict exists $slacks $name]} { error "$level_folder/$stage.txt has no $name" }
                if {![info exists held($level,$stage,$name)]} { error "$paths has no path of $name for $stage" }
                set difference($level,$stage,$name) [expr {[dict get $slacks $name] - $slack}]
            }
        }
    }
} message]} {
    puts "fit_margins: FAIL $message"
    exit 1
}

# The margin that a level's stage report was timed with, or the two
# levels' margins for both
proc in_use {level stage} {
    set members [expr {$level eq "both" ? $::levels : [list $level]}]
    join [lmap member $members { set ::margin_in_use($member,$stage) }] /
}

set rule [string repeat = 100]
set text "$rule\nStage margins fitted to extracted setup slack\n$rule\n\n"
append text "difference = stage slack - extracted slack (ps), on the $endpoint_count worst extracted endpoints of\n"
append text "each level. A margin keeps every endpoint counted at or below extraction, and the\n"
append text "$tolerance_ps ps that the judge allows is left for the next build: margin = max(difference),\n"
append text "rounded up to 5 ps. 'all' counts every endpoint, 'kept' leaves out those whose extracted\n"
append text "path holds a hold buffer that the stage lacks.\n\n"
append text "'sram' counts the endpoints whose extracted path passes an SRAM, whose timing view is\n"
append text "typical only, so their figures are estimates.\n\n"
append text [format "%-13s %-18s %5s %5s %5s %8s %8s %8s %8s %8s %9s %9s %9s\n" \
    stage level count sram held median q90 q95 max max_kept margin_all margin_kept in_use]

foreach stage $stages {
    set all {}
    set kept {}
    foreach level [concat $levels both] {
        set values {}
        set values_kept {}
        set held_count 0
        set sram_count 0
        foreach member [expr {$level eq "both" ? $levels : [list $level]}] {
            dict for {name slack} $reference($member) {
                set value $difference($member,$stage,$name)
                if {$sram($member,$name)} { incr sram_count }
                lappend values $value
                if {[llength $held($member,$stage,$name)]} {
                    incr held_count
                } else {
                    lappend values_kept $value
                }
            }
        }
        set margin_all [expr {int(ceil([quantile $values 1.0] / 5.0)) * 5}]
        set margin_kept [expr {[llength $values_kept] ? int(ceil([quantile $values_kept 1.0] / 5.0)) * 5 : "-"}]
        set fitted($level,$stage) $margin_kept
        set fitted_all($level,$stage) $margin_all
        set max_kept [expr {[llength $values_kept] ? [format %.1f [quantile $values_kept 1.0]] : "-"}]
        append text [format "%-13s %-18s %5d %5d %5d %8.1f %8.1f %8.1f %8.1f %8s %9s %9s %9s\n" $stage $level \
            [llength $values] $sram_count $held_count [quantile $values 0.5] [quantile $values 0.9] [quantile $values 0.95] \
            [quantile $values 1.0] $max_kept $margin_all $margin_kept [in_use $level $stage]]
    }
}

# Margins of the set-up, for each level and for both: a stage margin that
# two judged stages share takes the larger. The flow sets each level's
# own, so the endpoints outside are those of the level's margin.
append text "\n$rule\nSet-up margins\n$rule\n\n"
append text [format "%-12s %-26s %-18s %9s %9s %9s\n" margin stages level in_use kept all]
foreach setup_name {synthesis placement clock route} {
    set members {}
    dict for {stage name} $margin_names { if {$name eq $setup_name} { lappend members $stage } }
    foreach level [concat $levels both] {
        set kept_values [lmap stage $members { set fitted($level,$stage) }]
        set kept_value [expr {"-" in $kept_values ? "-" : [tcl::mathfunc::max {*}$kept_values]}]
        set all_value [tcl::mathfunc::max {*}[lmap stage $members { set fitted_all($level,$stage) }]]
        append text [format "%-12s %-26s %-18s %9s %9s %9s\n" $setup_name [join $members ", "] $level \
            [in_use $level [lindex $members 0]] $kept_value $all_value]
    }
}

# Endpoints that the margins in use leave more than the tolerance optimistic
append text "\n$rule\nEndpoints outside with the margins in use\n$rule\n\n"
append text [format "%-13s %-18s %-58s %9s %9s  %s\n" stage level endpoint diff_ps over_ps "hold buffers added after the stage"]
foreach stage $stages {
    foreach level $levels {
        set margin $margin_in_use($level,$stage)
        set rows {}
        dict for {name slack} $reference($level) {
            set over [expr {$difference($level,$stage,$name) - $margin - $tolerance_ps}]
            if {$over <= 0} continue
            set holds $held($level,$stage,$name)
            set cause [expr {[llength $holds] ? "[llength $holds] ([join [lrange $holds 0 2] { }][expr {[llength $holds] > 3 ? " ..." : ""}])" : "none, $changed($level,$stage,$name) other cells added"}]
            lappend rows [list $over [format "%-13s %-18s %-58s %9.1f %9.1f  %s" $stage $level $name \
                $difference($level,$stage,$name) $over $cause]]
        }
        foreach row [lsort -real -decreasing -index 0 $rows] { append text "[lindex $row 1]\n" }
    }
}

file mkdir $folder
set channel [open $folder/margins.txt w]
puts -nonewline $channel $text
close $channel
puts -nonewline $text
puts "fit_margins: report in $folder/margins.txt"
