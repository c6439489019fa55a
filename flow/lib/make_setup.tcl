# ============================================================================
# make_setup.tcl  Technology set-up generated from the installed kit
# ============================================================================
#
# Usage: tclsh flow/lib/make_setup.tcl OUTPUT_DIR [MACRO ...]
# Every file written here is generated, and none of them is committed. The
# macros are the kit SRAMs that the levels instantiate.

package require Tcl 8.6

if {[llength $argv] < 1} {
    puts stderr "usage: make_setup.tcl OUTPUT_DIR \[MACRO ...\]"
    exit 2
}
set output [file normalize [lindex $argv 0]]
file mkdir $output

foreach name {FLOW_HOME PDK_ROOT} {
    if {![info exists ::env($name)] || ![file isdirectory $::env($name)]} {
        puts stderr "make_setup: $name is not set to a directory"
        exit 1
    }
}
set platform [file join $::env(FLOW_HOME) platforms asap7]
set kit      [file join $::env(PDK_ROOT) asap7]
foreach directory [list $platform $kit] {
    if {![file isdirectory $directory]} {
        puts stderr "make_setup: $directory is missing"
        exit 1
    }
}

proc fail {message} {
    puts stderr "make_setup: $message"
    exit 1
}

proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[file extension $path] eq ".gz"} {
        set data [zlib gunzip $data]
    }
    return [encoding convertfrom utf-8 $data]
}

# Each file is written beside its place and renamed, so that a tool reading
# the set-up never sees half a file.
proc write_text {path text} {
    set channel [open $path.partial w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.partial $path
}

# ============================================================================
# Corners and flavours
# ============================================================================

set corners   {SS TT FF}
set flavours  {LVT SLVT}
set families  {AO INVBUF OA SEQ SIMPLE}
set suffix(LVT)  L
set suffix(SLVT) SL

set library_dir [file join $platform lib NLDM]

proc kit_liberty {family flavour corner} {
    global library_dir
    set found [glob -nocomplain -directory $library_dir \
        "asap7sc7p5t_${family}_${flavour}_${corner}_nldm_2*.lib*"]
    if {[llength $found] != 1} {
        fail "expected one $family $flavour $corner Liberty file, found [llength $found]"
    }
    return [lindex $found 0]
}

# ============================================================================
# Liberty merge
# ============================================================================

# Split the text between the library's opening brace and its first cell into
# top-level statements, by brace depth.
proc header_statements {text} {
    set statements {}
    set depth 0
    set start 0
    set length [string length $text]
    for {set index 0} {$index < $length} {incr index} {
        set char [string index $text $index]
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}"} {
            incr depth -1
            if {$depth == 0} {
                lappend statements [string trim [string range $text $start $index]]
                set start [expr {$index + 1}]
            }
        } elseif {$char eq ";" && $depth == 0} {
            lappend statements [string trim [string range $text $start $index]]
            set start [expr {$index + 1}]
        }
    }
    return $statements
}

