# tok_array_b: derivative B's array, six lanes in three columns by two rows around lane B, with ECO 2 and ECO 3
include = ["signoff/tok_array_b.limits.toml", "signoff/tok_array.common.toml", "signoff/tok_array_b.bumps.toml"]
design = "designs/tok_array_b.json"

# The timing audit traces each of the array's ports on its own, at about a second a port in each of its
# two passes, which is over the default hour.
patience = 3

[files]
synth = "build/eco3/synth/synth.v"
def = "build/eco3/tok_array_b/final.def"
gds = "build/eco3/tok_array_b/final.gds"

# ECO 2 and ECO 3 on array B's routed layout, as on the released array
[frozen]
start = "build/tok_array_b/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 2 and ECO 3 change only the next state of the value merge's staging flops, on array B's routed layout"

# lane B, by the views of its routed layout
[[macro]]
name = "tok_lane"
lef = "build/handoff/tok_lane_b/tok_lane.lef"
gds = "build/tok_lane_b/final.gds"
lib = { SS = "build/handoff/tok_lane_b/tok_lane_ss.lib", TT = "build/handoff/tok_lane_b/tok_lane_tt.lib", FF = "build/handoff/tok_lane_b/tok_lane_ff.lib" }
report = "build/signoff/tok_lane_b/report.json"

# latency as in release 1.3
[[goal]]
figure = "bench_uncontended_latency_cycles"
min = 24
max = 24
