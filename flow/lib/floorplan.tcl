# ============================================================================
# floorplan.tcl  Netlist to floorplan with scan, macros, taps and grid
# ============================================================================

source flow/lib/common.tcl
source flow/lib/scan.tcl

# ============================================================================
# Netlist and outline
# ============================================================================

read_physical_views
read_timing_views $setup(slow)
read_verilog $output/synth.v
link_design $block(name)

set margin $block(core_margin)
set die_width  [expr {$block(core_width) + 2 * $margin}]
set die_height [expr {$block(core_height) + 2 * $margin}]
initialize_floorplan -site $setup(site) \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $block(core_width)}] [expr {$margin + $block(core_height)}]]
source $setup(tracks)

# ============================================================================
# Ties and scan flops
# ============================================================================

# Ties are spread before the scan swap adds its own tie net, which is left
# whole.
lassign $setup(tie_low) tie_low_master tie_low_pin
lassign $setup(tie_high) tie_high_master tie_high_pin
set tie_library [get_name [get_property [lindex [get_lib_cells $tie_low_master] 0] library]]
repair_tie_fanout -separation 2 $tie_library/$tie_low_master/$tie_low_pin
repair_tie_fanout -separation 2 $tie_library/$tie_high_master/$tie_high_pin

set scan_figures [swap_scan_flops]
read_constraints func

# ============================================================================
# Macros, pins and keep-outs
# ============================================================================

source flow/$block(name)/floorplan.tcl
check_macros

# ============================================================================
# Taps and power grid
# ============================================================================

# Rows narrower than the default minimum would get no taps, and narrow
# channels beside the macros are such rows, so the minimum is one tap wide.
tapcell -distance 25 -tapcell_master $setup(tap_cell) -endcap_master $setup(tap_cell) \
    -halo_width_x $block(macro_halo) -halo_width_y $block(macro_halo) \
    -row_min_width 0.2

source flow/$block(name)/power.tcl
check_supplies 1

# ============================================================================
# Checks
# ============================================================================

check_constraints
record_figures floorplan [concat [instance_figures] $scan_figures]
save_stage floorplan
