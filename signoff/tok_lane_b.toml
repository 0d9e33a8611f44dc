# tok_lane_b: the lane of derivative B, laid out from the lane netlist of ECO 1's patched sources
include = ["signoff/tok_lane_b.limits.toml", "signoff/tok_lane.common.toml", "signoff/tok_lane_b.landings.toml"]
design = "designs/tok_lane_b.json"

[files]
synth = "build/eco/tok_lane/synth.v"
def = "build/tok_lane_b/final.def"
gds = "build/tok_lane_b/final.gds"
