run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
synth-01,2026-12-22,tok_lane,synthesis,8,0,,,,9700,dbbfb42,first synthesis; 42230 cells 14882 flops; estimate before layout
synth-01,2026-12-22,tok_array,synthesis,0,0,,,,4756,dbbfb42,LANES=8 lane as black box; 25674 cells
synth-02,2026-12-22,tok_array,synthesis,,,,,,3800,dbbfb42,LANES=6 scratch run; 20433 cells incl. 6 lane boxes
place-01,2026-12-22,tok_lane,3_3_place,141.4,0,-10.1,0,,11198,2a093a7,ideal clocks; 60% placed utilization; no overflow at global route (WNS 134.7 after it)
place-01,2026-12-22,tok_array,3_3_place,-84.2,-665.3,-20.2,1844,,,2a093a7,LANES=8; ring reset into lanes misses; east strip overflow
top-place-02,2026-12-22,tok_array,3_3_place,109.6,0,-7.5,0,,118598,46d0d04,LANES=6; middle channel beside row 1 blocked; routed lane views; ideal clocks
top-grt-00,2026-12-22,tok_array,5_1_grt,,,,1282,,,ae54d8e,crosstalk cures on: repair added 18351 buffers and overflowed; stage stopped
top-route-00,2026-12-22,tok_array,5_2_route,,,,0,640,,46d0d04,crosstalk cures off; hot spots at the row 0-1 crossing of the middle channel and the west edge
top-route-01,2026-12-22,tok_array,5_2_route,,,,2,601,,46d0d04,middle channel blocked beside rows 0 and 1; hot spots at the lane corners where pins turn
top-place-03,2026-12-22,tok_array,3_3_place,131.0,0,-7.8,0,,118349,46d0d04,pins 4 um clear of lane corners; 26281 top cells; ideal clocks; WNS 123.5 after global route
top-cts-01,2026-12-22,tok_array,4_1_cts,92.2,0,-46.0,,,,46d0d04,SS setup; hold SS -46.0 FF -35.3 (ring_clk -62.0) after 9673 hold buffers
top-grt-01,2026-12-22,tok_array,5_1_grt,107.9,0,10.6,2,,119953,46d0d04,FF setup 338.6; hold SS 33.3 FF 10.6 after 7806 more hold buffers
top-route-02,2026-12-22,tok_array,5_2_route,,,,,299,,46d0d04,270 shorts at the lanes' south M5 pins inside the abstract's obstruction; stage fails; no GDS
route-01,2026-12-22,tok_lane,5_1_grt,,,,20,,,ae54d8e,M6 reserve 25%; 20 gcell edges over at the RAM pin channels; none with M6 at 10%
route-01,2026-12-22,tok_lane,5_2_route,,,,0,691,,ae54d8e,router violations at the pin columns of two RAMs; none with M5 kept clear over each pin column
route-01,2026-12-22,tok_lane,final,152.9,0,1.2,0,0,11824,ae54d8e,extracted; SS setup and FF hold; hold repaired on estimates only
signoff-lane-01,2026-12-22,tok_lane,signoff layout+timing,165.3,0,2.1,,0,,ae54d8e,failed electrical (14 ports) corners (FF library twice) clocks (128 ps slew at TT) sdc (scan port names) ir (2.64%)
route-05,2026-12-23,tok_lane,final,165.6,0,12.3,0,0,11775,46d0d04,new synthesis (42211 cells); port buffers; RAM leaf buffers; hold repaired again on extracted wires
signoff-lane-02,2026-12-23,tok_lane,signoff whole,169.2,0,12.1,,0,,46d0d04,FAIL gatesim (bench) ir (2.62%) drc and lvs (stale GDS) record; 26 min
signoff-lane-03,2026-12-23,tok_lane,signoff drc+lvs,,,,,0,,46d0d04,drc and lvs pass on the GDS streamed again from the route-05 database; 11 min
top-route-03,2026-12-23,tok_array,5_2_route,,,,,19729,,b4a6aa1,hand-off abstract with 0.05 um pin windows; vias from M7 stacked on the edge pins and wires broke spacing to the window sides
top-route-04,2026-12-23,tok_array,5_2_route,,,,,2160,,b4a6aa1,M7 kept 0.2 um off the lanes' west and east edges; 0.05 um windows; stopped
top-route-05,2026-12-23,tok_array,final,93.4,0,3.6,0,0,120193,b4a6aa1,M7 kept off the edges; abstract copy with 0.08 um windows; extracted SS setup and FF hold
signoff-top-01,2026-12-23,tok_array,signoff whole,97.7,0,4.8,,,,b4a6aa1,FAIL structure crossings electrical equiv rtl routing (windows 0.05 in the hand-off LEF) mutants; ERROR sdc exceptions constrained clocks (timing audit over 60 min); ir 1.08%
signoff-lane-05,2026-12-23,tok_lane,signoff whole,223.7,0,12.0,,0,,fc3b167,SIGNOFF PASS; 28 passed; 6 N/A; 28 min
top-route-06,2026-12-23,tok_array,final,70.4,0,14.1,0,0,,82b0d5e,six streams; 2294 port buffers; scan behind the lanes by location; routed hold stage; 26907 hold buffers
top-route-07,2026-12-23,tok_array,final,109.0,0,16.0,0,0,120252,c7c5c01,scan segments ordered by clock net; 18630 hold buffers; 56936 cells
top-route-08,2026-12-23,tok_array,final,127.7,0,16.8,0,0,,5bbf010,M8 straps 10.24 um apart; 15162 hold buffers; top IR 2.14% VDD 2.21% VSS
signoff-top-02,2026-12-23,tok_array,signoff whole (stopped),,,,,,,c7c5c01,ir 3.33% VDD 3.24% VSS at the lanes; every other finished check passed; stopped after ir
signoff-top-03,2026-12-23,tok_array,signoff whole --record,136.2,0,16.2,,7274,,5bbf010,FAIL drc only (7274 M4.W.3 markers all over RAMs inside lanes); ir 2.14% VDD 2.21% VSS; audit 70 min; 76 min
signoff-lane-06,2026-12-23,tok_lane,signoff whole,223.7,0,12.0,,0,,b986169,SIGNOFF PASS on the GDS merged without time stamps; 28 passed; 6 N/A; 46 min at -j 4
signoff-top-04,2026-12-23,tok_array,signoff whole,136.2,0,16.2,,7274,,187f8ab,SIGNOFF OPEN; 29 passed; open drc (tool item M4.W.3 over the RAMs); record and levels pass; 86 min
ci-06,2026-12-23,both,CI on a clean clone,,,,,,,b986169,make ci with an empty HOME; passed in 31 min
lane-pins-01,2026-12-23,tok_lane,signoff --only drc lvs (trial),,,,,44,,2ceaa54,RAM cells drawn with their LEF pins; lvs pass; drc M4.S.2 44 markers inside the RAMs; dropped
lane-power-trial,2026-12-23,tok_lane,signoff --only power ir (trial),,,,,,,2ceaa54,workload = counters run; 37.3 mW; ir 0.724%
top-power-trial,2026-12-23,tok_array,signoff --only power ir (trial),,,,,,,2ceaa54,lanes at 37.3 mW; FAIL ir 2.27% VDD 2.35% VSS
top-early-placed,2026-12-23,tok_array,signoff --early on 3_3_place.def,,,,,,,2ceaa54,PARTIAL 5 passed with the routed lane's views; with the placed lane's single view sdc fails (typical-only derate)
release-01,2026-12-23,both,make signoff from a clean checkout,136.2,0,16.2,,7274,,2ceaa54,lane SIGNOFF PASS 27 passed; top SIGNOFF OPEN 28 passed (drc tool item); record checks pass; own checks pass; 137 min
top-route-09,2026-12-23,tok_array,final (trial),143.9,0,16.1,1,0,119910,2ceaa54,PDN_M7_PITCH 9.6; 14246 hold buffers; scratch checkout; 4 threads
top-m7-ir,2026-12-23,tok_array,signoff --only power ir (trial),,,,,,,2ceaa54,top-route-09 with lanes at 37.3 mW; ir 1.66% VDD 1.87% VSS
lane-m7-ir,2026-12-23,tok_lane,signoff --only power ir (trial),,,,,,,2ceaa54,748 feed points at the 9.6 um landings; counters workload; ir 0.292%
checks-04,2026-12-23,both,own checks on bad inputs,,,,,,,2ceaa54,every check fails on its bad input and passes on the good one
scan-top-01,2026-12-23,tok_array,check-scan-top,,,,,,,dff1149,9 chains of the routed array pass; a cut top segment fails chain 5
release-02,2026-12-23,tok_lane,make signoff --record (lane),223.7,0,12.0,,0,,0c5703a,lane SIGNOFF PASS 27 passed with the lock; power 37.3 mW (counters run); ir 0.292%; mutants 30/30 19/20; top run stopped (electrical fail)
release-03,2026-12-23,tok_array,top rebuilt + signoff whole --record + checks,143.9,0,16.1,,7352,,153e66b,SIGNOFF FAIL 27 passed; drc M4.W.3 7348 (tool item) and M4.S.2 4; electrical 4 scan_en slew pins; ir 1.65% 1.87%; 14359 hold buffers; own checks pass; flat +143.4 setup +12.7 hold
top-eco-check,2026-12-23,tok_array,signoff --only electrical slack clocks routing placement equiv,143.4,0,16.2,,,,ae9c194,routed slew repair with scan_en free: electrical 13/13 slack routing placement equiv pass; clocks not finished when recorded; 1 net repaired; scratch checkout
ci-07,2026-12-23,both,CI on a clean clone,,,,,,,0c5703a,make ci with an empty HOME; passed in 31 min
ci-08,2026-12-23,both,CI on a clean clone,,,,,,,ae9c194,make ci with an empty HOME; passed in 29 min
handoff-01,2026-12-23,both,make handoff-lane handoff-top and read-back of each view,143.4,0,12.1,,,,cf919b1,views of the release-02 and release-03 layouts equal byte for byte; top on the lane views +143.4 setup SS as flat; hold +12.1 FF with no port drivers; four arrays placed from the LEF and ring routed with 0 violations (east column MY); one ring reaches 16 nodes
flow-modes-01,2026-12-23,both,route-lane route-top with both modes in every stage,65.6,0,15.6,,0,,19a96bb,flow's final report of the top (lane 126.0 setup 6.3 hold); scan_en tree worst slew 158.2 ps top 148.7 ps lane in shift (before 338.8 and 227.9); scratch build
flow-modes-01-lane,2026-12-23,tok_lane,signoff --only slack electrical sdc constrained exceptions clocks,141.6,0,3.8,,,,19a96bb,slack electrical clocks sdc pass; constrained and exceptions fail on scan_en timed on both clocks with false paths between them
flow-modes-02-lane,2026-12-23,tok_lane,signoff --only sdc constrained exceptions,,,,,,,19a96bb,scan_en on clk with a 9850 ps bound into ring_clk: all three pass
flow-modes-02-top,2026-12-23,tok_array,signoff --only slack electrical,66.0,0,15.4,,,,19a96bb,slack pass (shift setup 7.09 ns); electrical passes every item; pending slew row now stale and removed
top-bump-trials,2026-12-23,tok_array,sign-off's ir script alone (trial),,,,,,,19a96bb,release-03 layout and power; checkerboard 30.72 um pad 12: 1.96% 2.16%; pad 15: 1.77% 2.14%; 61.44 um pad 12: 3.68% 3.81%; pad 24: 2.91% 3.14%
top-bump-ir,2026-12-23,tok_array,signoff --only power ir,,,,,,,19a96bb,checkerboard bump map 30.72 um (uncommitted on 19a96bb); 248.0 mW; ir 1.97% VDD 2.17% VSS; IR sum 2.46%
ci-09,2026-12-23,both,CI on a clean clone,,,,,,,19a96bb,sign-off runs at -j 12 (uncommitted on 19a96bb); passed in 33 min with the machine at load 9 to 35 (mean 24) from other runs; 3.2 cores on average
ci-10,2026-12-23,both,CI on a clean clone,,,,,,,19a96bb,sign-off runs at -j 12 (uncommitted on 19a96bb); passed in 18 min at load 6 to 20 (mean 11.7) beside other runs; same checks as ci-08
top-pins-a1,2026-12-23,tok_array,route-top from floorplan with bars beside the lane pins (trial),79.3,0,16.9,,0,,19a96bb,probe: 0 conflicts with lane metal (2 before); detailed route 715 s; scratch build
top-pins-a2,2026-12-23,tok_array,same at PLACE_SEED 2 (trial),,,,,1417,,19a96bb,detailed route failed; old abstract at seed 2 routed clean (111.2 setup)
top-hold-base,2026-12-23,tok_array,route-top with the scripts of 19a96bb (reference for the hold trials),143.4,0,16.2,,0,,19a96bb,14355 hold buffers; reproduces release-03 within 0.5 ps; scratch build
top-hold-01,2026-12-23,tok_array,route-top with port registers ahead of the mean and hold delay cells (trial),137.6,0,10.7,,0,,19a96bb,1996 hold buffers (14359 before); 40490 cells; signoff --only slack: setup +146.9 hold +10.5; port registers -46.6 to +20.2 ps from the mean at SS; flat hold +10.7; scratch build
top-trunk-01,2026-12-23,tok_array,cts with a trunk of our own up the middle channel (trial),,,,,,,19a96bb,far gated groups 728 ps after balancing against 548 ps stock; not kept
lane-pins-02,2026-12-23,tok_lane,route-lane with the east pins spread over the whole edge (trial),168.9,0,12.6,13,0,,19a96bb,global route overflow 4 on M3 and 9 on M5 at the offsets RAM's lower edge; router 0 violations; not kept; scratch build
top-grt-reserve-01,2026-12-23,tok_array,global route on the spread-pin lane with 10% and 12% reserve on M2-M6 (trial),111.0,0,12.6,232,,,19a96bb,overflow 232 at 10% and 342 at 12%; at the junction of the middle channel and the channel between rows 0 and 1; not kept
top-pins-a3,2026-12-23,tok_array,route-top with the bars beside the lane pins and both modes (scratch),,,,,0,,43b92fd,router 0 violations; flow's final report: 49 pins over the slew limit (worst 0.678 ns) at the middle channel beside lane 4's west pins; scratch build
top-slew-eco-01,2026-12-23,tok_array,slew ECO on the routed top of release-04 (trial),137.6,0,11.7,,0,,d48b4b5,repair_design on extracted wires and reroute of 65 nets: 21 found and 23 buffers; after rerouting still 23 pins over (worst 0.397 ns against 0.522); not kept
release-04,2026-12-23,tok_lane,make signoff --record from a clean checkout (lane),160.1,0,12.0,,0,18603,d48b4b5,SIGNOFF PASS 28 passed with the lock and goals; power 36.9 mW; ir 0.297% VDD 0.273% VSS; mutants 30/30 19/20; coverage 100/99.7
release-04,2026-12-23,tok_array,make signoff --record from a clean checkout (top),150.5,0,11.7,,6529,222872,d48b4b5,SIGNOFF FAIL 27 passed; electrical 24 slew pins at SS (worst 0.492 ns); drc M4.W.3 6529 (tool item) and M4.S.2 0; ir 1.949% 2.144%; 243.2 mW; 45207 placed cells 7319 hold cells; latency 454.5 ps; port skew 43.4 ps
release-04-checks,2026-12-23,both,make checks on the routed netlists,122.5,0,11.7,,,,d48b4b5,all pass: scan 9+9 chains; four-state; flat +122.5 setup +11.7 hold (boundary +168.5 +18.3); IR sum 2.441%; Vt 0 SLVT; check-drc-rams 0 elsewhere
ci-11,2026-12-23,both,CI on a clean clone,,,,,,,444ef3c,make ci with an empty HOME and SIGNOFF_JOBS=4 beside the closing run; passed in 28 min
release-04-lane-release,2026-12-23,tok_lane,signoff run --release on the lane of release-04,160.1,0,12.0,,0,18603,d48b4b5,SIGNOFF PASS 29 passed with the release bars; record within 2% of runs/signoff.csv
lane-rebuild-05,2026-12-24,tok_lane,make route-lane handoff-lane and signoff whole on a new machine,160.1,0,12.0,,0,18603,a63cb8f,SIGNOFF PASS 29 passed with sign-off 1.6d; figures equal release-04's
top-slew-01,2026-12-24,tok_array,route-top rebuilt on the same machine (scratch),137.6,0,11.7,,,,a63cb8f,same as release-04: flow's final report 23 pins over the slew limit (worst 0.525 ns); 7319 hold cells; 17 nets in the channel between rows 0 and 1 rerouted 130 um longer by the routed hold stage
top-slew-02,2026-12-24,tok_array,route-top with two slew rounds after the global-route reroute (trial),140.6,0,11.7,,,,a63cb8f,12 pins over (worst 0.456 ns); uncommitted change
top-slew-03,2026-12-24,tok_array,route-top with top-slew-02 and a 5 um cell strip beside lanes 4 and 5 (trial),147.7,0,10.0,,,,a63cb8f,0 pins over; signoff --only electrical slack: every slew item passes; 7106 hold cells; uncommitted change
top-slew-04,2026-12-24,tok_array,route-top with top-slew-02 and a 30% global-route slew margin (trial),155.0,0,11.8,,,,a63cb8f,0 pins over; signoff --only electrical slack: every slew item passes; 7297 hold cells; uncommitted change
top-hold-02,2026-12-24,tok_array,route-top with top-slew-04 and hold repair stopping at its margin (trial),147.8,0,5.5,,,,a63cb8f,2603 hold cells; 13 pins over (worst 0.599 ns) after the routed stage buffered 16 nets; uncommitted change
top-hold-03,2026-12-24,tok_array,top-hold-02 with the routed slew repair sizing drivers first (trial),147.8,0,5.5,,,,a63cb8f,7 pins over (worst 0.553 ns); 3 sized drivers' nets rerouted 130 um longer; uncommitted change
top-slew-05,2026-12-24,tok_array,route-top with top-hold-03 and the cell strip of top-slew-03 (trial),134.3,0,9.2,,,,a63cb8f,0 pins over in the flow's final report; 3108 hold cells; uncommitted change
top-slew-06,2026-12-24,tok_array,route-top with top-hold-03 and 20% of M2 M4 M6 held back in the channel between rows 0 and 1 (trial),164.5,0,7.6,,,,a63cb8f,0 pins over; signoff --only electrical slack: every slew item passes (setup +164.5 hold +7.6 ps); 2443 hold cells; kept as commits 2b1088b and 2d6211d
release-05,2026-12-24,tok_lane,make signoff --record from a clean checkout (lane),160.1,0,12.0,,0,18603,f4ae6c5,SIGNOFF PASS 28 passed; figures equal release-04's; power 36.9 mW; ir 0.297% 0.273%
release-05,2026-12-24,tok_array,make signoff --record from a clean checkout (top),164.5,0,7.6,,6717,222872,f4ae6c5,SIGNOFF OPEN 28 passed; open drc M4.W.3 6717 (tool item); electrical passes (0 slew pins); ir 1.949% 2.144%; 242.7 mW; 40324 placed cells 2443 hold cells; latency 454.6 ps; port skew 45.6 ps
release-05-checks,2026-12-24,both,make checks on the routed netlists,124.3,0,6.2,,,,f4ae6c5,all pass: scan 9+9 chains; four-state; flat +124.3 setup +6.2 hold (boundary +180.0 +19.1); IR sum 2.441%; Vt 0 SLVT; check-drc-rams 6717 over RAMs 0 elsewhere
ci-12,2026-12-24,both,CI on a clean clone,,,,,,,c65114b,make ci with an empty HOME and SIGNOFF_JOBS=4 beside the closing run; passed in 21 min
handoff-02,2026-12-24,tok_array,hand-off views of release-05 read back into the timer (scripts/handoff_readback.tcl),151.8,0,-1.4,,,,f4ae6c5,hand-off SDC: setup +156.3 hold -2.0 ps at FF on in5_tuser[27]; project SDC with drivers: +151.8 and -1.4 ps; sign-off +15.4 ps on that path
release-05-lane-release,2026-12-24,tok_lane,signoff run --release on the lane of release-05,160.1,0,12.0,,0,18603,f4ae6c5,SIGNOFF PASS 29 passed with the release bars; record within the recorded figures
release-05-top-release,2026-12-24,tok_array,signoff run --release on the top of release-05,164.5,0,7.6,,6717,222872,f4ae6c5,SIGNOFF FAIL 29 passed; failed drc: the open M4.W.3 tool item (6717 markers) fails under the release bars; record passes
ci-13,2026-12-24,both,CI on a clean clone,,,,,,,4a11f17,make ci with an empty HOME and SIGNOFF_JOBS=12 on a quiet machine; passed in 12.5 min
handoff-03,2026-12-24,tok_array,hand-off SDC with the hold budgets from an FF session (trial),156.3,0,-16.1,,,,b949bc2,FF session took a port register as the mean; in5_tuser[27] -16.1 ps at FF; not kept and the views written again equal to release-05's
ci-14,2026-12-24,both,CI on a clean clone,,,,,,,90ecb0f,make ci with an empty HOME and SIGNOFF_JOBS=12; passed in 12m54.109s
top-pdn-01,2026-12-24,tok_array,PDN stage and analyze_power_grid with the lanes alone (trial),,,,,,,96407bc,61.44 um checkerboard; M8/M9 1.6 um at 10.24/30.72: 1.78% 1.75%; 2.0 um same pitches: 1.46% 1.44%; 2.0 um at 6.144/6.144: 0.76% 0.77%; old mesh at 30.72 um bumps: 0.45% 0.50%
top-pdn-02,2026-12-24,tok_array,signoff --only ir on release-05's layout with a 61.44 um checkerboard,,,,,,,96407bc,old mesh; ir fails 3.500% VDD 3.749% VSS; IR sum 4.046%
top-pdn-03,2026-12-24,tok_array,route-top with M8 and M9 2.0 um at 6.144 um and signoff --only ir,122.8,0,5.0,,,222872,09fcd3b,61.44 um checkerboard; ir 1.839% VDD 2.073% VSS; IR sum 2.369%; flow's router report empty; 38960 placed cells
top-pdn-04,2026-12-24,tok_array,signoff --only grid routing slack electrical on top-pdn-03,133.0,0,6.4,,,222872,09fcd3b,all pass; 0 router rule violations; 0 slew pins over
top-pdn-05,2026-12-24,tok_array,signoff --only drc on top-pdn-03,,,,,6266,222872,09fcd3b,SIGNOFF PARTIAL; drc open on M4.W.3 only (6266 all over RAMs by check-drc-rams); no M8 V8 M9 marker; 456 of 2277 windows; V7.M8.AUX.2 not judged 265517 (was 128370)
top-tree-00,2026-12-24,tok_array,clock arrivals of every register on release-05 with sign-off's parasitics (probe),,,,,,,f4ae6c5,mean 454.6 SS 282.1 FF; near-mean at SS stand -7.1 to +8.2 ps at FF; 236 port registers off the FF/SS ratio by over 3%; stream input worst hold +9.2 ps against the earliest near-mean register
top-tree-01,2026-12-24,tok_array,tree stage on release-05's placement: builder may copy clock gates (trial),,,,,,,96407bc,no gate copied; mean 478.6 at SS estimate as release-05; skew without port registers 43.1
top-tree-02,2026-12-24,tok_array,tree stage: BUFx12f and BUFx16f only (trial),,,,,,,96407bc,mean 498.8; skew 27.2; 11 registers off the ratio by over 3%
top-tree-03,2026-12-24,tok_array,tree stage: port registers asked 35 ps early by latency (trial),,,,,,,96407bc,mean 594.5; the builder delays the rest
top-tree-04,2026-12-24,tok_array,tree stage: clock gates ICGx4 (trial),,,,,,,96407bc,mean 465.5; skew 35.3; 28 registers off the ratio
top-tree-05,2026-12-24,tok_array,tree stage: clock gates ICGx2 (trial),,,,,,,96407bc,mean 469.1; skew 40.6; 9 registers off the ratio
top-tree-06,2026-12-24,tok_array,flow to global route: ICGx4 and non-default rules on every tree level (trial),,,,2367,,,96407bc,global route overflow 2367 at the middle channel junction (144% at 336.3 69.5); stopped
top-tree-07,2026-12-24,tok_array,tree stage: clock wires on M6 and M7 only (trial),,,,,,,540145a,mean 511.4 in the stage log (release-05 478.6); stopped before global route
top-tree-08,2026-12-24,tok_array,tree stage: clk pin at x 264 um (trial),,,,,,,540145a,mean 522.2; skew 58.8
top-tree-09,2026-12-24,tok_array,tree stage: clk pin at x 300 um (trial),,,,,,,540145a,mean 498.7; skew 34.6
top-tree-10,2026-12-24,tok_array,tree stage: clk pin at x 390 um (trial),,,,,,,540145a,mean 499.1; skew 48.1
top-tree-11,2026-12-24,tok_array,tree stage: clk pin at x 430 um (trial),,,,,,,540145a,mean 532.9; skew 33.5
top-tree-12,2026-12-24,tok_array,tree stage: leaf clusters of 16 sinks and 30 um (trial),,,,,,,f136d8b,mean 573.7; skew 47.1
top-tree-13,2026-12-24,tok_array,tree stage: buffers at most 60 um apart (trial),,,,,,,f136d8b,mean 624.0; skew 32.3
top-tree-14,2026-12-24,tok_array,tree stage: slew aim 35 ps at the registers (trial),,,,,,,f136d8b,mean 520.8; skew 68.7
top-tree-15,2026-12-24,tok_array,tree stage: west strip's input stages off the tree (trial),,,,,,,f136d8b,mean before the gate move 477.8 against 486.7; the far gates do not set the insertion
top-tree-16,2026-12-24,tok_array,tree stage: the six lanes' clock pins off the tree (trial),,,,,,,f136d8b,mean 419.0 (415.9 before the gate move); builder latency 412.7 to 436.3; the lanes' pins set the insertion
top-tree-17,2026-12-24,tok_array,tree stage: top-tree-16 then one buffer and a builder tree for the lanes' pins (trial),,,,,,,f136d8b,mean 466.3; pins at 305.1; not kept
top-tree-18,2026-12-24,tok_array,tree stage: top-tree-16 then a buffer per lane pin on a builder trunk net (trial),,,,,,,f136d8b,mean 500.1; pins 206.1 to 312.2; not kept
top-tree-19,2026-12-24,tok_array,tree stage: top-tree-16 then a BUFx16f chain from the port to each lane pin (trial),,,,,,,f136d8b,mean 451.4 (the six first buffers load the port net); pins 213.8 to 252.7 against an aim of 219.3; not kept
handoff-04,2026-12-24,tok_array,hand-off views of release-05's layout with the open extractor and per-corner SDC read back in the open timer,164.5,0,7.6,,,,def6fdc,same DEF as release-05; SS +164.5/+32.4 TT +286.4/+21.5 FF +355.0/+7.6 equal to sign-off within 0.8 ps; stream inputs +16.1 at FF and +9.2 against the earliest near-mean register
top-tree-20,2026-12-24,tok_array,route-top with the lanes' pins on a branch of our own and clk at x 264 um (trial),150.8,0,2.8,,,,f136d8b,sign-off slack on the open extractor; mean 394.2 at SS; lanes' pins 128.5 to 174.3 against an aim near 194; 4679 hold cells; skew 66.5; not kept
top-tree-21,2026-12-24,tok_array,as top-tree-20 with the lanes' taps padded again at global route (trial),151.5,0,9.1,,,,5135283,open timer on the open extractor's SPEF; mean 393.4 at SS; lanes' pins 156.0 to 199.2 against 193.7; 4292 hold cells over the 4000 limit; skew 65.4; port registers' ratio -5.3 to +5.0%; not kept
release-06,2026-12-24,tok_lane,make signoff SIGNOFF_ARGS=--record on a clean checkout,160.1,0,12.0,,0,18603,8fd272d,SIGNOFF PASS 28 passed; DEF and GDS byte for byte as release-05; 91.6 min for the whole run
release-06,2026-12-24,tok_array,make signoff SIGNOFF_ARGS=--record on a clean checkout,133.0,0,6.4,,6266,222872,8fd272d,SIGNOFF OPEN 28 passed; open drc M4.W.3 (tool row); clk mean 477.8/363.8/300.1 ps; IR 1.839/2.073%; 242.6 mW; 38960 placed cells 1083 hold cells
release-06-checks,2026-12-24,both,make checks in the closing run,122.8,0,11.0,,,,8fd272d,scan 9+9 chains 0 mismatches; four-state 12 pass; flat timing pass; IR sum 2.369%; Vt 0 SLVT; check-drc-rams 6266 over RAMs 0 elsewhere; check-handoff FAIL: stream inputs +4.4 ps against the earliest near-mean register (aim 5); read-back equal to sign-off within 0.8 ps
release-06-lane-release,2026-12-24,tok_lane,signoff run --release on the lane of release-06,160.1,0,12.0,,0,18603,8fd272d,SIGNOFF PASS 29 passed; 14.0 min
release-06-top-release,2026-12-24,tok_array,signoff run --release on the top of release-06,133.0,0,6.4,,6266,222872,8fd272d,SIGNOFF FAIL 29 passed; failed drc: the open M4.W.3 tool item fails under the release bars; 44.6 min
ci-15,2026-12-24,both,CI on a clean clone,,,,,,,27668f7,make ci with an empty HOME and SIGNOFF_JOBS=12 beside the top release run; passed in 13m39.592s
lane-land-01,2026-12-24,tok_lane,RAM-bar landings redrawn in the grid stage,,,,,38,,d985e45,first draft placed each landing on the old via's centre; 38 Rect Only markers on M5 at the bar ends stopped detailed routing
lane-land-02,2026-12-24,tok_lane,RAM-bar landings in the grid stage on the straps' centres,153.6,0,12.4,,0,,d985e45,5539 landings 19 left out at bar ends; sign-off drc pass (40 of 198 windows); placement and routes changed from detailed placement on; 945 hold cells
top-land-02,2026-12-24,tok_array,top on the views of lane-land-02 with the input hold window,96.5,0,4.0,1872,0,,269223e,sign-off drc pass with no M4.W.3 marker (456 of 2277 windows); electrical FAIL 5 slew pins (detours round the channel between rows 0 and 1); overflow 1872 tracks on 843 edges; tree-stage mean 547.3 ps; IR pass
top-tree-22,2026-12-24,tok_array,tree stage on the placement of release-06 with the new lane views,,,,,,,269223e,tree-stage mean 481.9 ps at SS against 508.0 in release-06 and 547.3 in top-land-02
top-slew-01,2026-12-24,tok_array,two rounds of slew repair on the final routes of the routed hold stage,145.4,0,5.3,,,,269223e,slew pins over the margin 6 then 10 and 8 over the limit at the end: the repaired nets detoured again; not kept
lane-land-03,2026-12-24,tok_lane,RAM-bar landings redrawn in a stage after routing,,,,,,,89af897,placed and routed databases equal to release-06; 5539 landings 19 left out
top-land-03,2026-12-24,tok_array,top on the views of lane-land-03,129.2,0,7.4,454,,,89af897,flow figures; overflow 454 tracks on 269 edges; 0 slew pins; tree-stage mean 545.2 ps; read-back mean 504.3 ps at SS; 144 routed hold cells; check-handoff stream +9.7 result +14.8 ps
lane-views-01,2026-12-24,tok_lane,lane views with the placer-router's and the open extractor's parasitics on the same layout,,,,,,,89af897,clk insertion +1.5 to +1.9 ps; input hold requirement up to +3.0 ps; outputs within 2.3 ps
flat-10,2026-12-24,both,flat timing of top-land-03 with the lane's old parasitics,120.4,0,1.9,,,,89af897,boundary setup +188.6 SS; boundary hold +8.4 FF
flat-11,2026-12-24,both,flat timing of top-land-03 with the lane's open-extractor parasitics,123.8,0,3.9,,,,89af897,boundary setup +191.5 SS; boundary hold +8.2 FF
top-mesh-01,2026-12-24,tok_array,release-05 and release-06 timed on their sign-off parasitics,133.0,0,,,,,8fd272d,reproduced +164.5 and +133.0 ps; lane pins 254-264 against 306-314 ps late arrival
top-mesh-02,2026-12-24,tok_array,shape and tree-depth counts from the DEFs of release-05 and release-06,,,,,,,8fd272d,lane pins 6 against 8 buffers deep; mean register depth 11.83 against 13.24; clk wire 31115 against 30876 um
ci-16,2026-12-24,both,CI on a clean clone,,,,,,,35ec75a,make ci with an empty HOME and SIGNOFF_JOBS=12 beside the closing run; passed in 11 min
release-07,2026-12-24,tok_lane,make signoff SIGNOFF_ARGS=--record on a clean checkout,160.1,0,12.0,,0,18603,35ec75a,SIGNOFF PASS 28 passed; DEF as release-06 apart from the RAM-bar landings; IR 0.297/0.273%; 36.9 mW
release-07,2026-12-24,tok_array,make signoff SIGNOFF_ARGS=--record on a clean checkout,135.1,0,9.5,454,0,222872,35ec75a,SIGNOFF PASS 29 passed; no M4.W.3 marker; clk mean 504.3/380.8/311.1 ps skew 80.0; IR 1.839/2.074%; 242.7 mW; 39166 placed cells 1227 hold cells; 81 min for the whole make signoff
release-07-checks,2026-12-24,both,make checks in the closing run,123.8,0,3.9,,,,35ec75a,scan 9+9 chains 0 mismatches; four-state pass; flat timing pass (boundary +191.5/+8.2); IR sum 2.370%; Vt 0 SLVT; check-handoff pass: stream +9.7 result +14.8 ps against the earliest register near the mean; read-back equal to sign-off within 0.8 ps on both levels
release-07-lane-release,2026-12-24,tok_lane,signoff run --release on the lane of release-07,160.1,0,12.0,,0,18603,35ec75a,SIGNOFF PASS 29 passed; 11 min
release-07-top-release,2026-12-24,tok_array,signoff run --release on the top of release-07,135.1,0,9.5,,0,222872,35ec75a,SIGNOFF PASS 30 passed; 34 min
ci-17,2026-12-24,both,CI on a clean clone,,,,,,,1a82a1a,make ci with an empty HOME and SIGNOFF_JOBS=12; passed in 11.3 min
eco-01a,2026-12-24,tok_lane,ECO 1 stage on release-07's routed lane,152.2,0,12.9,,0,18603,dc72480,first trial: 22 cells; AND5x1 of the set term drove 20 fF across the lane: 324 ps slew against 320 at eco1_last_error_next/A2; not kept (uncommitted on dc72480)
eco-01b,2026-12-24,tok_lane,ECO 1 stage with wire buffers by insert_buffer,,,,,,18603,dc72480,insert_buffer moved 7 existing cells to make room; the stage stopped on its own check that no existing cell moves (uncommitted on dc72480)
eco-01c,2026-12-24,tok_lane,ECO 1 stage with wire buffers made in the database,152.4,0,12.9,,0,18603,dc72480,29 cells; 46 fillers out and 47 in; 85 nets routed again with 0 violations; no hold cell; lane abstract byte for byte release 1.2's; 267 input pins differ in Liberty capacitance by up to 0.87 fF (uncommitted on dc72480)
eco-01d,2026-12-24,tok_lane,ECO 1 stage keeping the old wires of existing nets,152.4,0,12.9,,0,18603,dc72480,router added branches; still 443 port nets changed by up to 0.54 fF and one input net rerouted; not kept (uncommitted on dc72480)
signoff-eco-lane-01,2026-12-24,tok_lane_eco1,whole sign-off of the ECO lane (trial),160.1,0,12.0,,0,18603,dc72480,FAIL: frozen could not read the start .odb (schema newer than sign-off's reader); start taken from the DEF; last_error stuck-at-1 mutant survived before the new bench runs (uncommitted on dc72480)
signoff-eco-lane-02,2026-12-24,tok_lane_eco1,--only frozen (trial),,,,,,,dc72480,frozen.except FILLER* matched no change: the check compares no filler; except removed; cells_added 29 removed 0 resized 0 moved 0 nets_rerouted 97 (uncommitted on dc72480)
signoff-eco-top-01,2026-12-24,tok_array_eco1,whole sign-off of the array around the ECO lane (trial),135.1,0,9.5,,0,222872,dc72480,FAIL: frozen start was the final DEF itself (layout now a copy in build/eco); levels on the lane's FAIL; every other check passed with release-07's slacks (uncommitted on dc72480)
signoff-eco-lane-03,2026-12-24,tok_lane_eco1,whole sign-off of the ECO lane with the new bench runs (trial),160.1,0,12.0,,0,18603,dc72480,29 passed; failed only record (no row before --record); coverage 100/99.69%; mutants 30/30 and 19/20 (uncommitted on dc72480)
flat-12,2026-12-24,both,R6-1 trace of release-07's flat hold at FF,,,3.9,,,,35ec75a,flat worst path rst_n to g_stream[4] in_tready; sign-off reads it +11.5; reference register 10.8 ps earlier in flat (a lane register) and the top's SPEF from the placer-router; lane views match the netlist within 0.9 ps
ci-18,2026-12-24,both,CI on a clean clone,,,,,,,b9370f4,make ci with an empty HOME and SIGNOFF_JOBS=12 while the closing run built its levels beside it; passed in 23.4 min; the ECO configurations' design bench coverage and mutants pass
release-08-lane,2026-12-24,tok_lane,closing run: release 1.2's lane rebuilt and signed off,160.1,0,12.0,,0,18603,d569835,SIGNOFF PASS 28 passed; DEF GDS and netlist equal to release-07's by SHA-256
release-08-top,2026-12-24,tok_array,closing run: release 1.2's top rebuilt and signed off,135.1,0,9.5,454,0,222872,d569835,SIGNOFF PASS 29 passed; DEF and GDS equal to release-07's by SHA-256; 37 min
release-08-lane-eco1,2026-12-24,tok_lane_eco1,closing run: ECO 1 on the lane and its sign-off,160.1,0,12.0,,0,18603,d569835,SIGNOFF PASS 29 passed; frozen: cells_added 29 removed 0 resized 0 moved 0 nets_rerouted 97; equal to trial eco-01c
release-08-top-eco1,2026-12-24,tok_array_eco1,closing run: the array around the ECO lane and its sign-off,135.1,0,9.5,,0,222872,d569835,SIGNOFF FAIL 29 passed; failed frozen: frozen.start is the final layout itself (the layout is release 1.2's by design); listed as a tool row after the run
release-08-checks,2026-12-24,both,make eco-checks in the closing run,117.1,0,4.0,,,,d569835,scan 9+9 chains 0 mismatches; four-state pass; flat pass (boundary +191.5/+8.4); IR sum 2.371%; Vt 0 SLVT; read-back pass: stream +9.7 result +14.8 ps; check-eco-inputs FAIL: 267 of 357 input pins differ by up to 0.874 fF
check-eco-array-01,2026-12-24,tok_array_eco1,GDS of the array against release 1.2's cell by cell,,,,,,,d569835,202 cells compared: only tok_lane differs; 3 standard cells new; fails as it should with tok_lane not named as changed
release-08-lane-eco1-release,2026-12-24,tok_lane_eco1,signoff run --release on the lane with ECO 1,160.1,0,12.0,,0,18603,d569835,SIGNOFF PASS 30 passed; 13 min
release-08-top-eco1-release,2026-12-24,tok_array_eco1,signoff run --release on the array around the ECO lane,135.1,0,9.5,,0,222872,d569835,SIGNOFF FAIL 30 passed; failed frozen alone (tool row); 40 min
frozen-eco-01,2026-12-25,tok_array_eco1,signoff --only frozen (netlist start),,,,,,,306e199,start build/tok_array/final.v keeping ports netlist clock_tree logic on release-08's build: 4 of 4 items passed
eco-02a,2026-12-25,tok_lane,extractor locality: release 1.2's lane extracted twice and with one 5 um M4 wire at x 240 um,,,,,,,c04ed2d,two runs equal line for line (4 and 8 threads); probe changed 2 nets and 0 port nets; 357 input caps equal at SS TT FF
eco-02b,2026-12-25,tok_lane_eco1,ECO 1 corridor variant: wires kept; set term east of x 47.98 um; corridor closed to global routing M2-M6,160.2,0,12.0,,0,,5d1a557,46 cells (24 wire buffers) 0 moved; 53 nets kept wires; input caps 314/314/315 of 357 differ up to 2.965 fF (released 267/265/267 up to 0.874); not kept
eco-02c,2026-12-25,tok_lane_eco1,signoff run on the corridor lane,160.2,0,12.0,,0,18603,5d1a557,SIGNOFF FAIL 29 passed; failed electrical: 38 slew pins at SS (worst eco1_and_10_13/A 0.490 ns); frozen cells_added=46 nets_rerouted=126
eco-02d,2026-12-25,tok_array,stream slack at the lanes' in_t* pins on the array's hand-off views with each lane view,,,,,,,d48b09a,setup SS +297.42 (1.2) +297.36 (ECO 1) +297.41 (corridor); hold FF +46.24 +46.08 +46.26 ps
eco-02e,2026-12-25,tok_lane_eco1,released ECO method rerun after the script edit,,,,,0,,5d1a557,DEF (apart from date) netlist and Liberty equal to release-08; check-eco-inputs FAIL 267/265/267 up to 0.874 fF
flat-13,2026-12-25,both,R7-3 flat check as released with release 1.2's lane,123.8,0,3.9,,,,df5a712,release-08 build; worst val_tdata[272] with budget from g_lane[4] row_data[18]; boundary +191.5/+8.2
flat-14,2026-12-25,both,R7-3 flat check as released with the ECO lane,117.1,0,4.0,,,,df5a712,same data path; budget from g_lane[2] row_data[7]: 5.5 ps less CRPR and 1.1 ps earlier capture; boundary +191.5/+8.4
flat-15,2026-12-25,both,flat check with the top's hand-off SPEF only; release 1.2's lane,125.8,0,4.1,,,,103c27a,budgets still from a lane register; boundary +181.6/+7.0
flat-16,2026-12-25,both,flat check with the top's hand-off SPEF only; ECO lane,125.4,0,3.1,,,,103c27a,budgets still from a lane register; boundary +181.6/+6.0
flat-17,2026-12-25,both,changed flat check; release 1.2's lane,135.1,0,9.5,,,,7ec7783,budgets from sign-off's register (SS first_word[52] FF skid_data[424]); equal to the array's sign-off; boundary +181.6/+12.6
flat-18,2026-12-25,both,changed flat check; ECO lane (ECO_CHECKS settings),135.1,0,9.5,,,,7ec7783,same as flat-17 in every figure
flat-19,2026-12-25,both,changed flat check on bad inputs,,,,,,,7ec7783,missing top SPEF; sign-off record of another DEF; lane reference register: each fails with make exit 2
lane-b-01,2026-12-25,tok_lane_b,final,133.7,0,13.3,0,0,18625,6ec4a60,395 rows; RAMs at the four corners; edge pins on M6 in the north 80% (55% gave 325 slots for 374 east pins); placed setup +103.9
lane-b-02,2026-12-25,tok_lane_b,final,161.3,0,12.9,0,0,18625,1e644d0,results and ring in the south 80% of the east edge facing the band; inputs in the north 80%
lane-b-03,2026-12-25,tok_lane_b,signoff whole,171.5,0,12.1,,0,18625,1e644d0,SIGNOFF FAIL 28 passed; failed record only (no row for a new configuration); ir 0.248%; 36.8 mW
top-b-01,2026-12-25,tok_array_b,5_1_grt (trial),,,,2726,,162915,6ec4a60,band 48; lane B's placed abstract (clk pin 3571 fF: 11000 hold buffers at CTS; not judged); stopped GRT-0116; 236% at (193.8 160.7)
top-b-02,2026-12-25,tok_array_b,5_1_grt (trial),,,9.9,2118,,162915,6ec4a60,band 48; routed lane views; M6 1231 of the overflow; all in C0-1 and its band junctions; 220% at (192.7 160.7)
top-b-03,2026-12-25,tok_array_b,5_1_grt (trial),,,,21,,165988,6ec4a60,band 53.216 (die goal's 5.376 um); 151% at (212.0 155.0); stopped GRT-0116
top-b-04,2026-12-25,tok_array_b,5_2_route (trial),-14.9,,9.6,47,9919,165988,1e644d0,band 53.216 and lane-b-02; GRT allowed 47 single-track overflows; DRT stopped with 9919 violations (8623 in C0-1 beside the lanes); clk insertion 503.2 ps; 2164 hold cells; B stopped
tracks-b-01,2026-12-25,tok_array_b,check-lane-tracks-b,,,,,,,1e644d0,origin 11.974: 0 of 720 pin shapes off track on each lane; released origin rule 11.904: 697 off on each mirrored lane (fail)
ir-b-01,2026-12-25,tok_array_b,signoff --only power ir (trial),,,,,,,6ec4a60,placed DEF: ERROR extraction found no routed net; not a figure
ir-b-02,2026-12-25,tok_array_b,signoff --only power ir (trial),,,,,,,1e644d0,top-b-04 routed DEF; lanes' power not counted (macro_power_mw 0; levels check not run): 0.549% VDD 0.557% VSS; not a figure for DB-2
ir-b-03,2026-12-25,tok_array_b,signoff --only levels power ir (trial),,,,,,,1e644d0,top-b-04 routed DEF; each lane at 36.91 mW from ECO 1's lane run (levels pass); 246.4 mW; ir 1.440% VDD 1.455% VSS (at most 2.25); mesh unchanged
lane-b-ci,2026-12-25,tok_lane_b,signoff --early (CI trial),,,,,,,8cecad8,early lane B on 3_3_place.def 5 passed; early array B on its synthesized netlist 4 passed in CI (3 passed and exceptions failed in a build that holds lane B's Liberty)
ci-19,2026-12-25,both,.ci/run on a clean checkout,,,,,,,8cecad8,passed in 1904 s (beside the closing run's builds and two sign-off trials); adds lane B through placement and the early runs of both B levels
ci-20,2026-12-25,both,.ci/run on a clean checkout,,,,,,,7eef153,passed in 1854 s beside the closing run
release-09-lane,2026-12-25,tok_lane,closing run: the lane and its sign-off --record,160.1,0,12.0,,0,18603,6659fca,SIGNOFF PASS 28 passed; DEF GDS netlist byte for byte release-08's; every figure equal
release-09-top,2026-12-25,tok_array,closing run: the top and its sign-off --record,135.1,0,9.5,,0,222872,6659fca,SIGNOFF PASS 29 passed; DEF GDS netlist byte for byte release-08's
release-09-lane-eco1,2026-12-25,tok_lane_eco1,closing run: ECO 1 and its sign-off --record,160.1,0,12.0,,0,18603,6659fca,SIGNOFF PASS 29 passed; netlist GDS and views byte for byte release-08's
release-09-top-eco1-oom,2026-12-25,tok_array_eco1,closing run: the array's sign-off --record (killed),,,,,,,6659fca,killed by the out-of-memory handler after coverage (16.4 GB resident) beside tok_array's release bars and ci-20; flat check and IR sum then failed for want of its report; make signoff failed after 120 min
release-09-top-eco1,2026-12-25,tok_array_eco1,closing run: the array's sign-off --record again,135.1,0,9.5,,0,222872,6659fca,SIGNOFF PASS 30 passed with frozen from release 1.2's routed netlist; run by hand in the closing checkout at -j 12; 35 min
release-09-checks,2026-12-25,both,make eco-checks after the array's rerun,135.1,0,9.5,,,,6659fca,scan 9+9 chains 0 mismatches; four-state pass; flat equal to the array's sign-off (boundary +181.6/+12.6); IR sum 2.371%; read-back pass; check-eco-array pass; check-eco-inputs FAIL 267/265/267 pins up to 0.874 fF; 12 min
release-09-lane-release,2026-12-25,tok_lane,signoff run --release -j 6 in a second checkout,160.1,0,12.0,,0,18603,6659fca,SIGNOFF PASS 29 passed; 16 min
release-09-top-release,2026-12-25,tok_array,signoff run --release -j 6 in a second checkout,135.1,0,9.5,,0,222872,6659fca,SIGNOFF PASS 30 passed; 68 min beside the closing run and ci-20
release-09-lane-eco1-release,2026-12-25,tok_lane_eco1,signoff run --release -j 6 in a second checkout,160.1,0,12.0,,0,18603,6659fca,SIGNOFF PASS 30 passed; 15 min
top-b-05,2026-12-25,tok_array_b,2_1_floorplan (stopped),,,,,,165997,1e644d0,band 50.688 and C0-1 17.364 um (die goal split): stopped at the floorplan because the requirements cap top channels at 12 um; no figure
release-09-top-eco1-release,2026-12-25,tok_array_eco1,signoff run --release -j 6 in a second checkout (unfinished),,,,,,,6659fca,still running when release 1.4 landed: 27 items passed none failed; drc and record not yet judged
top-b-06,2026-12-25,tok_array_b,5_2_route (trial),,,,0,4254,182822,f6447fb,second floorplan: grid from x 69.888 (C0-1 4.096 um east of the keep-out); clk at x 343.836; C0-1 junction 713 nets (M3 101% of raw tracks) against 505 in C1-2; DRT stopped at iteration 5 (2592 at C0-1's junctions); tree-stage clk mean 488.8 ps
top-b-07,2026-12-25,tok_array_b,5_1_grt (trial),,,,7468,,182822,f6447fb,C0-1 beside the band 30% less capacity on M3 M5 M7 and result pins within the band: overflow in the regions and no net moved (726 at C0-1); cause: input stages of streams 2 and 5 placed inside C0-1
top-b-08,2026-12-25,tok_array_b,5_1_grt (trial),,,,75159,,182822,f6447fb,every input stage in a west-area region up to the lanes' edge: stages packed against lanes 0 and 3's input pins; 53460 horizontal overflow down that edge; stopped
top-b-09,2026-12-25,tok_array_b,5_1_grt (trial),,,,0,,182822,f6447fb,stages of streams 2 and 5 in the west area 12 um clear of the lane pins: C0-1 627 and C1-2 529 at the band; stream 1's stage moved into C0-1 (444 cells)
top-b-10,2026-12-25,tok_array_b,final (trial),46.8,0,5.2,0,0,182822,3dc1d1a,stages of streams 1 2 4 5 in the west area: C0-1 603/616 and C1-2 606/611 nets at the band (55%); DRT 0 violations in 6 min; stock tree clk mean 533.5 ps at the tree stage; flow figures
ir-feed-01,2026-12-25,both,scripts/ir_feed.py on release-09-top and ir-b-03,,,,,,,bf4826d,worst points are lane pin centroids; each lane's 52.73 mA enters at its M6 straps' ends and middles (release west-column lanes 68-70% at the middles on VSS; lane B about 25/50/25); busiest bump VDD 25.5 vs 24.3 mA and VSS 31.9 vs 22.9 mA; spread over the lanes 19.4/20.1 vs 20.7/20.5 mA; mean 9.63 vs 14.08 mA
ir-b-04,2026-12-25,tok_array_b,signoff --only levels power ir (trial),,,,,,,b27fcc0,top-b-04 routed DEF and ECO 1's lane run as ir-b-03; bump list one strap pair west (sites x 5.536); 246.4 mW; ir 1.455% VDD 1.444% VSS
ir-b-05,2026-12-25,tok_array_b,signoff --only levels power ir (trial),,,,,,,b27fcc0,as ir-b-04 with the bump list printed from the routed DEF (rows from y 23.968); ir 1.441% VDD 1.432% VSS; worst in lane 1
ir-b-06,2026-12-25,tok_array_b,signoff run signoff/tok_array_b.toml --only levels power ir,,,,,,,bf4826d,top-b-04 routed DEF as final.def with lane B's recorded run (PASS on GDS 091bd7f6; 36.81 mW); committed bump list; levels pass; 245.7 mW; ir 1.436% VDD 1.451% VSS; IR sum 1.699%; 9.6 min 2.7 GB
ir-b-06-levels,2026-12-25,tok_array_b,signoff --only levels,,,,,,,bf4826d,gate: FAIL with lane-b-03's report (record item failed); PASS in 6 s with lane B's recorded run
checks-b-01,2026-12-25,both,released checks before and after the change,135.1,0,9.5,,,,9fb0607,make -n of 21 targets 558 lines identical on 32b5fb7 and 35689f4; make -k checks and eco-checks' checks (ECO 1 settings) on b27fcc0 and with the change: outputs equal but make's line numbers; IR sum and summary fail in the build copy (no sign-off reports); check-eco-inputs fails as listed
checks-b-02,2026-12-25,tok_lane_b,make b-checks (lane B),171.5,0,12.1,,0,18625,35689f4,scan 9 chains 0 mismatches; four-state rtl and gates pass; floorplan lane 0 missed; 0 SLVT; read-back pass (equal to lane-b-03); IR 0.248% (sum fails for want of the array's report)
checks-b-03,2026-12-25,tok_array_b,make check-floorplan-b (top-b-10),,,,,,182822,35689f4,3_3_place and final 0 missed: west area 69.888 um with 8320 placed top cells and width forced; keep-out 4.096 um from C0-1; clk x 343.836; 2_1_floorplan 3 missed (no cell or pin placed yet)
checks-b-04,2026-12-25,tok_array_b,make check-floorplan-b on bad copies,,,,,,,35689f4,west area emptied: 1 missed (0 top cells); west area 83.712: width not forced; first floorplan widened 58.176 and emptied: 5 missed; first floorplan 3 missed (keep-out over C0-1 by 11.988); top-b-05 6 missed; exit 2 each
checks-b-05,2026-12-25,tok_array_b,make b-checks (top-b-10 routed),53.7,0,4.4,,0,182822,35689f4,scan 9 chains 0 mismatches; four-state pass; keep-out 0 cells 0 wires; lane tracks 0 off; read-back FAIL: stream-input hold -5.8 ps at FF tied to the earliest register near the mean (4552 near the mean at SS); flat IR summary fail for want of tok_array_b's sign-off
checks-b-06,2026-12-25,tok_array_b,check-scan-top-b and check-fourstate-top-b on top-b-06's placed netlist (trial),,,,,,,35689f4,TOP_B_NETLIST: 9 chains 0 mismatches (same lengths as routed); top four-state rtl and gates pass
ci-side-01,2026-12-25,tok_lane,signoff --only function checks with a TMPDIR and HOME of its own,,,,,,,b27fcc0,PARTIAL 5 passed at -j 12 in 123 s; outside its folder it wrote only Yosys's history under HOME; its TMPDIR stayed empty
ci-side-02,2026-12-25,tok_lane,signoff --only function checks in a watched /tmp,,,,,,,b27fcc0,PARTIAL 5 passed at -j 12 in 146 s at load 13.4; 648 s of processor time; 2.7 GB at most; compiler temporaries in /tmp with unique names
ci-side-03,2026-12-25,both,lane and top function runs at once in one checkout,,,,,,,b27fcc0,both PARTIAL 5 passed at -j 6 each; lane 215 s and 2.1 GB; top 550 s and 7.2 GB; load 15.6 beside a closing run; no file shared but Yosys's history
ci-side-04,2026-12-25,both,four runs at once: function and early of the lane and of the top,,,,,,,b27fcc0,all PARTIAL with every check passed; top function -j 4 1380 s 7.5 GB; top early -j 2 292 s; lane function -j 4 808 s; lane early -j 2 795 s; load 28.0
ci-side-05,2026-12-25,tok_lane,signoff --only design bench with TMPDIR=/tmp/sub,,,,,,,b27fcc0,PARTIAL 2 passed in 41 s; the compiler's temporaries went to /tmp and none to /tmp/sub
ci-flows-01,2026-12-25,both,CI's flow steps alone (make -j 4 without the sign-off runs),,,,,,,b27fcc0,167 s at load 25 beside a closing run; 2.3 GB at most
ci-chains-01,2026-12-25,both,.ci/run on a clean clone with two sign-off chains,,,,,,,cdd7411,passed in 2207 s at load 27 (21 to 36) beside a closing run's release bars and other work; tops' chain -j 8 ended at 2186 s and lanes' chain -j 4 at 2206 s; 10.6 GB at most
