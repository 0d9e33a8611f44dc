# tok_array: implementation side of the sign-off configuration
include = ["signoff/tok_array.limits.toml", "signoff/tok_array.common.toml", "signoff/tok_array.bumps.toml"]
design = "designs/tok_array.json"

# The timing audit traces each of the array's 2,884 ports on its own, at about a second a port in each
# of its two passes, which is over the default hour; the other checks end well inside it.
patience = 3

[files]
synth = "build/tok_array/synth.v"
def = "build/tok_array/final.def"
gds = "build/tok_array/final.gds"

# the hardened lane, by the views of its routed layout
[[macro]]
name = "tok_lane"
lef = "build/handoff/tok_lane/tok_lane.lef"
gds = "build/tok_lane/final.gds"
lib = { SS = "build/handoff/tok_lane/tok_lane_ss.lib", TT = "build/handoff/tok_lane/tok_lane_tt.lib", FF = "build/handoff/tok_lane/tok_lane_ff.lib" }
