name,figure,value
tok_lane,bench_lane_beats_per_cycle,1
tok_lane,cell_area_um2,9259.96
tok_lane,core_area_um2,18602.9
tok_lane,die_area_um2,18602.9
tok_lane,excepted_endpoints,582
tok_lane,exceptions,7
tok_lane,hold_slack_ns,0.012006
tok_lane,max_delays_ns,4.352
tok_lane,period_ns,1.176
tok_lane,power_mw,35.1719
tok_lane,setup_slack_ns,0.223655
tok_lane,synth_cells,42211
tok_lane,timed_endpoints,62420
tok_lane,wire_length_um,328630
