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

# The kit ships the RVT FF SIMPLE cells twice (_211120 and _250407, equal files), and a glob would
# define each of them twice, so the RVT files are named one by one.
[[corner]]
name = "FF"
lib = ["build/platform/asap7/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
       "build/platform/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz",
       "build/platform/asap7/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
       "build/platform/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
       "build/platform/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib",
       "build/platform/asap7/lib/NLDM/*_LVT_FF_*"]

# the hardened lane, by the views of its routed layout
[[macro]]
name = "tok_lane"
lef = "build/handoff/tok_lane/tok_lane.lef"
gds = "build/handoff/tok_lane/tok_lane.gds"
lib = { SS = "build/handoff/tok_lane/tok_lane_ss.lib", TT = "build/handoff/tok_lane/tok_lane_tt.lib", FF = "build/handoff/tok_lane/tok_lane_ff.lib" }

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

# Bumps on the M9 straps, one per crossing of a rail's M9 and M8 straps, 30.72 um apart per rail.
# The list is printed by flow/top/bump_sources.py from the array's power grid.
[power]
sources.VDD = [["M9", 7.200, 7.200],
  ["M9", 7.200, 37.920],
  ["M9", 7.200, 68.640],
  ["M9", 7.200, 99.360],
  ["M9", 7.200, 130.080],
  ["M9", 7.200, 160.800],
  ["M9", 7.200, 191.520],
  ["M9", 7.200, 222.240],
  ["M9", 7.200, 252.960],
  ["M9", 7.200, 283.680],
  ["M9", 7.200, 314.400],
  ["M9", 37.920, 7.200],
  ["M9", 37.920, 37.920],
  ["M9", 37.920, 68.640],
  ["M9", 37.920, 99.360],
  ["M9", 37.920, 130.080],
  ["M9", 37.920, 160.800],
  ["M9", 37.920, 191.520],
  ["M9", 37.920, 222.240],
  ["M9", 37.920, 252.960],
  ["M9", 37.920, 283.680],
  ["M9", 37.920, 314.400],
  ["M9", 68.640, 7.200],
  ["M9", 68.640, 37.920],
  ["M9", 68.640, 68.640],
  ["M9", 68.640, 99.360],
  ["M9", 68.640, 130.080],
  ["M9", 68.640, 160.800],
  ["M9", 68.640, 191.520],
  ["M9", 68.640, 222.240],
  ["M9", 68.640, 252.960],
  ["M9", 68.640, 283.680],
  ["M9", 68.640, 314.400],
  ["M9", 99.360, 7.200],
  ["M9", 99.360, 37.920],
  ["M9", 99.360, 68.640],
  ["M9", 99.360, 99.360],
  ["M9", 99.360, 130.080],
  ["M9", 99.360, 160.800],
  ["M9", 99.360, 191.520],
  ["M9", 99.360, 222.240],
  ["M9", 99.360, 252.960],
  ["M9", 99.360, 283.680],
  ["M9", 99.360, 314.400],
  ["M9", 130.080, 7.200],
  ["M9", 130.080, 37.920],
  ["M9", 130.080, 68.640],
  ["M9", 130.080, 99.360],
  ["M9", 130.080, 130.080],
  ["M9", 130.080, 160.800],
  ["M9", 130.080, 191.520],
  ["M9", 130.080, 222.240],
  ["M9", 130.080, 252.960],
  ["M9", 130.080, 283.680],
  ["M9", 130.080, 314.400],
  ["M9", 160.800, 7.200],
  ["M9", 160.800, 37.920],
  ["M9", 160.800, 68.640],
  ["M9", 160.800, 99.360],
  ["M9", 160.800, 130.080],
  ["M9", 160.800, 160.800],
  ["M9", 160.800, 191.520],
  ["M9", 160.800, 222.240],
  ["M9", 160.800, 252.960],
  ["M9", 160.800, 283.680],
  ["M9", 160.800, 314.400],
  ["M9", 191.520, 7.200],
  ["M9", 191.520, 37.920],
  ["M9", 191.520, 68.640],
  ["M9", 191.520, 99.360],
  ["M9", 191.520, 130.080],
  ["M9", 191.520, 160.800],
  ["M9", 191.520, 191.520],
  ["M9", 191.520, 222.240],
  ["M9", 191.520, 252.960],
  ["M9", 191.520, 283.680],
  ["M9", 191.520, 314.400],
  ["M9", 222.240, 7.200],
  ["M9", 222.240, 37.920],
  ["M9", 222.240, 68.640],
  ["M9", 222.240, 99.360],
  ["M9", 222.240, 130.080],
  ["M9", 222.240, 160.800],
  ["M9", 222.240, 191.520],
  ["M9", 222.240, 222.240],
  ["M9", 222.240, 252.960],
  ["M9", 222.240, 283.680],
  ["M9", 222.240, 314.400],
  ["M9", 252.960, 7.200],
  ["M9", 252.960, 37.920],
  ["M9", 252.960, 68.640],
  ["M9", 252.960, 99.360],
  ["M9", 252.960, 130.080],
  ["M9", 252.960, 160.800],
  ["M9", 252.960, 191.520],
  ["M9", 252.960, 222.240],
  ["M9", 252.960, 252.960],
  ["M9", 252.960, 283.680],
  ["M9", 252.960, 314.400],
  ["M9", 283.680, 7.200],
  ["M9", 283.680, 37.920],
  ["M9", 283.680, 68.640],
  ["M9", 283.680, 99.360],
  ["M9", 283.680, 130.080],
  ["M9", 283.680, 160.800],
  ["M9", 283.680, 191.520],
  ["M9", 283.680, 222.240],
  ["M9", 283.680, 252.960],
  ["M9", 283.680, 283.680],
  ["M9", 283.680, 314.400],
  ["M9", 314.400, 7.200],
  ["M9", 314.400, 37.920],
  ["M9", 314.400, 68.640],
  ["M9", 314.400, 99.360],
  ["M9", 314.400, 130.080],
  ["M9", 314.400, 160.800],
  ["M9", 314.400, 191.520],
  ["M9", 314.400, 222.240],
  ["M9", 314.400, 252.960],
  ["M9", 314.400, 283.680],
  ["M9", 314.400, 314.400],
  ["M9", 345.120, 7.200],
  ["M9", 345.120, 37.920],
  ["M9", 345.120, 68.640],
  ["M9", 345.120, 99.360],
  ["M9", 345.120, 130.080],
  ["M9", 345.120, 160.800],
  ["M9", 345.120, 191.520],
  ["M9", 345.120, 222.240],
  ["M9", 345.120, 252.960],
  ["M9", 345.120, 283.680],
  ["M9", 345.120, 314.400],
  ["M9", 375.840, 7.200],
  ["M9", 375.840, 37.920],
  ["M9", 375.840, 68.640],
  ["M9", 375.840, 99.360],
  ["M9", 375.840, 130.080],
  ["M9", 375.840, 160.800],
  ["M9", 375.840, 191.520],
  ["M9", 375.840, 222.240],
  ["M9", 375.840, 252.960],
  ["M9", 375.840, 283.680],
  ["M9", 375.840, 314.400],
  ["M9", 406.560, 7.200],
  ["M9", 406.560, 37.920],
  ["M9", 406.560, 68.640],
  ["M9", 406.560, 99.360],
  ["M9", 406.560, 130.080],
  ["M9", 406.560, 160.800],
  ["M9", 406.560, 191.520],
  ["M9", 406.560, 222.240],
  ["M9", 406.560, 252.960],
  ["M9", 406.560, 283.680],
  ["M9", 406.560, 314.400],
  ["M9", 437.280, 7.200],
  ["M9", 437.280, 37.920],
  ["M9", 437.280, 68.640],
  ["M9", 437.280, 99.360],
  ["M9", 437.280, 130.080],
  ["M9", 437.280, 160.800],
  ["M9", 437.280, 191.520],
  ["M9", 437.280, 222.240],
  ["M9", 437.280, 252.960],
  ["M9", 437.280, 283.680],
  ["M9", 437.280, 314.400],
  ["M9", 468.000, 7.200],
  ["M9", 468.000, 37.920],
  ["M9", 468.000, 68.640],
  ["M9", 468.000, 99.360],
  ["M9", 468.000, 130.080],
  ["M9", 468.000, 160.800],
  ["M9", 468.000, 191.520],
  ["M9", 468.000, 222.240],
  ["M9", 468.000, 252.960],
  ["M9", 468.000, 283.680],
  ["M9", 468.000, 314.400],
  ["M9", 498.720, 7.200],
  ["M9", 498.720, 37.920],
  ["M9", 498.720, 68.640],
  ["M9", 498.720, 99.360],
  ["M9", 498.720, 130.080],
  ["M9", 498.720, 160.800],
  ["M9", 498.720, 191.520],
  ["M9", 498.720, 222.240],
  ["M9", 498.720, 252.960],
  ["M9", 498.720, 283.680],
  ["M9", 498.720, 314.400],
  ["M9", 529.440, 7.200],
  ["M9", 529.440, 37.920],
  ["M9", 529.440, 68.640],
  ["M9", 529.440, 99.360],
  ["M9", 529.440, 130.080],
  ["M9", 529.440, 160.800],
  ["M9", 529.440, 191.520],
  ["M9", 529.440, 222.240],
  ["M9", 529.440, 252.960],
  ["M9", 529.440, 283.680],
  ["M9", 529.440, 314.400],
  ["M9", 560.160, 7.200],
  ["M9", 560.160, 37.920],
  ["M9", 560.160, 68.640],
  ["M9", 560.160, 99.360],
  ["M9", 560.160, 130.080],
  ["M9", 560.160, 160.800],
  ["M9", 560.160, 191.520],
  ["M9", 560.160, 222.240],
  ["M9", 560.160, 252.960],
  ["M9", 560.160, 283.680],
  ["M9", 560.160, 314.400],
  ["M9", 590.880, 7.200],
  ["M9", 590.880, 37.920],
  ["M9", 590.880, 68.640],
  ["M9", 590.880, 99.360],
  ["M9", 590.880, 130.080],
  ["M9", 590.880, 160.800],
  ["M9", 590.880, 191.520],
  ["M9", 590.880, 222.240],
  ["M9", 590.880, 252.960],
  ["M9", 590.880, 283.680],
  ["M9", 590.880, 314.400],
  ["M9", 621.600, 7.200],
  ["M9", 621.600, 37.920],
  ["M9", 621.600, 68.640],
  ["M9", 621.600, 99.360],
  ["M9", 621.600, 130.080],
  ["M9", 621.600, 160.800],
  ["M9", 621.600, 191.520],
  ["M9", 621.600, 222.240],
  ["M9", 621.600, 252.960],
  ["M9", 621.600, 283.680],
  ["M9", 621.600, 314.400],
  ["M9", 652.320, 7.200],
  ["M9", 652.320, 37.920],
  ["M9", 652.320, 68.640],
  ["M9", 652.320, 99.360],
  ["M9", 652.320, 130.080],
  ["M9", 652.320, 160.800],
  ["M9", 652.320, 191.520],
  ["M9", 652.320, 222.240],
  ["M9", 652.320, 252.960],
  ["M9", 652.320, 283.680],
  ["M9", 652.320, 314.400],
  ["M9", 683.040, 7.200],
  ["M9", 683.040, 37.920],
  ["M9", 683.040, 68.640],
  ["M9", 683.040, 99.360],
  ["M9", 683.040, 130.080],
  ["M9", 683.040, 160.800],
  ["M9", 683.040, 191.520],
  ["M9", 683.040, 222.240],
  ["M9", 683.040, 252.960],
  ["M9", 683.040, 283.680],
  ["M9", 683.040, 314.400]]
