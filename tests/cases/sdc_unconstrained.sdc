# ============================================================================
# sdc_unconstrained.sdc  Quadrant constraints with the tile budgets removed
# ============================================================================

source constraints/mossbank_quadrant_func.sdc

unset_output_delay -clock clk [require get_ports {tile_data* tile_select* tile_write* tile_swap*}]
