# tok_lane: implementation side of the sign-off configuration
include = "signoff/tok_lane.limits.toml"
design = "designs/tok_lane.json"

[files]
synth = "build/tok_lane/synth.v"
def = "build/tok_lane/final.def"
gds = "build/tok_lane/final.gds"

# SLVT-free views: an SLVT cell in the layout fails here as well
[platform]
lef = ["build/platform/asap7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7/lef/fakeregfile_128x64.lef",
       "build/platform/asap7/lef/fakeregfile_64x64.lef"]
gds = ["build/platform/asap7/gds/asap7sc7p5t_28_R_220121a.gds",
       "build/platform/asap7/gds/asap7sc7p5t_28_L_220121a.gds"]

[[corner]]
name = "SS"
lib = ["build/platform/asap7/lib/NLDM/*_RVT_SS_*", "build/platform/asap7/lib/NLDM/*_LVT_SS_*"]

[[corner]]
name = "TT"
lib = ["build/platform/asap7/lib/NLDM/*_RVT_TT_*", "build/platform/asap7/lib/NLDM/*_LVT_TT_*"]

[[corner]]
name = "FF"
lib = ["build/platform/asap7/lib/NLDM/*_RVT_FF_*", "build/platform/asap7/lib/NLDM/*_LVT_FF_*"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tok_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tok_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Lane port budgets, derived in the specification from the top's wire lengths
[[timing.port]]
name = ["rst_n", "in_t*", "val_t*", "val_flush_ok", "off_t*", "scan_in[[0-7]]", "scan_out[[0-7]]"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["rst_n", "in_t*", "val_t*", "val_flush_ok", "off_t*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["ring_rst_n", "ring_in_*", "ring_out_*", "scan_*"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["clk", "ring_clk", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"
