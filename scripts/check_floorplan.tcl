# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================

set failed 0

proc report {verdict item figure} {
    global failed
    if {$verdict ne "PASS"} { set failed 1 }
    puts [format "%-4s  %-22s %s" $verdict $item $figure]
}

proc verdict {ok} { expr {$ok ? "PASS" : "FAIL"} }

proc plain {name} { string map {\\ {}} $name }

proc um {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}

# A macro's signal pins face the side that holds most of their shapes.
proc pin_side {instance} {
    set box [$instance getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set west 0
    set east 0
    foreach iterm [$instance getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        if {([$pin xMin] + [$pin xMax]) / 2.0 < $centre} { incr west } else { incr east }
    }
    if {$west && !$east} { return west }
    if {$east && !$west} { return east }
    return mixed
}

# Edge of the die that a port's shapes touch
proc port_edge {bterm} {
    global die
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] <= [$die xMin]} { lappend edges west }
            if {[$box xMax] >= [$die xMax]} { lappend edges east }
            if {[$box yMin] <= [$die yMin]} { lappend edges south }
            if {[$box yMax] >= [$die yMax]} { lappend edges north }
        }
    }
    set edges [lsort -unique $edges]
    if {[llength $edges] == 1} { return [lindex $edges 0] }
    if {![llength $edges]} { return none }
    return [join $edges +]
}

proc port_centre {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Drivers of a net, skipping buffers and inverters: {kind object inversions}
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || $net eq ""} { return [list open {} $inversions] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm $inversions] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return [list open {} $inversions] }
        set instance [$driver getInst]
        set master [[$instance getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[$instance findITerm A] getNet]
        } elseif {[regexp {^INV} $master]} {
            set net [[$instance findITerm A] getNet]
            incr inversions
        } else {
            return [list pin $driver $inversions]
        }
    }
    return [list open {} $inversions]
}

# Offset in x of a port from the hardened block pin that drives it, or
# empty where no such pin drives it
proc driver_offset {bterm} {
    lassign [source_of [$bterm getNet]] kind object
    if {$kind ne "pin" || ![[[$object getInst] getMaster] isBlock]} { return "" }
    lassign [port_centre $bterm] x
    set box [$object getBBox]
    return [expr {$x - ([$box xMin] + [$box xMax]) / 2.0}]
}

# Anything that cannot be read fails the check.
if {[catch {

# ============================================================================
# Database and settings
# ============================================================================

set level $::env(CHECK_LEVEL)
set odb   $::env(CHECK_ODB)
if {![file exists $odb]} { error "no database $odb" }
read_db $odb
source flow/$level/setup.tcl

# Layer limits from the level's locked limits
set limits_file signoff/$level.limits.toml
if {![file exists $limits_file]} { error "no limits file $limits_file" }
set channel [open $limits_file]
set table ""
set routing [dict create]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*\[+([^]]+)\]+\s*$} $line -> table]} continue
    if {$table eq "routing" && [regexp {^\s*(\w+)\s*=\s*"([^"]*)"} $line -> key value]} {
        dict set routing $key $value
    }
}
close $channel
if {![dict exists $routing top_layer]} { error "$limits_file sets no routing top_layer" }

# Clocks and their ports from the mission-mode constraints
set clocks {}
set channel [open $block(sdc,func)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*create_clock\s.*-name\s+(\S+).*get_ports\s+([^]\s]+)\]} $line -> name port]} {
        lappend clocks $name $port
    }
}
close $channel
if {![llength $clocks]} { error "$block(sdc,func) creates no clock" }

set chip_block [ord::get_db_block]
set dbu  [$chip_block getDefUnits]
set die  [$chip_block getDieArea]
set core [$chip_block getCoreArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set halo [expr {round($block(macro_halo) * $dbu)}]

set srams {}
set hard_blocks {}
set cells {}
foreach instance [$chip_block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock]} {
        if {[$master getName] in $block(hard_blocks)} {
            lappend hard_blocks $instance
        } else {
            lappend srams $instance
        }
    } else {
        lappend cells $instance
    }
}
if {![llength $srams]} { error "no SRAM in $odb" }

