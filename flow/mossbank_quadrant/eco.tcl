# ============================================================================
# eco.tcl  Quadrant hold and setup repair round on a routed database
# ============================================================================

# One round: parasitics from sign-off, repairs, legalization and incremental
# routing of the nets that changed.
foreach corner $setup(corners) {
    read_spef -corner $corner build/signoff/mossbank_quadrant/parasitics/$corner.spef
}
remove_fillers
global_route -start_incremental

set_dont_use [concat $setup(dont_use) [list $setup(slvt_pattern)]]
unset_dont_use $setup(hold_cells)
repair_timing -hold -hold_margin $setup(margin,hold)
repair_timing -setup -setup_margin $setup(margin,route)

detailed_placement
global_route -end_incremental
detailed_route
global_connect
