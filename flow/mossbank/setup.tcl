# ============================================================================
# setup.tcl  Top-level settings by stage
# ============================================================================

set block(name)               mossbank
set block(sdc,func)           constraints/mossbank_func.sdc
set block(sdc,shift)          constraints/mossbank_shift.sdc
set block(period)             1000
set block(clock)              clk
set block(setup_uncertainty)  30
set block(output_load)        4

# ============================================================================
# Stage margins
# ============================================================================

# Fitted on R32 by make fit-margins: the largest difference of stage slack
# over extracted slack on the 200 worst endpoints, rounded up to 5 ps.
# Synthesis missed on the judgement run R34 (make signoff at 558477e) by
# +38.0 ps on held_record[4] of link 1, and takes the same rule's figure
# from R34 (305 + 38.0, rounded up to 345); it passed on R37. Placement
# missed on R37 (make signoff at 0d2d79e) by +13.8 ps on the AXI4 reader's
# beat_data[5], whose extracted path holds hold buffers that the placed
# netlist lacks, and takes the rule's figure from R37 (295 + 13.8, rounded
# up to 310), to be judged on the next clean run. The other stages keep
# R32's figures.
set block(margin,synthesis)   345
set block(margin,placement)   310
set block(margin,clock)       150
set block(margin,route)       115

# ============================================================================
# Synthesis
# ============================================================================

set block(black_boxes)        {mossbank_quadrant}

# ============================================================================
# Scan
# ============================================================================

set block(scan_enable)        scan_en
set block(scan_clocks)        {clk ring_clk}
# Stitched chains, as pairs of scan port index and clock
set block(scan_chains)        {8 clk 9 ring_clk}
# Chains 0 to 7 pass through the quadrants in the netlist, two in each and
# numbered in this order.
set block(scan_through)       {u_quadrant0 u_quadrant1 u_quadrant2 u_quadrant3}
# Flops kept off the chains, by source module and name: the first stage of
# each synchronizer, and both stages of the reset synchronizers, whose flops
# have an asynchronous clear and no scan twin
set block(unscanned_flops)    {mossbank_synchronizer *first_stage* mossbank_reset_synchronizer *}
# The quadrant's views carry its stitched chains, so no endpoint waits.
set block(unchecked_endpoints) {}
# Chains run in columns of this width along the spine and the east slice
set block(scan_column)        10.8

# ============================================================================
# Floorplan
# ============================================================================

# Core of 1101 x 0.432 um by 73 x 2.16 um, a 3:1 rectangle on the site, row
# and M5 track grids. The margin of 2.16 um keeps the quadrants on their grid.
set block(core_width)         475.632
set block(core_height)        157.680
set block(core_margin)        2.160

# Quadrants along the north edge under a strip for the tile port buffers,
# the spine under them
set block(port_strip)         2.16
set block(quadrant_channel)   3.024
set block(macro_halo)         1.08

set block(macro_masters)      {fakeram7_256x256}
set block(hard_blocks)        {mossbank_quadrant}
set block(macro_count)        6
set block(macro_orientations) {R0 MY}
# Quadrant grid: the site and the M5 track in x, the row and the M4 track
# in y, so that every copy keeps its rows and pins on the top's grids
set block(macro_grid)         {fakeram7_256x256 {0.054 0.048} mossbank_quadrant {0.432 2.16}}

# ============================================================================
# Power grid
# ============================================================================

set block(pin_layer)          M9

# ============================================================================
# Placement
# ============================================================================

set block(signal_layers)      M2-M7
set block(clock_layers)       M5-M7
set block(place_density)      0.60

# The AXI4 read data registers take their hold buffers at placement, from
# the clock budget's trunk and quadrant shares.
set block(hold_padding_inputs) {axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid}
set block(trunk_budget)       265
set block(quadrant_budget)    265

# ============================================================================
# Routing
# ============================================================================

set block(route_adjustments)  {M2-M7 0.15}

# Past its 20th pass the router took a minute a pass over some 16 stubborn
# markers, so it stops there and the rest are left to the repair round.
set block(route_passes)       20

# Nets whose pins span 100 um or more are routed on M6 and M7 alone, which
# takes the resistance off the record buses across the die and gives M7 a
# known share of the wire.
set block(upper_layers)       M6-M7
set block(upper_min_span)     100

# ============================================================================
# Repair round
# ============================================================================

# The round times the extracted routed database, as sign-off does, so its
# setup margin covers only the new wires of the nets that it changes.
set block(eco_setup_margin)   10
set block(eco_slew_margin)    10
set block(eco_rounds)         2
set block(port_clock_window)  40
set block(slew_repeater)      BUFx4_ASAP7_75t_L