set unplaced 0
foreach instance $cells {
    if {![$instance isPlaced]} { incr unplaced }
}
if {$unplaced} { error "$unplaced standard cells are not placed" }

# Hardened copies in index order
set indexed {}
foreach instance $hard_blocks {
    if {![regexp {(\d+)$} [plain [$instance getName]] -> index]} {
        error "[plain [$instance getName]] has no index"
    }
    lappend indexed [list $index $instance]
}
set hard_blocks [lmap entry [lsort -integer -index 0 $indexed] {lindex $entry 1}]

puts "check_floorplan: $level from $odb"

# ============================================================================
# Utilization
# ============================================================================

# Standard cells over the core that macros and their halos leave free, held
# to the placer's target density
set cell_area 0.0
set fixed_area 0.0
foreach instance $cells {
    set master [$instance getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set fixed_area [expr {$fixed_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set macro_area 0.0
set blocked_area 0.0
foreach instance [concat $srams $hard_blocks] {
    set box [$instance getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
    set margin [expr {$instance in $srams ? $halo : 0}]
    set x1 [expr {max([$box xMin] - $margin, [$core xMin])}]
    set y1 [expr {max([$box yMin] - $margin, [$core yMin])}]
    set x2 [expr {min([$box xMax] + $margin, [$core xMax])}]
    set y2 [expr {min([$box yMax] + $margin, [$core yMax])}]
    set blocked_area [expr {$blocked_area + double($x2 - $x1) * ($y2 - $y1)}]
}
set density [expr {$cell_area / ($core_area - $blocked_area - $fixed_area)}]
set utilization [expr {($cell_area + $fixed_area + $macro_area) / $core_area}]
report [verdict [expr {$density <= $block(place_density)}]] "cell density" \
    [format "%.1f%% of the free core, target %.0f%% (core %.1f%% with macros)" \
        [expr {100 * $density}] [expr {100 * $block(place_density)}] [expr {100 * $utilization}]]

# The specification's starting utilization: synthesized cells of both levels
# and all SRAMs over the top's core
if {$level eq "mossbank"} {
    set synthesized 0.0
    foreach {report copies} [list $::env(CHECK_QUADRANT_STAT) 4 $::env(CHECK_TOP_STAT) 1] {
        set channel [open $report]
        set text [read $channel]
        close $channel
        if {![regexp {Chip area for module '\\[^']+': ([0-9.]+)} $text -> area]} {
            error "$report has no chip area"
        }
        set synthesized [expr {$synthesized + $copies * $area}]
    }
    set start [expr {100 * $synthesized / ($core_area / $dbu / $dbu)}]
    report [verdict [expr {abs($start - 53.0) <= 1.0}]] "start utilization" \
        [format "%.1f%% at the top outline, specification 53%% +-1" $start]
}

# ============================================================================
# Keep-outs
# ============================================================================

# Halos: no standard cell within the halo of an SRAM
set intruders {}
foreach instance $cells {
    set c [$instance getBBox]
    foreach sram $srams {
        set m [$sram getBBox]
        if {[$c xMin] < [$m xMax] + $halo && [$c xMax] > [$m xMin] - $halo &&
            [$c yMin] < [$m yMax] + $halo && [$c yMax] > [$m yMin] - $halo} {
            lappend intruders [plain [$instance getName]]
        }
    }
}
report [verdict [expr {$halo > 0 && ![llength $intruders]}]] "halos" \
    "[um $halo] um around [llength $srams] SRAMs, [llength $intruders] cells inside[expr {[llength $intruders] ? ", first [lindex $intruders 0]" : ""}]"

# Channel mouths: each end of a channel that opens onto rows needs a
# blockage across it. In the quadrant the channels are the gaps between
# facing SRAM pairs. At the top they are the gaps east of the quadrants,
# whose mouths face the spine. The image buffers there face each other
# across the record decoder, which is a placement region and no channel.
set sorted {}
foreach sram $srams { lappend sorted [list [[$sram getBBox] xMin] $sram] }
set sorted [lsort -integer -index 0 $sorted]
set channels {}
for {set index 0} {$index + 1 < [llength $sorted] && ![llength $hard_blocks]} {incr index 2} {
    set west [[lindex $sorted $index 1] getBBox]
    set east [[lindex $sorted [expr {$index + 1}] 1] getBBox]
    set y1 [expr {max([$west yMin], [$east yMin])}]
    set y2 [expr {min([$west yMax], [$east yMax])}]
    lappend channels [list [$west xMax] [$east xMin] $y1 south]
    lappend channels [list [$west xMax] [$east xMin] $y2 north]
}
if {[llength $hard_blocks]} {
    set gap [expr {round($block(quadrant_channel) * $dbu)}]
    foreach quadrant $hard_blocks {
        set box [$quadrant getBBox]
        lappend channels [list [$box xMax] [expr {[$box xMax] + $gap}] [$box yMin] south]
    }
}
set open_mouths {}
set mouths 0
set reach [expr {round(5.0 * $dbu)}]
foreach channel $channels {
    lassign $channel x1 x2 end side
    # An end within 5 um of the core edge opens onto no rows.
    if {$side eq "north" && [$core yMax] - $end < $reach} continue
    if {$side eq "south" && $end - [$core yMin] < $reach} continue
    incr mouths
    set covered 0
    foreach blockage [$chip_block getBlockages] {
        set b [$blockage getBBox]
        set overlap [expr {min([$b xMax], $x2) - max([$b xMin], $x1)}]
        if {$overlap < ($x2 - $x1) / 2} continue
        if {$side eq "south" && [$b yMin] <= $end + $dbu / 2 && [$b yMax] > $end} { set covered 1 }
        if {$side eq "north" && [$b yMax] >= $end - $dbu / 2 && [$b yMin] < $end} { set covered 1 }
    }
    if {!$covered} { lappend open_mouths "$side end of [um $x1]-[um $x2] at y [um $end]" }
}
report [verdict [expr {$mouths > 0 && ![llength $open_mouths]}]] "channel mouths" \
    "[expr {$mouths - [llength $open_mouths]}] of $mouths mouths blocked[expr {[llength $open_mouths] ? ", open: [join $open_mouths {; }]" : ""}]"

# ============================================================================
# Quadrant row and channels
# ============================================================================

# The copies stand in one row right under the strip of port buffers at the
# north core edge, in index order from west to east.
if {[llength $hard_blocks]} {
    set row {}
    foreach instance $hard_blocks { lappend row [list [[$instance getBBox] xMin] $instance] }
    set row [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
    set faults {}
    set bottom [[[lindex $row 0] getBBox] yMin]
    set highest 0
    foreach instance $row {
        set box [$instance getBBox]
        if {[$box yMin] != $bottom} { lappend faults "[plain [$instance getName]] at y [um [$box yMin]]" }
        set highest [expr {max($highest, [$box yMax])}]
    }
    if {$row ne $hard_blocks} {
        lappend faults "west to east [join [lmap instance $row {plain [$instance getName]}] {, }]"
    }
    # The strip of rows stays clear of the copies' halo, so the row stands
    # lower by the halo, rounded down to the copies' grid.
    set strip [expr {[$core yMax] - $highest}]
    set grid_y [lindex [dict get $block(macro_grid) [[[lindex $row 0] getMaster] getName]] 1]
    set gap [expr {$block(port_strip) + $block(macro_halo)}]
    set expected [expr {round(ceil($gap / $grid_y - 1e-9) * $grid_y * $dbu)}]
    if {$strip != $expected} { lappend faults "not right under the strip and its halo ([um $expected] um)" }
    report [verdict [expr {![llength $faults]}]] "quadrant row" \
        "[llength $row] copies at y [um $bottom], [um $strip] um under the core edge, strip $block(port_strip) um[expr {[llength $faults] ? ", [join $faults {, }]" : ""}]"

    # Each channel, from a copy to the next one or to the first SRAM east
    # of the row that shares its rows, is at most the specification's 12 um.
    set last [[lindex $row end] getBBox]
    set east ""
    foreach sram $srams {
        set box [$sram getBBox]
        if {[$box xMin] < [$last xMin] || [$box yMax] <= [$last yMin] || [$box yMin] >= [$last yMax]} continue
        if {$east eq "" || [$box xMin] < [[$east getBBox] xMin]} { set east $sram }
    }
    if {$east ne ""} { lappend row $east }
    for {set index 0} {$index < [llength $hard_blocks]} {incr index} {
        set west [lindex $row $index]
        set neighbour [lindex $row [expr {$index + 1}]]
        if {$neighbour eq ""} {
            report FAIL "channel $index" "no SRAM east of [plain [$west getName]] shares its rows"
            continue
        }
        set width [expr {[[$neighbour getBBox] xMin] - [[$west getBBox] xMax]}]
        report [verdict [expr {$width > 0 && $width <= round(12.0 * $dbu)}]] "channel $index" \
            "[um $width] um, [plain [$west getName]] to [plain [$neighbour getName]], specification at most 12 um[expr {$width <= 0 ? ", overlapping" : ""}]"
    }
}

# ============================================================================
# Pin sides
# ============================================================================

# Each port group and the edge that the floorplan gives it
if {$level eq "mossbank_quadrant"} {
    set rules {
        {tile_*}                                  north  {}
        {link_*}                                  south  {}
        {command_*}                               south  {}
        {clk rst_n}                               south  centre
        {scan_*}                                  south  {}
        {ring_in_* ring_clk ring_rst_n}           west   {}
        {ring_out_*}                              east   {}
    }
} else {
    set rules {
        {tile_*}                                  north  above_driver
        {axi_* switch_*}                          south  east_part
        {ring_in_* ring_out_* ring_clk ring_rst_n} west  {}
        {scan_*}                                  west   {}
        {clk rst_n}                               {south east} southeast
    }
}
set ruled [dict create]
foreach {patterns edges place} $rules {
    set misplaced {}
    set count 0
    foreach bterm [$chip_block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [plain [$bterm getName]]
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set hit 1 }
        }
        if {!$hit || [dict exists $ruled $name]} continue
        dict set ruled $name 1
        incr count
        set edge [port_edge $bterm]
        lassign [port_centre $bterm] x y
        set ok [expr {$edge in $edges}]
        set detail ""
        switch -- $place {
            centre    { set ok [expr {$ok && abs($x - ([$die xMin] + $die_width / 2.0)) <= 0.05 * $die_width}] }
            east_part { set ok [expr {$ok && $x >= [$die xMin] + 2.0 * $die_width / 3.0}] }
            southeast { set ok [expr {$ok && ([$die xMax] - $x) + ($y - [$die yMin]) <= 10.0 * $dbu}] }
            above_driver {
                # Right above its quadrant pin: within one track of the pin's layer
                set offset [driver_offset $bterm]
                set pitch [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getPitch]
                if {$offset eq ""} {
                    set ok 0
                    set detail ", driven by no quadrant pin"
                } elseif {abs($offset) > $pitch} {
                    set ok 0
                    set detail ", [um $offset] um off its quadrant pin"
                }
            }
        }
        if {!$ok} { lappend misplaced "$name on $edge at ([um $x] [um $y])$detail" }
    }
    set where [join $edges " or "]
    if {$place ne ""} { append where ", [string map {_ { }} [string map {above_driver {above its quadrant pin}} $place]]" }
    report [verdict [expr {$count && ![llength $misplaced]}]] "pins [lindex $patterns 0]" \
        "$count ports, $where[expr {[llength $misplaced] ? ", wrong: [lindex $misplaced 0][expr {[llength $misplaced] > 1 ? " and [expr {[llength $misplaced] - 1}] more" : ""}]" : ""}]"
}
set unruled {}
foreach bterm [$chip_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $ruled [plain [$bterm getName]]]} { lappend unruled [plain [$bterm getName]] }
}
report [verdict [expr {![llength $unruled]}]] "pins without a rule" "[llength $unruled][expr {[llength $unruled] ? ", first [lindex $unruled 0]" : ""}]"

# ============================================================================
# Macros
# ============================================================================

# SRAMs in facing pairs from west to east: the west one's pins face east.
foreach entry $sorted {
    set instance [lindex $entry 1]
    set index [lsearch -exact [lmap item $sorted {lindex $item 1}] $instance]
    set facing [expr {$index % 2 ? "west" : "east"}]
    lappend expected_side $instance $facing
}
foreach instance [concat $srams $hard_blocks] {
    set name [plain [$instance getName]]
    set master [[$instance getMaster] getName]
    set box [$instance getBBox]
    set orientation [$instance getOrient]
    lassign [dict get $block(macro_grid) $master] grid_x grid_y
    set faults {}
    if {$instance in $hard_blocks} {
        set allowed {R0}
        set side "-"
    } else {
        set allowed $block(macro_orientations)
        set side [pin_side $instance]
        set want [dict get $expected_side $instance]
        if {$side ne $want} { lappend faults "pins face $side, floorplan $want" }
    }
    if {$orientation ni $allowed} { lappend faults "orientation $orientation" }
    if {[$box xMin] % round($grid_x * $dbu) || [$box yMin] % round($grid_y * $dbu)} {
        lappend faults "off the $grid_x x $grid_y grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    report [verdict [expr {![llength $faults]}]] "macro $name" \
        "$orientation, pins $side, at ([um [$box xMin]] [um [$box yMin]])[expr {[llength $faults] ? ", [join $faults {, }]" : ""}]"
}

# ============================================================================
# Scan chains
# ============================================================================

# Clock domains: each clock port traced through buffers, inverters and clock
# gates to the flop clock pins
set domain [dict create]
foreach {clock port} $clocks {
    set bterm [$chip_block findBTerm $port]
    if {$bterm eq "NULL" || $bterm eq ""} { error "no port $port" }
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set instance [$iterm getInst]
            set master [[$instance getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV|HB)} $master]} {
                lappend nets [[$instance findITerm Y] getNet]
            } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
                lappend nets [[$instance findITerm GCLK] getNet]
            } elseif {[regexp {^(DFF|SDF)} $master] && $pin eq "CLK"} {
                dict set domain [$instance getName] $clock
            }
        }
    }
}