proc split_library {path} {
    set text [read_text $path]
    if {![regexp -indices {\nlibrary\s*\([^)]*\)\s*\{} $text opening]} {
        fail "$path has no library group"
    }
    set body_start [expr {[lindex $opening 1] + 1}]
    if {![regexp -indices -start $body_start {\n\s*cell\s*\(} $text first_cell]} {
        fail "$path has no cell"
    }
    set cells_start [lindex $first_cell 0]
    set closing [string last "\}" $text]
    set header [string range $text $body_start [expr {$cells_start - 1}]]
    regsub -all {/\*.*?\*/} $header {} header
    set cells  [string range $text $cells_start [expr {$closing - 1}]]
    return [list [header_statements $header] $cells]
}

proc statement_key {statement} {
    if {[regexp {^(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{} $statement -> kind name]} {
        return "$kind $name"
    }
    if {[regexp {^(\w+)\s*:} $statement -> attribute]} {
        return "attribute $attribute"
    }
    if {[regexp {^(\w+)\s*\(} $statement -> attribute]} {
        return "complex [string map {" " ""} $statement]"
    }
    return "other $statement"
}

proc merge_corner {corner target} {
    global flavours families
    set header {}
    set seen [dict create]
    set cells {}
    set cell_names {}
    foreach flavour $flavours {
        foreach family $families {
            set path [kit_liberty $family $flavour $corner]
            lassign [split_library $path] statements body
            foreach statement $statements {
                set key [statement_key $statement]
                set unique [string match {normalized_driver_waveform *} $key]
                if {$unique} { set key "$key [string length $statement] [string range $statement 0 200]" }
                if {[dict exists $seen $key]} {
                    set previous [dict get $seen $key]
                    set templated [regexp {^(lu_table_template|power_lut_template) } $key]
                    if {$templated && $previous ne $statement} {
                        fail "$path redefines $key differently"
                    }
                    continue
                }
                dict set seen $key $statement
                lappend header $statement
            }
            foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*([A-Za-z0-9_]+)\s*\)} $body] {
                lappend cell_names $name
            }
            lappend cells $body
        }
    }
    if {[llength $cell_names] != [llength [lsort -unique $cell_names]]} {
        fail "$corner: a cell appears in two Liberty files"
    }
    set text "/* Generated by flow/lib/make_setup.tcl from the ASAP7 platform views. */\n"
    append text "library (asap7_$corner) \{\n"
    foreach statement $header {
        if {[string index $statement end] eq ";" || [string index $statement end] eq "\}"} {
            append text "  $statement\n"
        } else {
            append text "  $statement ;\n"
        }
    }
    append text [join $cells "\n"]
    append text "\n\}\n"
    write_text $target $text
    return $cell_names
}

set cells_in_corner {}
foreach corner $corners {
    set names [merge_corner $corner [file join $output asap7_$corner.lib]]
    dict set cells_in_corner $corner [lsort $names]
    puts "make_setup: asap7_$corner.lib holds [llength $names] cells"
}
if {[dict get $cells_in_corner SS] ne [dict get $cells_in_corner FF] ||
    [dict get $cells_in_corner SS] ne [dict get $cells_in_corner TT]} {
    fail "the corners do not hold the same cells"
}
set all_cells [dict get $cells_in_corner SS]

proc matching {patterns} {
    global all_cells
    set found {}
    foreach pattern $patterns {
        set hits [lsearch -all -inline -glob $all_cells $pattern]
        if {![llength $hits]} { fail "no kit cell matches $pattern" }
        lappend found {*}$hits
    }
    return [lsort -unique $found]
}

proc require_cells {names} {
    global all_cells
    foreach name $names {
        if {[lsearch -exact $all_cells $name] < 0} { fail "kit cell $name is missing" }
    }
    return $names
}

set lvt_lef [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef]
set physical_cells {}
foreach {match name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read_text $lvt_lef]] {
    lappend physical_cells $name
}

proc require_physical {names} {
    global physical_cells
    foreach name $names {
        if {[lsearch -exact $physical_cells $name] < 0} { fail "kit LEF macro $name is missing" }
    }
    return $names
}

# ============================================================================
# Cell lists
# ============================================================================

# The platform bars the fractional drive cells to ease congestion.
set platform_bars {*x1p*_ASAP7* *xp*_ASAP7*}

# Flops that have no scan twin, latches and falling-edge cells. The
# asynchronous DFFASRHQNx1 stays allowed because the reset synchronizers need
# it, and they are kept off the scan chains.
set no_scan_twin  {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_*
                   SDFL*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*}

# Clock gates are instantiated by the RTL only, and scan flops come in by the
# swap after synthesis.
set synthesis_only {ICG*_ASAP7_75t_* SDFH*_ASAP7_75t_*}

set dont_use [lsort -unique [concat \
    [matching $platform_bars] [matching $no_scan_twin] \
    [matching {ICG*_ASAP7_75t_*}]]]
