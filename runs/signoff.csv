name,figure,value
mossbank,bench_cycles,28333
mossbank,bench_load_delta_records_per_cycle,0.727
mossbank,bench_load_delta_words_per_cycle,0.719
mossbank,bench_load_full_records_per_cycle,0.78
mossbank,bench_load_full_words_per_cycle,0.77
mossbank,bench_row_branches,2
mossbank,bench_stage_cycles,8
mossbank,bench_swap_latency_cycles,5
mossbank,cell_area_um2,3526.46
mossbank,core_area_um2,74997.7
mossbank,core_aspect_ratio,3.01644
mossbank,die_area_um2,77752.2
mossbank,excepted_endpoints,872
mossbank,exceptions,18
mossbank,hold_slack_ns,0.017013
mossbank,max_delays_ns,1
mossbank,period_ns,1
mossbank,power_mw,181.06
mossbank,setup_slack_ns,0.042162
mossbank,staging_cycles_times_branches,16
mossbank,synth_cells,16297
mossbank,timed_endpoints,21476
mossbank,wire_length_um,250034
mossbank_eco,bench_cycles,28333
mossbank_eco,bench_load_delta_records_per_cycle,0.727
mossbank_eco,bench_load_delta_words_per_cycle,0.719
mossbank_eco,bench_load_full_records_per_cycle,0.78
mossbank_eco,bench_load_full_words_per_cycle,0.77
mossbank_eco,bench_row_branches,2
mossbank_eco,bench_stage_cycles,8
mossbank_eco,bench_swap_latency_cycles,5
mossbank_eco,cell_area_um2,3530.4
mossbank_eco,core_area_um2,74997.7
mossbank_eco,core_aspect_ratio,3.01644
mossbank_eco,die_area_um2,77752.2
mossbank_eco,excepted_endpoints,872
mossbank_eco,exceptions,18
mossbank_eco,hold_slack_ns,0.015004
mossbank_eco,max_delays_ns,1
mossbank_eco,period_ns,1
mossbank_eco,power_mw,181.717
mossbank_eco,setup_slack_ns,0.064793
mossbank_eco,staging_cycles_times_branches,16
mossbank_eco,synth_cells,16305
mossbank_eco,timed_endpoints,21476
mossbank_eco,wire_length_um,252817
mossbank_quadrant,bench_cycles,28333
mossbank_quadrant,bench_load_delta_records_per_cycle,0.727
mossbank_quadrant,bench_load_delta_words_per_cycle,0.719
mossbank_quadrant,bench_load_full_records_per_cycle,0.78
mossbank_quadrant,bench_load_full_words_per_cycle,0.77
mossbank_quadrant,bench_row_branches,2
mossbank_quadrant,bench_stage_cycles,8
mossbank_quadrant,bench_swap_latency_cycles,5
mossbank_quadrant,cell_area_um2,3699.08
mossbank_quadrant,core_area_um2,13179.4
mossbank_quadrant,die_area_um2,13691.7
mossbank_quadrant,excepted_endpoints,228
mossbank_quadrant,exceptions,10
mossbank_quadrant,hold_slack_ns,0.01707
mossbank_quadrant,max_delays_ns,1
mossbank_quadrant,period_ns,1
mossbank_quadrant,power_mw,37.2774
mossbank_quadrant,setup_slack_ns,0.13769
mossbank_quadrant,synth_cells,17145
mossbank_quadrant,timed_endpoints,19696
mossbank_quadrant,wire_length_um,169174
mossbank_quadrant_eco,bench_cycles,28333
mossbank_quadrant_eco,bench_load_delta_records_per_cycle,0.727
mossbank_quadrant_eco,bench_load_delta_words_per_cycle,0.719
mossbank_quadrant_eco,bench_load_full_records_per_cycle,0.78
mossbank_quadrant_eco,bench_load_full_words_per_cycle,0.77
mossbank_quadrant_eco,bench_row_branches,2
mossbank_quadrant_eco,bench_stage_cycles,8
mossbank_quadrant_eco,bench_swap_latency_cycles,5
mossbank_quadrant_eco,cell_area_um2,3715.01
mossbank_quadrant_eco,core_area_um2,13179.4
mossbank_quadrant_eco,die_area_um2,13691.7
mossbank_quadrant_eco,excepted_endpoints,284
mossbank_quadrant_eco,exceptions,10
mossbank_quadrant_eco,hold_slack_ns,0.014345
mossbank_quadrant_eco,max_delays_ns,1
mossbank_quadrant_eco,period_ns,1
mossbank_quadrant_eco,power_mw,37.4131
mossbank_quadrant_eco,setup_slack_ns,0.082783
mossbank_quadrant_eco,synth_cells,17109
mossbank_quadrant_eco,timed_endpoints,20036
mossbank_quadrant_eco,wire_length_um,176250
