run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
synth-01,2026-12-22,tok_lane,synthesis,8,0,,,,9700,dbbfb42,first synthesis; 42230 cells 14882 flops; estimate before layout
synth-01,2026-12-22,tok_array,synthesis,0,0,,,,4756,dbbfb42,LANES=8 lane as black box; 25674 cells
synth-02,2026-12-22,tok_array,synthesis,,,,,,3800,dbbfb42,LANES=6 scratch run; 20433 cells incl. 6 lane boxes
place-01,2026-12-22,tok_lane,3_3_place,141.4,0,-10.1,0,,11198,2a093a7,ideal clocks; 60% placed utilization; no overflow at global route (WNS 134.7 after it)
place-01,2026-12-22,tok_array,3_3_place,-84.2,-665.3,-20.2,1844,,,2a093a7,LANES=8; ring reset into lanes misses; east strip overflow
