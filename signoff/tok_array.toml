# tok_array: implementation side of the sign-off configuration
include = "signoff/tok_array.limits.toml"
design = "designs/tok_array.json"

[files]
synth = "build/tok_array/synth.v"
def = "build/tok_array/final.def"
gds = "build/tok_array/final.gds"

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

# the hardened lane; its views join here once the lane is routed
[[macro]]
name = "tok_lane"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tok_array.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tok_array.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in after the floorplan and stitched through the lanes after global placement"

# ports that the locked limits leave open: the reset source adjoins at the south edge
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rst_n", "in*_t*", "val_t*", "off_t*"]
modes = ["shift"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_rst_n", "ring_in_*", "ring_out_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["clk", "ring_clk", "scan_en", "in*_t*", "val_t*", "off_t*", "ring_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