set synthesis_dont_use [lsort -unique [concat $dont_use \
    [matching $synthesis_only] [matching {*_ASAP7_75t_SL}]]]

set scan_map {}
foreach strength {1 2 3} {
    set flop [require_cells DFFHQNx${strength}_ASAP7_75t_L]
    set twin [require_cells SDFHx${strength}_ASAP7_75t_L]
    lappend scan_map $flop $twin
}

set hold_cells  [require_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L
                                HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
                                BUFx2_ASAP7_75t_L}]
set tie_low     [require_cells TIELOx1_ASAP7_75t_L]
set tie_high    [require_cells TIEHIx1_ASAP7_75t_L]
set tap_cell    [require_physical TAPCELL_ASAP7_75t_L]
set port_buffer [require_cells BUFx2_ASAP7_75t_L]
set clock_buffers [require_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
                                  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
                                  BUFx24_ASAP7_75t_L}]
set clock_inverters [require_cells {INVx2_ASAP7_75t_L INVx4_ASAP7_75t_L
                                    INVx8_ASAP7_75t_L INVx13_ASAP7_75t_L}]
set clock_gate  [require_cells ICGx1_ASAP7_75t_L]
set filler_cells [require_physical {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
                                 DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                                 DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L
                                 DECAPx10_ASAP7_75t_L}]

foreach cell [concat $clock_buffers $clock_inverters] {
    if {![string match *_ASAP7_75t_L $cell] || ![regexp {^(BUF|INV)} $cell]} {
        fail "clock cell $cell is not an LVT buffer or inverter"
    }
    if {[lsearch -exact $dont_use $cell] >= 0} { fail "clock cell $cell is barred" }
}

# ============================================================================
# Layer RC
# ============================================================================

set rc_source [file join $platform setRC.tcl]
set layer_rows {}
set via_rows {}
foreach line [split [read_text $rc_source] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer resistance capacitance]} {
        lappend layer_rows [list $layer $resistance $capacitance platform]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via resistance]} {
        lappend via_rows [list $via $resistance]
    } elseif {[regexp {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> resistance capacitance]} {
        set signal_rc [list $resistance $capacitance]
    }
}
if {[llength $layer_rows] != 7 || [llength $via_rows] != 8 || ![info exists signal_rc]} {
    fail "$rc_source did not give M1 to M7, V1 to V8 and the signal wire"
}

# M8 and M9 carry only the power mesh. The platform gives them no
# resistance, which stops the grid analysis, so the extraction rules' sheet
# values are used and the capacitance of M7 is repeated.
set m7_capacitance [lindex [lindex $layer_rows 6] 2]
lappend layer_rows [list M8 8.4E-03 $m7_capacitance rcx_rules]
lappend layer_rows [list M9 8.9E-03 $m7_capacitance rcx_rules]
if {![file exists [file join $platform rcx_patterns.rules]]} {
    fail "the extraction rules are missing"
}

# Fitted values replace the platform's where its median estimate was more
# than 2.5% (half the correlation limit) from OpenRCX at a level that routes
# signals on the layer. They were fitted on the routed nets of both levels
# of the lead block (runs R09 and R10, measured again on R17 and R18) by
# make fit-layer-rc, each value set so that the median ratios of both
# levels lie evenly about one. A dash
# keeps the platform's value. M7 capacitance rests on 13 nets.
set fitted_rc {
    M2  {2.992E-02  1.743E-01}
    M3  {3.157E-02  1.728E-01}
    M4  {1.818E-02  1.873E-01}
    M5  {-          1.689E-01}
    M6  {-          2.029E-01}
    M7  {-          1.208E-01}
}
set fitted_rows {}
foreach row $layer_rows {
    lassign $row layer resistance capacitance origin
    if {[dict exists $fitted_rc $layer]} {
        lassign [dict get $fitted_rc $layer] fitted_resistance fitted_capacitance
        set sources {}
        if {$fitted_resistance ne "-"} {
            set resistance $fitted_resistance
            lappend sources R
        }
        if {$fitted_capacitance ne "-"} {
            set capacitance $fitted_capacitance
            lappend sources C
        }
        set origin "fitted [join $sources {, }]"
    }
    lappend fitted_rows [list $layer $resistance $capacitance $origin]
}
set layer_rows $fitted_rows

