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

# IR feed points: the array's M7 straps land on the lane's M6 supply pins
# every 19.2 um. These are the landings of the east column, whose first strap
# lies 17.4 um in from the lane's west edge (the west column's lies 10.3 um in),
# so the lane is signed off with the longer unfed run. Written by
# flow/lane/ir_sources.py from the array's power grid and the lane's DEF.
[power]
sources.VDD = [["M6", 17.360, 0.897],
  ["M6", 17.360, 6.297],
  ["M6", 17.360, 11.697],
  ["M6", 17.360, 17.097],
  ["M6", 17.360, 22.497],
  ["M6", 17.360, 27.897],
  ["M6", 17.360, 33.297],
  ["M6", 17.360, 38.697],
  ["M6", 17.360, 44.097],
  ["M6", 17.360, 49.497],
  ["M6", 17.360, 54.897],
  ["M6", 36.560, 0.897],
  ["M6", 36.560, 6.297],
  ["M6", 36.560, 11.697],
  ["M6", 36.560, 17.097],
  ["M6", 36.560, 22.497],
  ["M6", 36.560, 27.897],
  ["M6", 36.560, 33.297],
  ["M6", 36.560, 38.697],
  ["M6", 36.560, 44.097],
  ["M6", 36.560, 49.497],
  ["M6", 36.560, 54.897],
  ["M6", 55.760, 0.897],
  ["M6", 55.760, 6.297],
  ["M6", 55.760, 11.697],
  ["M6", 55.760, 17.097],
  ["M6", 55.760, 22.497],
  ["M6", 55.760, 27.897],
  ["M6", 55.760, 33.297],
  ["M6", 55.760, 38.697],
  ["M6", 55.760, 44.097],
  ["M6", 55.760, 49.497],
  ["M6", 55.760, 54.897],
  ["M6", 74.960, 0.897],
  ["M6", 74.960, 6.297],
  ["M6", 74.960, 11.697],
  ["M6", 74.960, 17.097],
  ["M6", 74.960, 22.497],
  ["M6", 74.960, 27.897],
  ["M6", 74.960, 33.297],
  ["M6", 74.960, 38.697],
  ["M6", 74.960, 44.097],
  ["M6", 74.960, 49.497],
  ["M6", 74.960, 54.897],
  ["M6", 94.160, 0.897],
  ["M6", 94.160, 6.297],
  ["M6", 94.160, 11.697],
  ["M6", 94.160, 17.097],
  ["M6", 94.160, 22.497],
  ["M6", 94.160, 27.897],
  ["M6", 94.160, 33.297],
  ["M6", 94.160, 38.697],
  ["M6", 94.160, 44.097],
  ["M6", 94.160, 49.497],
  ["M6", 94.160, 54.897],
  ["M6", 113.360, 0.897],
  ["M6", 113.360, 6.297],
  ["M6", 113.360, 11.697],
  ["M6", 113.360, 17.097],
  ["M6", 113.360, 22.497],
  ["M6", 113.360, 27.897],
  ["M6", 113.360, 33.297],
  ["M6", 113.360, 38.697],
  ["M6", 113.360, 44.097],
  ["M6", 113.360, 49.497],
  ["M6", 113.360, 54.897],
  ["M6", 132.560, 0.897],
  ["M6", 132.560, 6.297],
  ["M6", 132.560, 11.697],
  ["M6", 132.560, 17.097],
  ["M6", 132.560, 22.497],
  ["M6", 132.560, 27.897],
  ["M6", 132.560, 33.297],
  ["M6", 132.560, 38.697],
  ["M6", 132.560, 44.097],
  ["M6", 132.560, 49.497],
  ["M6", 132.560, 54.897],
  ["M6", 151.760, 0.897],
  ["M6", 151.760, 6.297],
  ["M6", 151.760, 11.697],
  ["M6", 151.760, 17.097],
  ["M6", 151.760, 22.497],
  ["M6", 151.760, 27.897],
  ["M6", 151.760, 33.297],
  ["M6", 151.760, 38.697],
  ["M6", 151.760, 44.097],
  ["M6", 151.760, 49.497],
  ["M6", 151.760, 54.897],
  ["M6", 170.960, 0.897],
  ["M6", 170.960, 6.297],
  ["M6", 170.960, 11.697],
  ["M6", 170.960, 17.097],
  ["M6", 170.960, 22.497],
  ["M6", 170.960, 27.897],
  ["M6", 170.960, 33.297],
  ["M6", 170.960, 38.697],
  ["M6", 170.960, 44.097],
  ["M6", 170.960, 49.497],
  ["M6", 170.960, 54.897],
  ["M6", 190.160, 0.897],
  ["M6", 190.160, 6.297],
  ["M6", 190.160, 11.697],
  ["M6", 190.160, 17.097],
  ["M6", 190.160, 22.497],
  ["M6", 190.160, 27.897],
  ["M6", 190.160, 33.297],
  ["M6", 190.160, 38.697],
  ["M6", 190.160, 44.097],
  ["M6", 190.160, 49.497],
  ["M6", 190.160, 54.897],
  ["M6", 209.360, 0.897],
  ["M6", 209.360, 6.297],
  ["M6", 209.360, 11.697],
  ["M6", 209.360, 17.097],
  ["M6", 209.360, 22.497],
  ["M6", 209.360, 27.897],
  ["M6", 209.360, 33.297],
  ["M6", 209.360, 38.697],
  ["M6", 209.360, 44.097],
  ["M6", 209.360, 49.497],
  ["M6", 209.360, 54.897],
  ["M6", 228.560, 0.897],
  ["M6", 228.560, 6.297],
  ["M6", 228.560, 11.697],
  ["M6", 228.560, 17.097],
  ["M6", 228.560, 22.497],
  ["M6", 228.560, 27.897],
  ["M6", 228.560, 33.297],
  ["M6", 228.560, 38.697],
  ["M6", 228.560, 44.097],
  ["M6", 228.560, 49.497],
  ["M6", 228.560, 54.897],
  ["M6", 247.760, 0.897],
  ["M6", 247.760, 6.297],
  ["M6", 247.760, 11.697],
  ["M6", 247.760, 17.097],
  ["M6", 247.760, 22.497],
  ["M6", 247.760, 27.897],
  ["M6", 247.760, 33.297],
  ["M6", 247.760, 38.697],
  ["M6", 247.760, 44.097],
  ["M6", 247.760, 49.497],
  ["M6", 247.760, 54.897],
  ["M6", 266.960, 0.897],
  ["M6", 266.960, 6.297],
  ["M6", 266.960, 11.697],
  ["M6", 266.960, 17.097],
  ["M6", 266.960, 22.497],
  ["M6", 266.960, 27.897],
  ["M6", 266.960, 33.297],
  ["M6", 266.960, 38.697],
  ["M6", 266.960, 44.097],
  ["M6", 266.960, 49.497],
  ["M6", 266.960, 54.897],
  ["M6", 286.160, 0.897],
  ["M6", 286.160, 6.297],
  ["M6", 286.160, 11.697],
  ["M6", 286.160, 17.097],
  ["M6", 286.160, 22.497],
  ["M6", 286.160, 27.897],
  ["M6", 286.160, 33.297],
  ["M6", 286.160, 38.697],
  ["M6", 286.160, 44.097],
  ["M6", 286.160, 49.497],
  ["M6", 286.160, 54.897],
  ["M6", 305.360, 0.897],
  ["M6", 305.360, 6.297],
  ["M6", 305.360, 11.697],
  ["M6", 305.360, 17.097],
  ["M6", 305.360, 22.497],
  ["M6", 305.360, 27.897],
  ["M6", 305.360, 33.297],
  ["M6", 305.360, 38.697],
  ["M6", 305.360, 44.097],
  ["M6", 305.360, 49.497],
  ["M6", 305.360, 54.897],
  ["M6", 324.560, 0.897],
  ["M6", 324.560, 6.297],
  ["M6", 324.560, 11.697],
  ["M6", 324.560, 17.097],
  ["M6", 324.560, 22.497],
  ["M6", 324.560, 27.897],
  ["M6", 324.560, 33.297],
  ["M6", 324.560, 38.697],
  ["M6", 324.560, 44.097],
  ["M6", 324.560, 49.497],
  ["M6", 324.560, 54.897]]
