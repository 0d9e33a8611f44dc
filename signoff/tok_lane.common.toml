# tok_lane: the implementation's settings that the released lane and its ECO share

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

# The RAMs' Liberty here has no power tables, so that each RAM counts only the
# IR figure of power.macro_mw. Timing is the same as in the flow's copy.
[[macro]]
name = "fakeregfile_128x64"
lib = "build/platform/asap7/lib/no_power/fakeregfile_128x64.lib"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = "build/platform/asap7/lib/no_power/fakeregfile_64x64.lib"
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

# Clock crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.active_clk", "u_regs.commit_ack", "u_regs.commit_req", "u_regs.stats_ack", "u_regs.stats_req"]
reason = "requests and acknowledges of the two four-phase handshakes and the active flag, each through a two-flop tok_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_regs.u_sync_ring_rst.meta"]
reason = "the ring reset reaches the clk side only through its own two-flop tok_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.shadow_delim", "u_regs.shadow_len", "u_regs.shadow_part", "u_regs.shadow_enable"]
to = ["u_regs.cfg_delim", "u_regs.cfg_len", "u_regs.cfg_part", "u_regs.cfg_enable"]
reason = "the shadow set is held still while commit_req is up, and the clk side loads it only on capture_set, which follows from the synchronised commit_req"

[[crossing]]
scheme = "qualified"
from = ["u_regs.stats_hold"]
to = ["u_regs.stats_copy"]
reason = "stats_hold is held still while stats_ack is up, and the ring side loads stats_copy only once the synchronised stats_ack has arrived"

# Lane port budgets, derived in the specification from the top's wire lengths
[[timing.port]]
# Only * is a wildcard in these names, so the core chains' ports are named bit by bit.
name = ["rst_n", "in_t*", "val_t*", "val_flush_ok", "off_t*",
        "scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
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
