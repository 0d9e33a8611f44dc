# tok_array: the implementation's settings that the released array and the array with ECO 1 share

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

# The RAMs' Liberty without power tables, so that each counts its power.macro_mw alone.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib = "build/platform/asap7/lib/no_power/fakeregfile_128x64.lib"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
lib = "build/platform/asap7/lib/no_power/fakeregfile_64x64.lib"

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
reason = "the top's scan flops are swapped in after the floorplan and stitched after global placement, behind the last lane of each chain"

# The one crossing at this level: the ring reset, registered on ring_clk, into each lane's ring_rst_n pin.
# The lane times that pin on both clocks because it brings the reset into clk through its own two-flop
# synchronizer (the lane's sign-off proves that crossing under scheme "reset"). Inside a macro nothing is
# judged here, so the entry rests on that reason alone.
[[crossing]]
scheme = "other"
from = ["u_reset_stage.lane_ring_rst_q"]
to = ["g_lane*.u_lane.ring_rst_n"]
reason = "each lane synchronizes ring_rst_n into clk through its two-flop tok_sync u_regs.u_sync_ring_rst, whose crossing the lane's own sign-off proves under scheme reset"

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
