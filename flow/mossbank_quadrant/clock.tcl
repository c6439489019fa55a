# ============================================================================
# clock.tcl  Quadrant clock tree from the south-centre clock pin
# ============================================================================

# The tree is built from LVT buffers on M4 and M5, and the SRAM clock pins
# hang on the register tree.
set_routing_layers -clock M4-M5
set_wire_rc -clock -layer M5

set held [hold_macro_clocks fakeram_256x128]

clock_tree_synthesis \
    -root_buf $setup(clock_root) \
    -buf_list $setup(clock_buffers) \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -balance_levels

return_macro_clocks $held
set_propagated_clock [all_clocks]