sources.VSS = [["M9", 4.000, 4.000],
  ["M9", 4.000, 34.720],
  ["M9", 4.000, 65.440],
  ["M9", 4.000, 96.160],
  ["M9", 4.000, 126.880],
  ["M9", 4.000, 157.600],
  ["M9", 4.000, 188.320],
  ["M9", 4.000, 219.040],
  ["M9", 4.000, 249.760],
  ["M9", 4.000, 280.480],
  ["M9", 4.000, 311.200],
  ["M9", 34.720, 4.000],
  ["M9", 34.720, 34.720],
  ["M9", 34.720, 65.440],
  ["M9", 34.720, 96.160],
  ["M9", 34.720, 126.880],
  ["M9", 34.720, 157.600],
  ["M9", 34.720, 188.320],
  ["M9", 34.720, 219.040],
  ["M9", 34.720, 249.760],
  ["M9", 34.720, 280.480],
  ["M9", 34.720, 311.200],
  ["M9", 65.440, 4.000],
  ["M9", 65.440, 34.720],
  ["M9", 65.440, 65.440],
  ["M9", 65.440, 96.160],
  ["M9", 65.440, 126.880],
  ["M9", 65.440, 157.600],
  ["M9", 65.440, 188.320],
  ["M9", 65.440, 219.040],
  ["M9", 65.440, 249.760],
  ["M9", 65.440, 280.480],
  ["M9", 65.440, 311.200],
  ["M9", 96.160, 4.000],
  ["M9", 96.160, 34.720],
  ["M9", 96.160, 65.440],
  ["M9", 96.160, 96.160],
  ["M9", 96.160, 126.880],
  ["M9", 96.160, 157.600],
  ["M9", 96.160, 188.320],
  ["M9", 96.160, 219.040],
  ["M9", 96.160, 249.760],
  ["M9", 96.160, 280.480],
  ["M9", 96.160, 311.200],
  ["M9", 126.880, 4.000],
  ["M9", 126.880, 34.720],
  ["M9", 126.880, 65.440],
  ["M9", 126.880, 96.160],
  ["M9", 126.880, 126.880],
  ["M9", 126.880, 157.600],
  ["M9", 126.880, 188.320],
  ["M9", 126.880, 219.040],
  ["M9", 126.880, 249.760],
  ["M9", 126.880, 280.480],
  ["M9", 126.880, 311.200],
  ["M9", 157.600, 4.000],
  ["M9", 157.600, 34.720],
  ["M9", 157.600, 65.440],
  ["M9", 157.600, 96.160],
  ["M9", 157.600, 126.880],
  ["M9", 157.600, 157.600],
  ["M9", 157.600, 188.320],
  ["M9", 157.600, 219.040],
  ["M9", 157.600, 249.760],
  ["M9", 157.600, 280.480],
  ["M9", 157.600, 311.200],
  ["M9", 188.320, 4.000],
  ["M9", 188.320, 34.720],
  ["M9", 188.320, 65.440],
  ["M9", 188.320, 96.160],
  ["M9", 188.320, 126.880],
  ["M9", 188.320, 157.600],
  ["M9", 188.320, 188.320],
  ["M9", 188.320, 219.040],
  ["M9", 188.320, 249.760],
  ["M9", 188.320, 280.480],
  ["M9", 188.320, 311.200],
  ["M9", 219.040, 4.000],
  ["M9", 219.040, 34.720],
  ["M9", 219.040, 65.440],
  ["M9", 219.040, 96.160],
  ["M9", 219.040, 126.880],
  ["M9", 219.040, 157.600],
  ["M9", 219.040, 188.320],
  ["M9", 219.040, 219.040],
  ["M9", 219.040, 249.760],
  ["M9", 219.040, 280.480],
  ["M9", 219.040, 311.200],
  ["M9", 249.760, 4.000],
  ["M9", 249.760, 34.720],
  ["M9", 249.760, 65.440],
  ["M9", 249.760, 96.160],
  ["M9", 249.760, 126.880],
  ["M9", 249.760, 157.600],
  ["M9", 249.760, 188.320],
  ["M9", 249.760, 219.040],
  ["M9", 249.760, 249.760],
  ["M9", 249.760, 280.480],
  ["M9", 249.760, 311.200],
  ["M9", 280.480, 4.000],
  ["M9", 280.480, 34.720],
  ["M9", 280.480, 65.440],
  ["M9", 280.480, 96.160],
  ["M9", 280.480, 126.880],
  ["M9", 280.480, 157.600],
  ["M9", 280.480, 188.320],
  ["M9", 280.480, 219.040],
  ["M9", 280.480, 249.760],
  ["M9", 280.480, 280.480],
  ["M9", 280.480, 311.200],
  ["M9", 311.200, 4.000],
  ["M9", 311.200, 34.720],
  ["M9", 311.200, 65.440],
  ["M9", 311.200, 96.160],
  ["M9", 311.200, 126.880],
  ["M9", 311.200, 157.600],
  ["M9", 311.200, 188.320],
  ["M9", 311.200, 219.040],
  ["M9", 311.200, 249.760],
  ["M9", 311.200, 280.480],
  ["M9", 311.200, 311.200],
  ["M9", 341.920, 4.000],
  ["M9", 341.920, 34.720],
  ["M9", 341.920, 65.440],
  ["M9", 341.920, 96.160],
  ["M9", 341.920, 126.880],
  ["M9", 341.920, 157.600],
  ["M9", 341.920, 188.320],
  ["M9", 341.920, 219.040],
  ["M9", 341.920, 249.760],
  ["M9", 341.920, 280.480],
  ["M9", 341.920, 311.200],
  ["M9", 372.640, 4.000],
  ["M9", 372.640, 34.720],
  ["M9", 372.640, 65.440],
  ["M9", 372.640, 96.160],
  ["M9", 372.640, 126.880],
  ["M9", 372.640, 157.600],
  ["M9", 372.640, 188.320],
  ["M9", 372.640, 219.040],
  ["M9", 372.640, 249.760],
  ["M9", 372.640, 280.480],
  ["M9", 372.640, 311.200],
  ["M9", 403.360, 4.000],
  ["M9", 403.360, 34.720],
  ["M9", 403.360, 65.440],
  ["M9", 403.360, 96.160],
  ["M9", 403.360, 126.880],
  ["M9", 403.360, 157.600],
  ["M9", 403.360, 188.320],
  ["M9", 403.360, 219.040],
  ["M9", 403.360, 249.760],
  ["M9", 403.360, 280.480],
  ["M9", 403.360, 311.200],
  ["M9", 434.080, 4.000],
  ["M9", 434.080, 34.720],
  ["M9", 434.080, 65.440],
  ["M9", 434.080, 96.160],
  ["M9", 434.080, 126.880],
  ["M9", 434.080, 157.600],
  ["M9", 434.080, 188.320],
  ["M9", 434.080, 219.040],
  ["M9", 434.080, 249.760],
  ["M9", 434.080, 280.480],
  ["M9", 434.080, 311.200],
  ["M9", 464.800, 4.000],
  ["M9", 464.800, 34.720],
  ["M9", 464.800, 65.440],
  ["M9", 464.800, 96.160],
  ["M9", 464.800, 126.880],
  ["M9", 464.800, 157.600],
  ["M9", 464.800, 188.320],
  ["M9", 464.800, 219.040],
  ["M9", 464.800, 249.760],
  ["M9", 464.800, 280.480],
  ["M9", 464.800, 311.200],
  ["M9", 495.520, 4.000],
  ["M9", 495.520, 34.720],
  ["M9", 495.520, 65.440],
  ["M9", 495.520, 96.160],
  ["M9", 495.520, 126.880],
  ["M9", 495.520, 157.600],
  ["M9", 495.520, 188.320],
  ["M9", 495.520, 219.040],
  ["M9", 495.520, 249.760],
  ["M9", 495.520, 280.480],
  ["M9", 495.520, 311.200],
  ["M9", 526.240, 4.000],
  ["M9", 526.240, 34.720],
  ["M9", 526.240, 65.440],
  ["M9", 526.240, 96.160],
  ["M9", 526.240, 126.880],
  ["M9", 526.240, 157.600],
  ["M9", 526.240, 188.320],
  ["M9", 526.240, 219.040],
  ["M9", 526.240, 249.760],
  ["M9", 526.240, 280.480],
  ["M9", 526.240, 311.200],
  ["M9", 556.960, 4.000],
  ["M9", 556.960, 34.720],
  ["M9", 556.960, 65.440],
  ["M9", 556.960, 96.160],
  ["M9", 556.960, 126.880],
  ["M9", 556.960, 157.600],
  ["M9", 556.960, 188.320],
  ["M9", 556.960, 219.040],
  ["M9", 556.960, 249.760],
  ["M9", 556.960, 280.480],
  ["M9", 556.960, 311.200],
  ["M9", 587.680, 4.000],
  ["M9", 587.680, 34.720],
  ["M9", 587.680, 65.440],
  ["M9", 587.680, 96.160],
  ["M9", 587.680, 126.880],
  ["M9", 587.680, 157.600],
  ["M9", 587.680, 188.320],
  ["M9", 587.680, 219.040],
  ["M9", 587.680, 249.760],
  ["M9", 587.680, 280.480],
  ["M9", 587.680, 311.200],
  ["M9", 618.400, 4.000],
  ["M9", 618.400, 34.720],
  ["M9", 618.400, 65.440],
  ["M9", 618.400, 96.160],
  ["M9", 618.400, 126.880],
  ["M9", 618.400, 157.600],
  ["M9", 618.400, 188.320],
  ["M9", 618.400, 219.040],
  ["M9", 618.400, 249.760],
  ["M9", 618.400, 280.480],
  ["M9", 618.400, 311.200],
  ["M9", 649.120, 4.000],
  ["M9", 649.120, 34.720],
  ["M9", 649.120, 65.440],
  ["M9", 649.120, 96.160],
  ["M9", 649.120, 126.880],
  ["M9", 649.120, 157.600],
  ["M9", 649.120, 188.320],
  ["M9", 649.120, 219.040],
  ["M9", 649.120, 249.760],
  ["M9", 649.120, 280.480],
  ["M9", 649.120, 311.200],
  ["M9", 679.840, 4.000],
  ["M9", 679.840, 34.720],
  ["M9", 679.840, 65.440],
  ["M9", 679.840, 96.160],
  ["M9", 679.840, 126.880],
  ["M9", 679.840, 157.600],
  ["M9", 679.840, 188.320],
  ["M9", 679.840, 219.040],
  ["M9", 679.840, 249.760],
  ["M9", 679.840, 280.480],
  ["M9", 679.840, 311.200]]
