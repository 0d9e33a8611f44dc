name,figure,value
tok_array,bench_lane_beats_per_cycle,1
tok_array,bench_starved_offset_latency_cycles,279
tok_array,bench_starved_value_latency_cycles,277
tok_array,bench_uncontended_latency_cycles,24
tok_array,cell_area_um2,6840.75
tok_array,core_area_um2,222824
tok_array,die_area_um2,222872
tok_array,die_aspect,2.12938
tok_array,excepted_endpoints,73
tok_array,exceptions,4
tok_array,hold_slack_ns,0.009459
tok_array,max_delays_ns,11.85
tok_array,period_ns,1.176
tok_array,power_mw,242.726
tok_array,setup_slack_ns,0.135135
tok_array,synth_cells,26221
tok_array,timed_endpoints,66145
tok_array,wire_length_um,1.11709e+06
tok_array_b,bench_kept_latency_cycles,24
tok_array_b,bench_kept_run_beats_per_cycle,1
tok_array_b,bench_lane_beats_per_cycle,1
tok_array_b,bench_starved_offset_latency_cycles,279
tok_array_b,bench_starved_value_latency_cycles,277
tok_array_b,bench_uncontended_latency_cycles,24
tok_array_b,cell_area_um2,7435.38
tok_array_b,core_area_um2,182784
tok_array_b,die_area_um2,182822
tok_array_b,die_aspect,2.16931
tok_array_b,excepted_endpoints,73
tok_array_b,exceptions,4
tok_array_b,hold_slack_ns,0.004211
tok_array_b,max_delays_ns,11.85
tok_array_b,period_ns,1.176
tok_array_b,power_mw,246.949
tok_array_b,setup_slack_ns,0.055456
tok_array_b,synth_cells,26282
tok_array_b,timed_endpoints,66145
tok_array_b,wire_length_um,1.46111e+06
tok_array_eco1,bench_kept_latency_cycles,24
tok_array_eco1,bench_kept_run_beats_per_cycle,1
tok_array_eco1,bench_lane_beats_per_cycle,1
tok_array_eco1,bench_starved_offset_latency_cycles,279
tok_array_eco1,bench_starved_value_latency_cycles,277
tok_array_eco1,bench_uncontended_latency_cycles,24
tok_array_eco1,cell_area_um2,6855.76
tok_array_eco1,core_area_um2,222824
tok_array_eco1,die_area_um2,222872
tok_array_eco1,die_aspect,2.12938
tok_array_eco1,excepted_endpoints,73
tok_array_eco1,exceptions,4
tok_array_eco1,hold_slack_ns,0.009461
tok_array_eco1,max_delays_ns,11.85
tok_array_eco1,period_ns,1.176
tok_array_eco1,power_mw,242.935
tok_array_eco1,setup_slack_ns,0.108598
tok_array_eco1,synth_cells,26282
tok_array_eco1,timed_endpoints,66145
tok_array_eco1,wire_length_um,1.11959e+06
tok_lane,bench_lane_beats_per_cycle,1
tok_lane,cell_area_um2,9291.72
tok_lane,core_area_um2,18602.9
tok_lane,die_area_um2,18602.9
tok_lane,excepted_endpoints,1203
tok_lane,exceptions,7
tok_lane,hold_slack_ns,0.011978
tok_lane,max_delays_ns,14.202
tok_lane,period_ns,1.176
tok_lane,power_mw,36.9094
tok_lane,setup_slack_ns,0.160126
tok_lane,synth_cells,42211
tok_lane,timed_endpoints,77646
tok_lane,wire_length_um,334801
tok_lane_b,bench_lane_beats_per_cycle,1
tok_lane_b,cell_area_um2,9269.02
tok_lane_b,core_area_um2,18624.9
tok_lane_b,die_area_um2,18624.9
tok_lane_b,excepted_endpoints,1210
tok_lane_b,exceptions,7
tok_lane_b,hold_slack_ns,0.012087
tok_lane_b,max_delays_ns,14.202
tok_lane_b,period_ns,1.176
tok_lane_b,power_mw,36.8051
tok_lane_b,setup_slack_ns,0.171461
tok_lane_b,synth_cells,42250
tok_lane_b,timed_endpoints,77661
tok_lane_b,wire_length_um,295872
tok_lane_eco1,bench_lane_beats_per_cycle,1
tok_lane_eco1,cell_area_um2,9295.49
tok_lane_eco1,core_area_um2,18602.9
tok_lane_eco1,die_area_um2,18602.9
tok_lane_eco1,excepted_endpoints,1210
tok_lane_eco1,exceptions,7
tok_lane_eco1,hold_slack_ns,0.01198
tok_lane_eco1,max_delays_ns,14.202
tok_lane_eco1,period_ns,1.176
tok_lane_eco1,power_mw,36.9136
tok_lane_eco1,setup_slack_ns,0.160144
tok_lane_eco1,synth_cells,42250
tok_lane_eco1,timed_endpoints,77661
tok_lane_eco1,wire_length_um,336089
