# ============================================================================
# clock.tcl  Quadrant clock tree from the south-centre clock pin
# ============================================================================

# ============================================================================
# Tree
# ============================================================================

# The SRAM clock pins are taken off the clock while the tree is built, or the
# builder would give them a macro tree that runs ahead of the flops.
set held [hold_macro_clocks fakeram_256x128]

# The builder's dummy loads are left out, because it picks an inverter that
# has no LEF view here (CTS-0118).
clock_tree_synthesis \
    -root_buf $setup(clock_root) \
    -buf_list $setup(clock_buffers) \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 40 \
    -dont_use_dummy_load \
    -apply_ndr none

return_macro_clocks $held 2
set_propagated_clock [all_clocks]

# Gated branches
balance_gated_branches BUFx4_ASAP7_75t_L 20

# ============================================================================
# Trunk rule
# ============================================================================

# The pin net and the root buffer's net run from the south edge into the
# quadrant, so they get double spacing. Double width as well gave wires that
# the M4 and M5 width rules refuse (Rect_Only, M4.W.3). Lower nets keep the
# default rule, since global routing gives up a rule net by net on a crowded
# layer.
create_ndr -name clock_trunk -spacing {*2}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {[$net getName] eq "clk" || [regexp {^clknet_0_clk$} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}

set_propagated_clock [all_clocks]
