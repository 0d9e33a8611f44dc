# tok_lane: implementation side of the sign-off configuration
include = ["signoff/tok_lane.limits.toml", "signoff/tok_lane.common.toml", "signoff/tok_lane.landings.toml"]
design = "designs/tok_lane.json"

[files]
synth = "build/tok_lane/synth.v"
def = "build/tok_lane/final.def"
gds = "build/tok_lane/final.gds"

