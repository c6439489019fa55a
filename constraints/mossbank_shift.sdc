# ============================================================================
# mossbank_shift.sdc  Top-level constraints in scan shift
# ============================================================================
# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# A pattern that matches nothing stops the read instead of constraining nothing.
proc require {command patterns} {
    set found {}
    foreach pattern $patterns {
        set hits [$command $pattern]
        if {![llength $hits]} {
            error "SDC: $command '$pattern' matches nothing"
        }
        lappend found {*}$hits
    }
    return $found
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk      -period 10000 [require get_ports clk]
create_clock -name ring_clk -period 10000 [require get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ============================================================================
# Variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The image buffer SRAM has a typical view only, so it carries twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [require get_lib_cells */fakeram7_256x256]
set_timing_derate -late  1.10 -cell_delay [require get_lib_cells */fakeram7_256x256]

# ============================================================================
# Mode
# ============================================================================

# Scan shift: scan flops take SI and every clock gate is open.
set_case_analysis 1 [require get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

# The top's views are written without a driving cell, which the timing
# model would otherwise count into every arc.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ============================================================================
# Core clock interfaces
# ============================================================================

set core [at_mean_arrival clk]

# Tile ports
set tile_outputs [require get_ports {tile_data* tile_select* tile_write* tile_swap*}]
set_output_delay {*}$core -max 350 $tile_outputs
set_output_delay {*}$core -min 0   $tile_outputs

# Switch command
set switch_inputs [require get_ports {switch_valid switch_op* switch_context*}]
set_input_delay  {*}$core -max 450 $switch_inputs
set_input_delay  {*}$core -min 0   $switch_inputs

# AXI4 read port
set axi_inputs [require get_ports {axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid}]
set_input_delay  {*}$core -max 550 $axi_inputs
set_input_delay  {*}$core -min 0   $axi_inputs
set axi_outputs [require get_ports {axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_arvalid axi_rready}]
set_output_delay {*}$core -max 550 $axi_outputs
set_output_delay {*}$core -min 0   $axi_outputs

# Core scan chains (2q for quadrant q, 8 for the top)
set core_scan_inputs  [require get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8]}]
set core_scan_outputs [require get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8]}]
set_input_delay  {*}$core -max 4000 $core_scan_inputs
set_input_delay  {*}$core -min 0    $core_scan_inputs
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0    $core_scan_outputs

# ============================================================================
# Ring clock interfaces
# ============================================================================

set ring [at_mean_arrival ring_clk]

set ring_inputs [require get_ports {ring_in_valid ring_in_data*}]
set_input_delay  {*}$ring -max 4000 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set ring_outputs [require get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# Ring scan chains (2q + 1 for quadrant q, 9 for the top)
set ring_scan_inputs  [require get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9]}]
set ring_scan_outputs [require get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9]}]
set_input_delay  {*}$ring -max 4000 $ring_scan_inputs
set_input_delay  {*}$ring -min 0    $ring_scan_inputs
set_output_delay {*}$ring -max 4000 $ring_scan_outputs
set_output_delay {*}$ring -min 0    $ring_scan_outputs

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_n and ring_rst_n assert the reset synchronizers asynchronously. Each is
# bounded to one core period so that assertion reaches both stages of its
# synchronizer together, and has no hold check because it has no clock.
set_max_delay 1000 -ignore_clock_latency -from [require get_ports rst_n]
set_false_path -hold -from [require get_ports rst_n]
set_max_delay 1000 -ignore_clock_latency -from [require get_ports ring_rst_n]
set_false_path -hold -from [require get_ports ring_rst_n]

# ============================================================================
# Clock domain crossings
# ============================================================================

# The ring nodes' request and acknowledge toggles pass two-flop synchronizers
# and their data is held stable while they cross, so each crossing is bounded
# to one core period to keep the bits of a word together.
set_max_delay 1000 -ignore_clock_latency -from [require get_clocks ring_clk] -to [require get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [require get_clocks clk] -to [require get_clocks ring_clk]

# The two clocks have no phase relation, so hold between them has no meaning
# and only the bounds above apply.
set_false_path -hold -from [require get_clocks ring_clk] -to [require get_clocks clk]
set_false_path -hold -from [require get_clocks clk] -to [require get_clocks ring_clk]
