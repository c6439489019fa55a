# ============================================================================
# outline.tcl  Outline of both levels from the synthesized areas
# ============================================================================
#
# Usage: tclsh flow/mossbank/outline.tcl QUADRANT_STAT TOP_STAT
# Prints the sizes that flow/mossbank_quadrant/setup.tcl and
# flow/mossbank/setup.tcl hold.

if {[llength $argv] != 2} {
    puts stderr "usage: outline.tcl QUADRANT_STAT TOP_STAT"
    exit 2
}
lassign $argv quadrant_stat top_stat

# Standard cell area and macro area of one synthesis report
proc areas {path macros} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {![regexp {Chip area for module '\\[^']+': ([0-9.]+)} $text -> total]} {
        error "outline: $path has no chip area"
    }
    set macro_area 0.0
    foreach {macro size} $macros {
        if {[regexp "\\n\\s+(\\d+)\\s+\\S+\\s+$macro\\n" $text -> count]} {
            set macro_area [expr {$macro_area + $count * $size}]
        }
    }
    return [list [expr {$total - $macro_area}] $macro_area]
}

set sram_128 [expr {16.72 * 84.0}]
set sram_256 [expr {33.25 * 84.0}]
lassign [areas $quadrant_stat [list fakeram_256x128 $sram_128]] quadrant_cells quadrant_macros
lassign [areas $top_stat [list fakeram7_256x256 $sram_256]] top_cells top_macros
if {$quadrant_macros != 4 * $sram_128 || $top_macros != 2 * $sram_256} {
    error "outline: expected four context banks and two image buffers"
}

# Grid steps: 0.432 um in x (site and M5 track), 2.16 um in y (row and M4 track)
set step_x 0.432
set step_y 2.16
proc steps {value step} { return [expr {round($value / $step)}] }

# Top core for 53% of both levels' cells and all SRAMs, as a 3:1 rectangle
set utilization 0.53
set total [expr {4 * ($quadrant_cells + $quadrant_macros) + $top_cells + $top_macros}]
set core_area [expr {$total / $utilization}]
set width  [expr {[steps [expr {sqrt(3.0 * $core_area)}] $step_x] * $step_x}]
set height [expr {[steps [expr {$width / 3.0}] $step_y] * $step_y}]

# East slice: the two image buffers side by side with the decoder between
set slice 85.536
set channel 3.024
set spine 10.80
set port_strip 2.16
set quadrant_die_width  [expr {[steps [expr {($width - $slice) / 4.0 - $channel}] $step_x] * $step_x}]
set quadrant_die_height [expr {$height - $spine - $port_strip}]
set quadrant_core_width  [expr {$quadrant_die_width - 2 * 1.08}]
set quadrant_core_height [expr {$quadrant_die_height - 2 * 1.08}]
set quadrant_utilization [expr {($quadrant_cells + $quadrant_macros) / ($quadrant_core_width * $quadrant_core_height)}]

foreach {name value} [list \
    quadrant_cells_um2       $quadrant_cells \
    top_cells_um2            $top_cells \
    sram_um2                 [expr {4 * $quadrant_macros + $top_macros}] \
    total_um2                $total \
    top_core_area_um2        $core_area \
    top_core_width           $width \
    top_core_height          $height \
    top_utilization          [expr {$total / ($width * $height)}] \
    quadrant_die_width       $quadrant_die_width \
    quadrant_die_height      $quadrant_die_height \
    quadrant_core_width      $quadrant_core_width \
    quadrant_core_height     $quadrant_core_height \
    quadrant_utilization     $quadrant_utilization] {
    puts [format "%-24s %10.3f" $name $value]
}
