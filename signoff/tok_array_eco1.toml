# tok_array around the lane with ECO 1 (LAST_ERROR); the array itself is the routed array of release 1.2
include = ["signoff/tok_array.limits.toml", "signoff/tok_array.common.toml", "signoff/tok_array.bumps.toml"]
design = "designs/tok_array_eco1.json"

# The timing audit traces each of the array's 2,884 ports on its own, at about a second a port in each
# of its two passes, which is over the default hour; the other checks end well inside it.
patience = 3

[files]
synth = "build/tok_array/synth.v"
def = "build/eco/tok_array/final.def"
gds = "build/eco/tok_array/final.gds"

# The array's layout is release 1.2's, so the frozen check starts from release 1.2's routed netlist: a
# layout start would equal the layout judged, which the check cannot compare. make check-eco-array holds
# the layout itself to release 1.2's, the GDS cell by cell with only the lane changed.
[frozen]
start = "build/tok_array/final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the array is released as it stands; only the lane it instantiates changes"

# the lane with ECO 1, by the views of its routed layout
[[macro]]
name = "tok_lane"
lef = "build/eco/handoff/tok_lane/tok_lane.lef"
gds = "build/eco/tok_lane/final.gds"
lib = { SS = "build/eco/handoff/tok_lane/tok_lane_ss.lib", TT = "build/eco/handoff/tok_lane/tok_lane_tt.lib", FF = "build/eco/handoff/tok_lane/tok_lane_ff.lib" }
report = "build/signoff/tok_lane_eco1/report.json"

# Timing of the ECO: each mode and corner within 2 ps of release 1.2's closing run (release-07) or better
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.133135
[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.263854
[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.337914
[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.034046
[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.017653
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.007459
[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 1.805133
[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 1.884168
[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 1.929314
[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.034046
[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.017653
[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.007459

# Latency and rate of the array as in release 1.2
[[goal]]
figure = "bench_uncontended_latency_cycles"
min = 24
max = 24
