# ============================================================================
# setup.tcl  Quadrant partition settings by stage
# ============================================================================

set block(name)               mossbank_quadrant
set block(sdc,func)           constraints/mossbank_quadrant_func.sdc
set block(sdc,shift)          constraints/mossbank_quadrant_shift.sdc
set block(period)             1000
set block(clock)              clk
set block(setup_uncertainty)  30
set block(output_load)        4

# ============================================================================
# Stage margins
# ============================================================================

# Fitted on R32 by make fit-margins: the largest difference of stage slack
# over extracted slack on the 200 worst endpoints, rounded up to 5 ps. The
# placement fit (260) lies under the set-up's 275, which stays.
set block(margin,synthesis)   295
set block(margin,clock)       210
set block(margin,route)       160

# ============================================================================
# Synthesis
# ============================================================================

set block(black_boxes)        {}

# ============================================================================
# Scan
# ============================================================================

set block(scan_enable)        scan_en
set block(scan_clocks)        {clk ring_clk}
# Stitched chains, as pairs of scan port index and clock
set block(scan_chains)        {0 clk 1 ring_clk}
set block(scan_through)       {}
# Flops kept off the chains, by source module and name: the first stage of
# each synchronizer, and both stages of the reset synchronizers, whose flops
# have an asynchronous clear and no scan twin
set block(unscanned_flops)    {mossbank_synchronizer *first_stage* mossbank_reset_synchronizer *}
set block(unchecked_endpoints) {}
# Chains run in columns of this width, two to each pair channel
set block(scan_column)        6.48

# ============================================================================
# Floorplan
# ============================================================================

# Core of 214 x 0.432 um by 66 x 2.16 um, so that the outline sits on the
# site, row and M5 track grids. The margin keeps the edge pins clear of the
# rails.
set block(core_width)         92.448
set block(core_height)        142.560
set block(core_margin)        1.080

# Bands from south to north
set block(link_band)          15.12
set block(bank_band)          84.00
set block(macro_halo)         1.08

set block(macro_masters)      {fakeram_256x128}
set block(macro_count)        4
set block(macro_orientations) {R0 MY}
# SRAM grid: the site in x, and in y the M4 tracks that its pin stubs
# (0.288 um apart) must sit on
set block(macro_grid)         {fakeram_256x128 {0.054 0.048}}
set block(hard_blocks)        {}

# ============================================================================
# Power grid
# ============================================================================

set block(pin_layer)          M6

# ============================================================================
# Placement
# ============================================================================

set block(signal_layers)      M2-M5
set block(clock_layers)       M4-M5
# The tree is trimmed on M5 estimates of its wires (R13)
set block(clock_rc_layer)     M5
set block(place_density)      0.62

# ============================================================================
# Routing
# ============================================================================

# Global route keeps 5% of every layer free for the detailed router. The
# platform's 25% left the clock tree's database crowded at the pair
# channels, where global routing did not converge, and so did 15% on the
# mended RTL's netlist (run record R43): its demand at the pair channels'
# north ends, where the branch logic that the channels cannot hold meets
# them, lies about 10% over the tracks that 15% leaves, and some twenty nets
# between the channels were then sent over the banks, whose horizontal
# capacity is zero. On R43's repaired database the clock tree stage's
# global route (50 iterations) gave an overflow of 1,588 at
# 15% (8 threads), 418 at 10% (4 threads) and none at 5% (4 and 10). Signal use is 27% of the derated
# tracks over the whole quadrant, so the smaller reserve matters only at
# the channel mouths.
# R44 then routed without overflow, but the detailed router left 15
# markers and the repair round 30 and more, against the banks' inner north
# corners at the channel mouths, which the 15% had kept clear: the mended
# quadrant does not close at either value (run record R44).
set block(route_adjustments)  {M2-M5 0.05}

# Half of M3 is kept free over the top 20 um of each bank's pin column, in
# the gcell beside it: R44's markers lay there, where the mouth's vertical
# wires left no room for the access vias of the write data, address and
# control pins.
set block(pin_edge_reserve)   {M3 0.5 0.6 20}

# R44's detailed route still lost markers at its 20th pass (35, 25, 15, 15),
# so the quadrant's router runs up to 40.
set block(route_passes)       40

# ============================================================================
# Repair round
# ============================================================================

# The round times the extracted routed database, as sign-off does, so its
# setup margin covers only the new wires of the nets that it changes.
set block(eco_setup_margin)   10
set block(eco_slew_margin)    10
set block(eco_rounds)         2
set block(port_clock_window)  0
set block(slew_repeater)      BUFx4_ASAP7_75t_L

# Clock re-trim on global routes at the end of the clock tree stage
# (flow/lib/cts.tcl): clock, ladder of the drivers above the leaves from the
# branch cell to slower ones, delay cell, its step in ps and the tolerance
set block(clock_retrim)       {clk {BUFx24_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L} BUFx4_ASAP7_75t_L 28 3}
