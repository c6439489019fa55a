# ============================================================================
# place.tcl  Timing-driven global placement, repair and legalization
# ============================================================================

source flow/lib/common.tcl

read_db $output/floorplan.odb
read_timing_views $setup(slow)
read_constraints func
set_wire_estimates

# SLVT stays out until timing repair after the clock tree.
set_dont_use [concat $setup(dont_use) [list $setup(slvt_pattern)]]

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell $setup(port_buffer)

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -routability_driven -density $block(place_density)
estimate_parasitics -placement
report_timing_stage global_place
set global_figures [timing_figures $setup(slow)]

# ============================================================================
# Electrical repair and legalization
# ============================================================================

# scan_en is held by case analysis, which repair skips, so the hold is
# lifted while the net gets its buffer tree.
unset_case_analysis [get_ports $block(scan_enable)]
repair_design -slew_margin $setup(margin,slew) -cap_margin $setup(margin,capacitance)
set_case_analysis 0 [get_ports $block(scan_enable)]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Checks and reports
# ============================================================================

check_constraints
check_supplies
report_timing_stage place
set figures [instance_figures]
lappend figures {*}[timing_figures $setup(slow)]
lappend figures setup_margin_ps $setup(margin,placement)
lappend figures slvt_share_pct [slvt_share]
foreach {name value} $global_figures { lappend figures global_place_$name $value }
record_figures place $figures
save_stage place
