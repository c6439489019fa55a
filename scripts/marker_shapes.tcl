# ============================================================================
# marker_shapes.tcl  Shapes and gaps on one layer at a router marker
# ============================================================================

# Run as openroad -no_init -exit scripts/marker_shapes.tcl with MARKER_ODB,
# MARKER_NET, MARKER_INST, MARKER_LAYER and MARKER_BOX (x1 y1 x2 y2 in um)
# set. MARKER_RADIUS (um, default 0.5) widens the window round the box, and
# MARKER_DRC names a file for the router's checker run on that window.

foreach name {MARKER_ODB MARKER_NET MARKER_INST MARKER_LAYER MARKER_BOX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
if {![file exists $::env(MARKER_ODB)]} { error "no file $::env(MARKER_ODB)" }
set radius 0.5
if {[info exists ::env(MARKER_RADIUS)] && $::env(MARKER_RADIUS) ne ""} { set radius $::env(MARKER_RADIUS) }

read_db $::env(MARKER_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    format %.4f [expr {$value / double($dbu)}]
}

proc box_text {box} {
    lassign $box x1 y1 x2 y2
    return "([um $x1], [um $y1]) - ([um $x2], [um $y2])"
}

proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

set layer [$tech findLayer $::env(MARKER_LAYER)]
if {$layer eq "NULL" || $layer eq ""} { error "no layer $::env(MARKER_LAYER)" }
set net [$block findNet $::env(MARKER_NET)]
if {$net eq "NULL" || $net eq ""} { error "no net $::env(MARKER_NET)" }
set instance [$block findInst $::env(MARKER_INST)]
if {$instance eq "NULL" || $instance eq ""} { error "no instance $::env(MARKER_INST)" }

lassign $::env(MARKER_BOX) x1 y1 x2 y2
set marker [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
set margin [expr {round($radius * $dbu)}]
lassign $marker x1 y1 x2 y2
set window [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]

# ============================================================================
# Wire shapes of a net on the layer
# ============================================================================

# Segments and the layer's boxes of every via, in the window. The router's
# patches are left out, because the wire decoder's rectangle cannot be read
# from Tcl. The checker on the window still sees them, and the net's
# patches can be read from a DEF.
proc wire_shapes {net} {
    global layer window
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} { return $shapes }
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set kind via
                if {$via eq "NULL" || $via eq ""} {
                    set via [$shape getVia]
                    set kind block_via
                }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne $layer} continue
                    set rectangle [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    if {[overlaps $rectangle $window]} { lappend shapes [list "$kind [$via getName]" $rectangle] }
                }
            } elseif {[$shape getTechLayer] eq $layer} {
                set rectangle [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                if {[overlaps $rectangle $window]} { lappend shapes [list segment $rectangle] }
            }
        }
    }
    return [lsort -unique $shapes]
}

# ============================================================================
# Obstructions and pins of the instance on the layer
# ============================================================================

# The master has its origin at its lower left corner, as every LEF of the
# kit does, so the placed box follows from the instance bounds.
proc placed {instance box} {
    set bounds [$instance getBBox]
    set left [$bounds xMin]
    set bottom [$bounds yMin]
    set right [$bounds xMax]
    set top [$bounds yMax]
    switch [$instance getOrient] {
        R0   { return [list [expr {$left + [$box xMin]}] [expr {$bottom + [$box yMin]}] [expr {$left + [$box xMax]}] [expr {$bottom + [$box yMax]}]] }
        MY   { return [list [expr {$right - [$box xMax]}] [expr {$bottom + [$box yMin]}] [expr {$right - [$box xMin]}] [expr {$bottom + [$box yMax]}]] }
        MX   { return [list [expr {$left + [$box xMin]}] [expr {$top - [$box yMax]}] [expr {$left + [$box xMax]}] [expr {$top - [$box yMin]}]] }
        R180 { return [list [expr {$right - [$box xMax]}] [expr {$top - [$box yMax]}] [expr {$right - [$box xMin]}] [expr {$top - [$box yMin]}]] }
        default { error "orientation [$instance getOrient] is not handled" }
    }
}

set master [$instance getMaster]
set macro_shapes {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne $layer} continue
    set rectangle [placed $instance $box]
    if {[overlaps $rectangle $window]} { lappend macro_shapes [list obstruction $rectangle] }
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} continue
            set rectangle [placed $instance $box]
            if {[overlaps $rectangle $window]} { lappend macro_shapes [list "pin [$mterm getName]" $rectangle] }
        }
    }
}

# ============================================================================
# Report
# ============================================================================

lassign [$instance getLocation] origin_x origin_y
set bounds [$instance getBBox]
puts "marker: database $::env(MARKER_ODB), $dbu units per um"
puts "marker: box [box_text $marker] on [$layer getName], window [box_text $window]"
puts "marker: instance [$instance getName] ([$master getName]), origin ([um $origin_x], [um $origin_y]), [$instance getOrient],\
    bounds [box_text [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]]"

set net_shapes [wire_shapes $net]
foreach item $net_shapes {
    lassign $item kind rectangle
    lassign $rectangle a b c d
    puts "shape: net [$net getName] $kind [box_text $rectangle] width [um [expr {min($c - $a, $d - $b)}]]"
}
foreach item $macro_shapes {
    lassign $item kind rectangle
    lassign $rectangle a b c d
    puts "shape: instance $kind [box_text $rectangle] width [um [expr {min($c - $a, $d - $b)}]]"
}

# Gap along x and y and the run length along the other axis (a negative
# run length is the projected distance)
foreach net_item $net_shapes {
    lassign $net_item net_kind net_box
    lassign $net_box ax1 ay1 ax2 ay2
    foreach macro_item $macro_shapes {
        lassign $macro_item macro_kind macro_box
        lassign $macro_box bx1 by1 bx2 by2
        set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
        set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
        if {$gap_x > $margin || $gap_y > $margin} continue
        set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
        set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
        puts "gap: $net_kind [box_text $net_box] to $macro_kind: x [um $gap_x], y [um $gap_y], run y [um $run_y], run x [um $run_x]"
    }
}

# Other nets on the layer in the window
foreach other [$block getNets] {
    if {$other eq $net || [$other isSpecial]} continue
    foreach item [wire_shapes $other] {
        lassign $item kind rectangle
        puts "neighbour: net [$other getName] $kind [box_text $rectangle]"
    }
}
foreach other [$block getNets] {
    if {![$other isSpecial]} continue
    foreach swire [$other getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer} continue
            set rectangle [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[overlaps $rectangle $window]} { puts "neighbour: supply [$other getName] [box_text $rectangle]" }
        }
    }
}

# ============================================================================
# Router's checker on the window
# ============================================================================

if {[info exists ::env(MARKER_DRC)] && $::env(MARKER_DRC) ne ""} {
    lassign $window a b c d
    drt::check_drc -box [list $a $b $c $d] -output_file $::env(MARKER_DRC)
    set channel [open $::env(MARKER_DRC)]
    set text [read $channel]
    close $channel
    puts "marker: router's checker on the window, [regexp -all {violation type:} $text] markers, in $::env(MARKER_DRC)"
    puts -nonewline $text
}