# A layer's capacitance depends on how densely a level routes its
# neighbours, so each signal layer range takes its own values on the layers
# that it routes, the values above serving any other layer and range. Each
# is the layer's direct figure, the summed R and C of every extracted
# segment of the level's routed signal wire on the layer over its length,
# from make fit-layer-rc on run R32 (make signoff at commit 6c020ed, whose
# flow is that of 916c189), each level on its final database: the
# partition for M2-M5, the top for M2-M7. At the top the nets of 100 um or
# more now run on M6 and M7 alone, which gave M7 a planned 32,462 um where
# it had carried the 2,305, 1,788 and 2,295 um that the router left on it
# in R32, R34 and R37, and took long wire off M4 and M5. The top's M2-M7
# values were judged on the extracted routes of that change (trial R39, on
# R37's databases): M2, M3, M6 and M7 held within 3.4% and keep their
# values (M7's being the pooled figure of R32, R34 and R37), and M4 and M5,
# whose C moved by 6.4% and 17.9%, take the trial's direct figures.
set range_rc {
    M2-M5 {
        M2  {3.103E-02  1.831E-01}
        M3  {3.201E-02  1.791E-01}
        M4  {1.837E-02  1.853E-01}
        M5  {1.906E-02  1.937E-01}
    }
    M2-M7 {
        M2  {3.047E-02  1.743E-01}
        M3  {3.207E-02  1.600E-01}
        M4  {1.821E-02  1.842E-01}
        M5  {1.911E-02  1.451E-01}
        M6  {1.190E-02  1.986E-01}
        M7  {1.252E-02  1.742E-01}
    }
}

# The signal average depends on which layers a level routes on, so it is
# fitted for each signal layer range (run R32 for M2-M5, trial R39 for
# M2-M7, on the same databases as the layer values), the platform's value
# serving any other range. At the top the nets split between M2 and M3 at
# about 30 ohm/um and M4 to M7 at 12 to 19, so its median R moves with the
# share of long nets on M6 and M7. One clock average serves every level:
# the median clock net is a leaf net with its pin access on M2 and M3. It
# was fitted on R09 and R10 and held within 2.0% until the long nets left
# M4 and M5 at the top, where its C then read 1.051 of extraction in trial
# R39. It now takes the value that puts R37's quadrant and R39's top within
# 1.5% of extraction each.
set fitted_signal_rc {
    M2-M5  {2.867E-02  1.870E-01}
    M2-M7  {2.348E-02  1.769E-01}
}
set clock_rc {3.076E-02 1.682E-01}

# Wire load model of the synthesized netlist for each signal layer range:
# the mean routed length (um) of a net by its number of sinks, and the
# slope beyond the table, from the same runs and target. The length is held
# from falling as the sinks rise, and R and C per um are the range's signal
# values.
set wire_load_tables {
    M2-M5 {
        slope 1.24
        lengths {1 2.9 2 15.0 8 17.0 9 26.4 20 50.7}
    }
    M2-M7 {
        slope 0.65
        lengths {1 9.5 2 15.2 3 18.3 7 22.3 9 29.2 10 31.3 11 39.0 13 41.1 20 43.2}
    }
}
set wire_load_library fitted_wire_load
set wire_lib "/* Generated by flow/lib/make_setup.tcl */\n"
append wire_lib "library ($wire_load_library) \{\n"
append wire_lib "  time_unit : \"1ps\" ;\n  voltage_unit : \"1V\" ;\n  current_unit : \"1mA\" ;\n"
append wire_lib "  pulling_resistance_unit : \"1kohm\" ;\n  capacitive_load_unit (1,ff) ;\n"
dict for {range table} $wire_load_tables {
    if {![dict exists $fitted_signal_rc $range]} { fail "wire load range $range has no signal value" }
    lassign [dict get $fitted_signal_rc $range] resistance capacitance
    append wire_lib "  wire_load (\"$range\") \{\n"
    append wire_lib "    resistance : $resistance ;\n    capacitance : $capacitance ;\n"
    append wire_lib "    slope : [dict get $table slope] ;\n"
    set length 0
    set steps [dict get $table lengths]
    for {set sinks 1} {$sinks <= 20} {incr sinks} {
        if {[dict exists $steps $sinks]} { set length [dict get $steps $sinks] }
        append wire_lib "    fanout_length ($sinks, $length) ;\n"
    }
    append wire_lib "  \}\n"
}
append wire_lib "\}\n"
write_text [file join $output wire_load.lib] $wire_lib

