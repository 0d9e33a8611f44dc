# tok_array that ships: release 1.2's routed array with ECO 2 and ECO 3 (the value merge's ready and its
# grant in the next cycle), around the lane with ECO 1 (LAST_ERROR)
include = ["signoff/tok_array.limits.toml", "signoff/tok_array.common.toml", "signoff/tok_array.bumps.toml"]
design = "designs/tok_array_eco1.json"

# The timing audit traces each of the array's 2,884 ports on its own, at about a second a port in each
# of its two passes, which is over the default hour; the other checks end well inside it.
patience = 3

[files]
synth = "build/eco3/synth/synth.v"
def = "build/eco3/tok_array/final.def"
gds = "build/eco3/tok_array/final.gds"

# ECO 2 and ECO 3 add the merge's new next-state logic to release 1.2's routed array and take out the old
# cones of two of the staging flops, so the logic changes and cells are removed. The rest holds: ports, pins, the
# outline and the clock tree. make check-eco-array holds the GDS to release 1.2's cell by cell.
[frozen]
start = "build/tok_array/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "ECO 2 and ECO 3 change only the next state of the value merge's staging flops, on the routed array of release 1.2"

# The ECOs' own bounds: at most 160 cells added (fillers aside), 40 removed, and no start cell moved
[[goal]]
figure = "cells_added"
max = 160
[[goal]]
figure = "cells_removed"
max = 40
[[goal]]
figure = "cells_moved"
max = 0

# the lane with ECO 1, by the views of its routed layout
[[macro]]
name = "tok_lane"
lef = "build/eco/handoff/tok_lane/tok_lane.lef"
gds = "build/eco/tok_lane/final.gds"
lib = { SS = "build/eco/handoff/tok_lane/tok_lane_ss.lib", TT = "build/eco/handoff/tok_lane/tok_lane_tt.lib", FF = "build/eco/handoff/tok_lane/tok_lane_ff.lib" }
report = "build/signoff/tok_lane_eco1/report.json"

# Timing of the ECOs: each mode and corner within 2 ps of release 1.2's closing run (release-07) or better,
# but for functional setup, which ECO 3's look-ahead of the grant takes from a lane's val_tvalid into the
# ready flops through five cells: within 2 ps of ECO 3's recording run (release-12)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.1066
[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.2521
[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.3297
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

# Latency as in release 1.2
[[goal]]
figure = "bench_uncontended_latency_cycles"
min = 24
max = 24
