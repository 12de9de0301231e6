name,figure,value
lamoille_pdaf,bench_latency_cycles,646
lamoille_pdaf,bench_lost_samples,0
lamoille_pdaf,bench_pixels_per_cycle,4
lamoille_pdaf,bench_stall_offsets,646
lamoille_pdaf,bench_stall_offsets_covered,646
lamoille_pdaf,bench_stall_onsets,7
lamoille_pdaf,bench_stall_onsets_covered,7
lamoille_pdaf,cell_area_um2,8380.55
lamoille_pdaf,core_area_um2,20294
lamoille_pdaf,die_area_um2,21829.4
lamoille_pdaf,excepted_endpoints,0
lamoille_pdaf,exceptions,1
lamoille_pdaf,hold_slack_ns,0.006654
lamoille_pdaf,period_ns,0.833
lamoille_pdaf,power_mw,52.2313
lamoille_pdaf,setup_slack_ns,0.011414
lamoille_pdaf,synth_cells,48225
lamoille_pdaf,timed_endpoints,62225
lamoille_pdaf,wire_length_um,244800
lamoille_pdaf-eco,bench_latency_cycles,645
lamoille_pdaf-eco,bench_lost_samples,0
lamoille_pdaf-eco,bench_pixels_per_cycle,4
lamoille_pdaf-eco,bench_stall_offsets,645
lamoille_pdaf-eco,bench_stall_offsets_covered,645
lamoille_pdaf-eco,bench_stall_onsets,7
lamoille_pdaf-eco,bench_stall_onsets_covered,7
lamoille_pdaf-eco,cell_area_um2,8499.05
lamoille_pdaf-eco,core_area_um2,20294
lamoille_pdaf-eco,die_area_um2,21829.4
lamoille_pdaf-eco,excepted_endpoints,0
lamoille_pdaf-eco,exceptions,2
lamoille_pdaf-eco,hold_slack_ns,0.006955
lamoille_pdaf-eco,period_ns,0.909
lamoille_pdaf-eco,power_mw,55.662
lamoille_pdaf-eco,setup_slack_ns,0.034308
lamoille_pdaf-eco,synth_cells,46450
lamoille_pdaf-eco,timed_endpoints,51530
lamoille_pdaf-eco,wire_length_um,227801
