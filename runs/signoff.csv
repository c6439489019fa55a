name,figure,value
mossbank_quadrant,bench_cycles,22083
mossbank_quadrant,bench_row_branches,2
mossbank_quadrant,bench_stage_cycles,8
mossbank_quadrant,bench_swap_latency_cycles,5
mossbank_quadrant,cell_area_um2,3623.1
mossbank_quadrant,core_area_um2,13179.4
mossbank_quadrant,die_area_um2,13691.7
mossbank_quadrant,excepted_endpoints,228
mossbank_quadrant,exceptions,10
mossbank_quadrant,hold_slack_ns,0.016889
mossbank_quadrant,max_delays_ns,1
mossbank_quadrant,period_ns,1
mossbank_quadrant,power_mw,37.2031
mossbank_quadrant,setup_slack_ns,0.069514
mossbank_quadrant,synth_cells,16918
mossbank_quadrant,timed_endpoints,19696
mossbank_quadrant,wire_length_um,164073