# Every flop is a scan flop except synchronizer first stages and the reset
# synchronizers, whose flops have an asynchronous clear.
set flops 0
set first_stages [dict create]
set reset_flops 0
set unscanned {}
set scan_flops [dict create]
foreach instance $cells {
    set master [[$instance getMaster] getName]
    if {![regexp {^(DFF|SDF)} $master]} continue
    incr flops
    set name [$instance getName]
    if {[string match *first_stage* [plain $name]]} {
        dict set first_stages $name 1
    } elseif {[regexp {^DFFASR} $master]} {
        incr reset_flops
    } elseif {![regexp {^SDFH} $master]} {
        lappend unscanned [plain $name]
    }
    if {[regexp {^SDFH} $master] && ![dict exists $first_stages $name]} {
        dict set scan_flops $name 1
    }
}
report [verdict [expr {$flops && ![llength $unscanned]}]] "scan flops" \
    "$flops flops, [dict size $scan_flops] on SDFH, [dict size $first_stages] first stages and $reset_flops reset synchronizer flops exempt, [llength $unscanned] others unscanned[expr {[llength $unscanned] ? ": [join [lrange $unscanned 0 3] {, }][expr {[llength $unscanned] > 4 ? " ..." : ""}]" : ""}]"

# Chains are numbered through each hardened copy's scan ports in turn, and
# then come the level's own, one for each clock in the order in which the
# constraints create the clocks.
set chain_plan {}
foreach instance $hard_blocks {
    set ports {}
    foreach mterm [[$instance getMaster] getMTerms] {
        if {[regexp {^scan_out\[(\d+)\]$} [plain [$mterm getName]] -> port]} { lappend ports $port }
    }
    foreach port [lsort -integer $ports] {
        lappend chain_plan [list [llength $chain_plan] hard $instance $port]
    }
}
foreach {clock port} $clocks {
    lappend chain_plan [list [llength $chain_plan] $clock {} {}]
}