set rc_files [list layer_rc $layer_rows]
dict for {range values} $range_rc {
    set rows {}
    foreach row $layer_rows {
        lassign $row layer resistance capacitance origin
        if {[dict exists $values $layer]} {
            lassign [dict get $values $layer] resistance capacitance
            set origin "fitted for $range"
        }
        lappend rows [list $layer $resistance $capacitance $origin]
    }
    lappend rc_files layer_rc_$range $rows
}
set rc_table ""
foreach {name rows} $rc_files {
    set rc_tcl "# Generated by flow/lib/make_setup.tcl from $rc_source\n"
    append rc_tcl "# Resistance in kohm/um, capacitance in fF/um\n"
    append rc_table "$name.tcl\n"
    append rc_table [format "%-6s %-14s %-14s %s\n" layer kohm_per_um ff_per_um source]
    foreach row $rows {
        lassign $row layer resistance capacitance origin
        append rc_tcl [format "set_layer_rc -layer %-3s -resistance %-12s -capacitance %s\n" \
            $layer $resistance $capacitance]
        append rc_table [format "%-6s %-14s %-14s %s\n" $layer $resistance $capacitance $origin]
    }
    foreach row $via_rows {
        lassign $row via resistance
        append rc_tcl [format "set_layer_rc -via %-3s -resistance %s\n" $via $resistance]
        append rc_table [format "%-6s %-14s %-14s %s\n" $via $resistance - platform]
    }
    append rc_table "\n"
    write_text [file join $output $name.tcl] $rc_tcl
}
write_text [file join $output layer_rc.txt] $rc_table

# ============================================================================
# Macros
# ============================================================================

set macros [lrange $argv 1 end]
foreach macro $macros {
    foreach kind {lef lib} directory {lef lib/NLDM} {
        set path [file join $platform $directory $macro.$kind]
        if {![file exists $path]} { fail "$path is missing" }
        dict set macro_views $macro $kind $path
    }
}

# ============================================================================
# Set-up file
# ============================================================================

proc tcl_list {name values} {
    set text "set setup($name) \{\n"
    foreach value $values { append text "    $value\n" }
    append text "\}\n"
    return $text
}

set lefs [list [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef] \
               [file join $platform lef asap7sc7p5t_28_SL_1x_220121a.lef]]
set tech_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach path [concat $lefs [list $tech_lef]] {
    if {![file exists $path]} { fail "$path is missing" }
}

set text "# Generated by flow/lib/make_setup.tcl from $platform and $kit\n\n"
append text "# Kit\n"
append text "set setup(platform)     $platform\n"
append text "set setup(kit)          $kit\n"
append text "set setup(tech_lef)     $tech_lef\n"
append text [tcl_list cell_lefs $lefs]
append text "set setup(site)         asap7sc7p5t\n"
append text "set setup(tracks)       [file join $platform openRoad make_tracks.tcl]\n"
append text "set setup(rcx_rules)    [file join $platform rcx_patterns.rules]\n"
append text "set setup(layer_rc)     [file join $output layer_rc.tcl]\n"
append text "set setup(gds)          [list [list [file join $platform gds asap7sc7p5t_28_L_220121a.gds] [file join $platform gds asap7sc7p5t_28_SL_220121a.gds]]]\n\n"

