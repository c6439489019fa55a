# ============================================================================
# mossbank_quadrant_func.sdc  Quadrant constraints in mission mode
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

create_clock -name clk      -period 1000  [require get_ports clk]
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

# The context bank SRAM has a typical view only, so it carries twice the
# derate of the cells.
set_timing_derate -early 0.90 -cell_delay [require get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [require get_lib_cells */fakeram_256x128]

# ============================================================================
# Mode
# ============================================================================

# Mission mode: scan flops take D and clock gates follow their enables.
set_case_analysis 0 [require get_ports scan_en]

# ============================================================================
# Drivers and loads
# ============================================================================

# The block's views are written without a driving cell, which the timing
# model would otherwise count into every arc.
if {![info exists ::abstract_view] || !$::abstract_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ============================================================================
# Core clock interfaces
# ============================================================================

set core [at_mean_arrival clk]

# Link and command, from the top's spine registers
set spine_inputs [require get_ports {link_valid link_record* command_stage command_swap command_context* rst_n}]
set_input_delay  {*}$core -max 200 $spine_inputs
set_input_delay  {*}$core -min 0   $spine_inputs

# Link returns, to the top's spine registers
set spine_outputs [require get_ports {link_credit link_done}]
set_output_delay {*}$core -max 200 $spine_outputs
set_output_delay {*}$core -min 0   $spine_outputs

# Tile outputs, through the top's wire and port buffer
set tile_outputs [require get_ports {tile_data* tile_select* tile_write* tile_swap*}]
set_output_delay {*}$core -max 400 $tile_outputs
set_output_delay {*}$core -min 0   $tile_outputs

# Core scan chain
set_input_delay  {*}$core -max 500 [require get_ports {scan_in[0]}]
set_input_delay  {*}$core -min 0   [require get_ports {scan_in[0]}]
set_output_delay {*}$core -max 500 [require get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0   [require get_ports {scan_out[0]}]

# ============================================================================
# Ring clock interfaces
# ============================================================================

set ring [at_mean_arrival ring_clk]

# Ring hop from the western neighbour or the top's input register
set ring_inputs [require get_ports {ring_in_valid ring_in_data* ring_rst_n scan_in[1]}]
set_input_delay  {*}$ring -max 5500 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs

# Ring hop to the eastern neighbour or the top's node
set ring_outputs [require get_ports {ring_out_valid ring_out_data* scan_out[1]}]
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# ============================================================================
# Clock domain crossings
# ============================================================================

# The ring node's request and acknowledge toggles pass two-flop synchronizers
# and its data is held stable while they cross, so each crossing is bounded
# to one core period to keep the bits of a word together.
set_max_delay 1000 -ignore_clock_latency -from [require get_clocks ring_clk] -to [require get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [require get_clocks clk] -to [require get_clocks ring_clk]

# The two clocks have no phase relation, so hold between them has no meaning
# and only the bounds above apply.
set_false_path -hold -from [require get_clocks ring_clk] -to [require get_clocks clk]
set_false_path -hold -from [require get_clocks clk] -to [require get_clocks ring_clk]