# Chains traced back from each scan output to a scan input
set chained [dict create]
foreach entry $chain_plan {
    lassign $entry chain clock copy port
    set bterm [$chip_block findBTerm "scan_out\\\[$chain\\\]"]
    if {$bterm eq "NULL" || $bterm eq ""} { set bterm [$chip_block findBTerm "scan_out\[$chain\]"] }
    if {$bterm eq "NULL" || $bterm eq ""} {
        report FAIL "chain $chain" "no port scan_out\[$chain\]"
        continue
    }
    lassign [source_of [$bterm getNet]] kind object inversions
    set members {}
    set faults {}
    set domains [dict create]
    set start ""
    while {$kind eq "pin"} {
        set instance [$object getInst]
        set name [$instance getName]
        set master [[$instance getMaster] getName]
        if {$clock eq "hard"} {
            if {$instance ne $copy || [plain [[$object getMTerm] getName]] ne "scan_out\[$port\]"} {
                lappend faults "driven by [plain $name]/[plain [[$object getMTerm] getName]]"
                break
            }
            set through [$instance findITerm "scan_in\[$port\]"]
            if {$through eq "NULL" || $through eq ""} { set through [$instance findITerm "scan_in\\\[$port\\\]"] }
            lappend members $instance
            lassign [source_of [$through getNet]] kind object more
            incr inversions $more
            continue
        }
        if {[regexp {^TIE} $master]} {
            lappend faults "not stitched, [expr {[llength $members] ? "SI of [plain [[lindex $members end] getName]]" : "scan_out\[$chain\]"}] is tied"
            break
        }
        if {![regexp {^SDFH} $master] || [[$object getMTerm] getName] ne "QN"} {
            lappend faults "reaches [plain $name]/[[$object getMTerm] getName] ($master)"
            break
        }
        if {[dict exists $chained $name]} {
            lappend faults "[plain $name] is on two chains"
            break
        }
        dict set chained $name 1
        lappend members $instance
        incr inversions
        if {[dict exists $first_stages $name]} { lappend faults "holds first stage [plain $name]" }
        if {[dict exists $domain $name]} {
            dict incr domains [dict get $domain $name]
        } else {
            dict incr domains unclocked
        }
        lassign [source_of [[$instance findITerm SI] getNet]] kind object more
        incr inversions $more
    }
    if {$kind eq "port"} {
        set start [plain [$object getName]]
        if {$start ne "scan_in\[$chain\]"} { lappend faults "starts at $start" }
    } elseif {$kind eq "open"} {
        lappend faults "open"
    } elseif {$kind eq "pin" && ![llength $faults]} {
        lappend faults "not stitched"
    }
    if {$clock ne "hard" && [llength $members]} {
        if {[dict size $domains] != 1 || ![dict exists $domains $clock]} {
            lappend faults "domains [join [lmap {d n} $domains {list $d $n}] {, }], expected $clock"
        }
        if {[llength $members] && [dict exists $first_stages [[lindex $members 0] getName]]} {
            lappend faults "ends on a first stage"
        }
    }
    set length [llength $members]
    set ends [expr {$length ? ", last [plain [[lindex $members 0] getName]], first [plain [[lindex $members end] getName]]" : ""}]
    if {$clock eq "hard"} {
        set figure "through [plain [$copy getName]] scan port $port"
    } else {
        set figure "$clock, $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]$ends"
    }
    report [verdict [expr {![llength $faults]}]] "chain $chain" \
        "$figure[expr {[llength $faults] ? ", [join $faults {, }]" : ""}]"
}
set left_out 0
foreach name [dict keys $scan_flops] {
    if {![dict exists $chained $name]} { incr left_out }
}
set outputs 0
foreach bterm [$chip_block getBTerms] {
    if {[string match {scan_out*} [plain [$bterm getName]]]} { incr outputs }
}
report [verdict [expr {!$left_out && $outputs == [llength $chain_plan]}]] "chain coverage" \
    "[dict size $chained] of [dict size $scan_flops] scan flops on a chain, $left_out left out, $outputs scan outputs for [llength $chain_plan] chains"