append text "# Corners\n"
append text "set setup(corners)      {SS TT FF}\n"
append text "set setup(slow)         SS\n"
append text "set setup(typical)      TT\n"
append text "set setup(fast)         FF\n"
foreach corner $corners {
    append text "set setup(lib,$corner)       [file join $output asap7_$corner.lib]\n"
}
append text "\n# Macros, typical view only\n"
dict for {macro views} $macro_views {
    append text "set setup(lef,$macro) [dict get $views lef]\n"
    append text "set setup(lib,$macro) [dict get $views lib]\n"
}
append text "set setup(macros)       [list $macros]\n\n"

append text "# Cell lists\n"
append text [tcl_list dont_use $dont_use]
append text [tcl_list synthesis_dont_use $synthesis_dont_use]
append text "set setup(scan_map)     [list $scan_map]\n"
append text [tcl_list hold_cells $hold_cells]
append text "set setup(tie_low)      {$tie_low L}\n"
append text "set setup(tie_high)     {$tie_high H}\n"
append text "set setup(tap_cell)     $tap_cell\n"
append text "set setup(port_buffer)  $port_buffer\n"
append text [tcl_list clock_buffers $clock_buffers]
append text "set setup(clock_root)   BUFx24_ASAP7_75t_L\n"
append text [tcl_list clock_inverters $clock_inverters]
append text "set setup(clock_gate)   $clock_gate\n"
append text [tcl_list filler_cells $filler_cells]
append text "\n# Threshold flavours\n"
append text "set setup(lvt_pattern)  *_ASAP7_75t_L\n"
append text "set setup(slvt_pattern) *_ASAP7_75t_SL\n"
append text "set setup(slvt_limit)   0.25\n\n"

# Margins of a new block until it is fitted: each is the largest amount by
# which the stage's setup slack exceeded extracted slack over the 200 worst
# endpoints of the lead block (runs R17 and R18, or R09 and R10 where that
# is larger), rounded up to 5 ps. A level's own fit (block(margin,STAGE))
# replaces them. The 10 ps that the judge allows is not taken off, because
# the clock tree and route margins are repair targets.
append text "# Setup margins by stage, ps\n"
append text "set setup(margin,synthesis)  150\n"
append text "set setup(margin,placement)  275\n"
append text "set setup(margin,clock)      135\n"
append text "set setup(margin,route)      95\n"
append text "set setup(margin,hold)       20\n\n"
append text "# Slew and capacitance margins of the repairs before the ECO round, percent\n"
append text "set setup(margin,slew)       20\n"
append text "set setup(margin,capacitance) 20\n\n"

append text "# Wire estimates\n"
append text "set setup(signal_rc)    {$signal_rc}\n"
dict for {range values} $fitted_signal_rc {
    append text "set setup(signal_rc,$range) {$values}\n"
}
dict for {range values} $range_rc {
    append text "set setup(layer_rc,$range) [file join $output layer_rc_$range.tcl]\n"
}
append text "set setup(clock_rc)     {$clock_rc}\n"
append text "set setup(wire_load)    [file join $output wire_load.lib]\n"
append text "set setup(wire_load_library) $wire_load_library\n"
write_text [file join $output setup.tcl] $text

set summary "Generated by flow/lib/make_setup.tcl\n\n"
append summary [format "%-22s %s\n" "corners" $corners]
append summary [format "%-22s %d\n" "cells per corner" [llength $all_cells]]
append summary [format "%-22s %d\n" "dont_use" [llength $dont_use]]
append summary [format "%-22s %d\n" "synthesis dont_use" [llength $synthesis_dont_use]]
append summary [format "%-22s %s\n" "hold cells" [join $hold_cells]]
append summary [format "%-22s %s\n" "clock cells" [join [concat $clock_buffers $clock_inverters]]]
append summary "\n$rc_table"
write_text [file join $output summary.txt] $summary
puts "make_setup: wrote [file join $output setup.tcl]"