sources.VSS = [["M6", 16.400, 0.513],
  ["M6", 16.400, 5.913],
  ["M6", 16.400, 11.313],
  ["M6", 16.400, 16.713],
  ["M6", 16.400, 22.113],
  ["M6", 16.400, 27.513],
  ["M6", 16.400, 32.913],
  ["M6", 16.400, 38.313],
  ["M6", 16.400, 43.713],
  ["M6", 16.400, 49.113],
  ["M6", 16.400, 54.513],
  ["M6", 35.600, 0.513],
  ["M6", 35.600, 5.913],
  ["M6", 35.600, 11.313],
  ["M6", 35.600, 16.713],
  ["M6", 35.600, 22.113],
  ["M6", 35.600, 27.513],
  ["M6", 35.600, 32.913],
  ["M6", 35.600, 38.313],
  ["M6", 35.600, 43.713],
  ["M6", 35.600, 49.113],
  ["M6", 35.600, 54.513],
  ["M6", 54.800, 0.513],
  ["M6", 54.800, 5.913],
  ["M6", 54.800, 11.313],
  ["M6", 54.800, 16.713],
  ["M6", 54.800, 22.113],
  ["M6", 54.800, 27.513],
  ["M6", 54.800, 32.913],
  ["M6", 54.800, 38.313],
  ["M6", 54.800, 43.713],
  ["M6", 54.800, 49.113],
  ["M6", 54.800, 54.513],
  ["M6", 74.000, 0.513],
  ["M6", 74.000, 5.913],
  ["M6", 74.000, 11.313],
  ["M6", 74.000, 16.713],
  ["M6", 74.000, 22.113],
  ["M6", 74.000, 27.513],
  ["M6", 74.000, 32.913],
  ["M6", 74.000, 38.313],
  ["M6", 74.000, 43.713],
  ["M6", 74.000, 49.113],
  ["M6", 74.000, 54.513],
  ["M6", 93.200, 0.513],
  ["M6", 93.200, 5.913],
  ["M6", 93.200, 11.313],
  ["M6", 93.200, 16.713],
  ["M6", 93.200, 22.113],
  ["M6", 93.200, 27.513],
  ["M6", 93.200, 32.913],
  ["M6", 93.200, 38.313],
  ["M6", 93.200, 43.713],
  ["M6", 93.200, 49.113],
  ["M6", 93.200, 54.513],
  ["M6", 112.400, 0.513],
  ["M6", 112.400, 5.913],
  ["M6", 112.400, 11.313],
  ["M6", 112.400, 16.713],
  ["M6", 112.400, 22.113],
  ["M6", 112.400, 27.513],
  ["M6", 112.400, 32.913],
  ["M6", 112.400, 38.313],
  ["M6", 112.400, 43.713],
  ["M6", 112.400, 49.113],
  ["M6", 112.400, 54.513],
  ["M6", 131.600, 0.513],
  ["M6", 131.600, 5.913],
  ["M6", 131.600, 11.313],
  ["M6", 131.600, 16.713],
  ["M6", 131.600, 22.113],
  ["M6", 131.600, 27.513],
  ["M6", 131.600, 32.913],
  ["M6", 131.600, 38.313],
  ["M6", 131.600, 43.713],
  ["M6", 131.600, 49.113],
  ["M6", 131.600, 54.513],
  ["M6", 150.800, 0.513],
  ["M6", 150.800, 5.913],
  ["M6", 150.800, 11.313],
  ["M6", 150.800, 16.713],
  ["M6", 150.800, 22.113],
  ["M6", 150.800, 27.513],
  ["M6", 150.800, 32.913],
  ["M6", 150.800, 38.313],
  ["M6", 150.800, 43.713],
  ["M6", 150.800, 49.113],
  ["M6", 150.800, 54.513],
  ["M6", 170.000, 0.513],
  ["M6", 170.000, 5.913],
  ["M6", 170.000, 11.313],
  ["M6", 170.000, 16.713],
  ["M6", 170.000, 22.113],
  ["M6", 170.000, 27.513],
  ["M6", 170.000, 32.913],
  ["M6", 170.000, 38.313],
  ["M6", 170.000, 43.713],
  ["M6", 170.000, 49.113],
  ["M6", 170.000, 54.513],
  ["M6", 189.200, 0.513],
  ["M6", 189.200, 5.913],
  ["M6", 189.200, 11.313],
  ["M6", 189.200, 16.713],
  ["M6", 189.200, 22.113],
  ["M6", 189.200, 27.513],
  ["M6", 189.200, 32.913],
  ["M6", 189.200, 38.313],
  ["M6", 189.200, 43.713],
  ["M6", 189.200, 49.113],
  ["M6", 189.200, 54.513],
  ["M6", 208.400, 0.513],
  ["M6", 208.400, 5.913],
  ["M6", 208.400, 11.313],
  ["M6", 208.400, 16.713],
  ["M6", 208.400, 22.113],
  ["M6", 208.400, 27.513],
  ["M6", 208.400, 32.913],
  ["M6", 208.400, 38.313],
  ["M6", 208.400, 43.713],
  ["M6", 208.400, 49.113],
  ["M6", 208.400, 54.513],
  ["M6", 227.600, 0.513],
  ["M6", 227.600, 5.913],
  ["M6", 227.600, 11.313],
  ["M6", 227.600, 16.713],
  ["M6", 227.600, 22.113],
  ["M6", 227.600, 27.513],
  ["M6", 227.600, 32.913],
  ["M6", 227.600, 38.313],
  ["M6", 227.600, 43.713],
  ["M6", 227.600, 49.113],
  ["M6", 227.600, 54.513],
  ["M6", 246.800, 0.513],
  ["M6", 246.800, 5.913],
  ["M6", 246.800, 11.313],
  ["M6", 246.800, 16.713],
  ["M6", 246.800, 22.113],
  ["M6", 246.800, 27.513],
  ["M6", 246.800, 32.913],
  ["M6", 246.800, 38.313],
  ["M6", 246.800, 43.713],
  ["M6", 246.800, 49.113],
  ["M6", 246.800, 54.513],
  ["M6", 266.000, 0.513],
  ["M6", 266.000, 5.913],
  ["M6", 266.000, 11.313],
  ["M6", 266.000, 16.713],
  ["M6", 266.000, 22.113],
  ["M6", 266.000, 27.513],
  ["M6", 266.000, 32.913],
  ["M6", 266.000, 38.313],
  ["M6", 266.000, 43.713],
  ["M6", 266.000, 49.113],
  ["M6", 266.000, 54.513],
  ["M6", 285.200, 0.513],
  ["M6", 285.200, 5.913],
  ["M6", 285.200, 11.313],
  ["M6", 285.200, 16.713],
  ["M6", 285.200, 22.113],
  ["M6", 285.200, 27.513],
  ["M6", 285.200, 32.913],
  ["M6", 285.200, 38.313],
  ["M6", 285.200, 43.713],
  ["M6", 285.200, 49.113],
  ["M6", 285.200, 54.513],
  ["M6", 304.400, 0.513],
  ["M6", 304.400, 5.913],
  ["M6", 304.400, 11.313],
  ["M6", 304.400, 16.713],
  ["M6", 304.400, 22.113],
  ["M6", 304.400, 27.513],
  ["M6", 304.400, 32.913],
  ["M6", 304.400, 38.313],
  ["M6", 304.400, 43.713],
  ["M6", 304.400, 49.113],
  ["M6", 304.400, 54.513],
  ["M6", 323.600, 0.513],
  ["M6", 323.600, 5.913],
  ["M6", 323.600, 11.313],
  ["M6", 323.600, 16.713],
  ["M6", 323.600, 22.113],
  ["M6", 323.600, 27.513],
  ["M6", 323.600, 32.913],
  ["M6", 323.600, 38.313],
  ["M6", 323.600, 43.713],
  ["M6", 323.600, 49.113],
  ["M6", 323.600, 54.513]]
