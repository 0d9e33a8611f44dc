# tok_lane with ECO 1 (LAST_ERROR), made on the routed lane of release 1.2
include = ["signoff/tok_lane.limits.toml", "signoff/tok_lane.common.toml", "signoff/tok_lane.landings.toml"]
design = "designs/tok_lane_eco1.json"

[files]
synth = "build/eco/tok_lane/synth.v"
def = "build/eco/tok_lane/final.def"
gds = "build/eco/tok_lane/final.gds"

[frozen]
start = "build/tok_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The ECO takes out filler cells where a new cell goes and fills the rest of each gap again. The check
# compares no filler cell, so an except entry for them matches nothing, which fails: there is none.
reason = "ECO 1 adds the cells of LAST_ERROR on the routed lane of release 1.2 and moves, resizes or removes none"

# The ECO's own bounds: at most 60 cells added (fillers aside, which the check does not count), and no
# start cell moved, resized or removed
[[goal]]
figure = "cells_added"
max = 60
[[goal]]
figure = "cells_removed"
max = 0
[[goal]]
figure = "cells_resized"
max = 0
[[goal]]
figure = "cells_moved"
max = 0

# Timing of the ECO: each mode and corner within 2 ps of release 1.2's closing run (release-07) or better
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.158126
[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.420203
[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.500184
[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.034746
[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.021242
[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.009978
[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.917374
[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 1.006071
[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 1.054908
[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.034746
[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.021242
[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.009978