# ============================================================================
# Routing layers
# ============================================================================

set tech [[ord::get_db] getTech]
set limit [dict get $routing top_layer]
set limit_level [[$tech findLayer $limit] getRoutingLevel]
set signal_top [lindex [split $block(signal_layers) -] end]
set clock_top [lindex [split $block(clock_layers) -] end]
set stored [$chip_block getMaxRoutingLayer]
set settings_ok [expr {$signal_top eq $limit &&
    [[$tech findLayer $clock_top] getRoutingLevel] <= $limit_level && $stored > 0 && $stored <= $limit_level}]
report [verdict $settings_ok] "routing layer setting" \
    "signals to $signal_top, clock to $clock_top, database to M$stored, specification $limit"

set high_pins {}
foreach bterm [$chip_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
                lappend high_pins "[plain [$bterm getName]] on [[$box getTechLayer] getName]"
            }
        }
    }
}
report [verdict [expr {![llength $high_pins]}]] "pin layers" \
    "[llength $high_pins] signal pins above $limit[expr {[llength $high_pins] ? ", first [lindex $high_pins 0]" : ""}]"

set high_shapes 0
set first_high ""
foreach net [$chip_block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
                incr high_shapes
                if {$first_high eq ""} { set first_high "[plain [$net getName]] on [$layer getName]" }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} continue
            set layer [$decoder getLayer]
            if {[$layer getRoutingLevel] > $limit_level} {
                incr high_shapes
                if {$first_high eq ""} { set first_high "[plain [$net getName]] on [$layer getName]" }
            }
        }
    }
}
report [verdict [expr {!$high_shapes}]] "signal shapes" \
    "$high_shapes pre-routed signal shapes above $limit[expr {$high_shapes ? ", first $first_high" : ""}]"

