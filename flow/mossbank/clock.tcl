# ============================================================================
# clock.tcl  Top clock tree from the southeast corner
# ============================================================================

# The top builds its tree on M5 to M7, the trunk on M7. The image buffer
# SRAMs hang on the register tree. The quadrant clock pins are sinks of this
# first tree, and their taps are to be matched to the quadrants' built trees.
set_routing_layers -clock M5-M7
set_wire_rc -clock -layer M7

set held [hold_macro_clocks fakeram7_256x256]

clock_tree_synthesis \
    -root_buf $setup(clock_root) \
    -buf_list $setup(clock_buffers) \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 60 \
    -balance_levels

return_macro_clocks $held
set_propagated_clock [all_clocks]