# Every layer above the signal limit up to the supply limit carries straps
# of each supply net, nothing runs above that, and the supply pins are on
# the top one, the level's pin layer.
set supply_top [expr {[dict exists $routing top_supply_layer] ? [dict get $routing top_supply_layer] : $block(pin_layer)}]
set supply_level [[$tech findLayer $supply_top] getRoutingLevel]
set carried [dict create]
set supplies {}
set faults {}
foreach net [$chip_block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [plain [$net getName]]
    lappend supplies $name
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set layer [$shape getTechLayer]
            dict set carried [$layer getName] $name 1
            if {[$layer getRoutingLevel] > $supply_level} { lappend faults "$name on [$layer getName]" }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_top} {
                    lappend faults "pin $name on [[$box getTechLayer] getName]"
                }
            }
        }
    }
}
if {![llength $supplies]} { error "no supply net in $odb" }
set grid_layers {}
for {set index [expr {$limit_level + 1}]} {$index <= $supply_level} {incr index} {
    set layer [[$tech findRoutingLayer $index] getName]
    lappend grid_layers $layer
    foreach name $supplies {
        if {![dict exists $carried $layer $name]} { lappend faults "no $name on $layer" }
    }
}
if {$block(pin_layer) ne $supply_top} { lappend faults "pin layer setting $block(pin_layer)" }
report [verdict [expr {[llength $grid_layers] && ![llength [lsort -unique $faults]]}]] "supply layers" \
    "[join $grid_layers {, }] carry [join $supplies { and }], supply pins on $supply_top, limit $supply_top[expr {[llength $faults] ? ", [join [lrange [lsort -unique $faults] 0 3] {, }]" : ""}]"

} message]} {
    report FAIL "read" $message
    puts "check_floorplan: FAIL, the check could not run"
    exit 2
}

puts "check_floorplan: [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
