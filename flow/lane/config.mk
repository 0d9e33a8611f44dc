# tok_lane layout settings, by stage

# floorplan
export CORE_UTILIZATION = 53
# 211 rows (56.97 um) hold a RAM of 33.6 um with a band of 23 um of rows below it.
export CORE_ROWS = 211
export TAP_DISTANCE = 25
# Each RAM's read register (64 flops) and about five hold buffers on each of its 80 live inputs
# take some 60 um2, which fits the 6 um channel beside the 33.6 um RAM at under 40% with the halo.
export MACRO_PIN_CHANNEL = 6.0
export MACRO_CHANNEL_DENSITY = 35
export MACRO_ROWS_HALO = 1.0
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5

# routing layers, for placement estimates and every later stage
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# scan, stitched after global placement
export SCAN_CORE_CHAINS = 8
export SCAN_CORE_CLOCK = clk
export SCAN_RING_CLOCK = ring_clk

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_SEED = 1
export PLACE_REPAIR_TIMING = 1
export PLACE_GLOBAL_ROUTE = 1

# clock tree and the repairs behind it, at both corners
export CORNERS = ss ff
export PORT_BUFFER = BUFx4_ASAP7_75t_R
export CTS_WIRE_LAYER = M5
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export SCAN_EN_MAX_FANOUT = 32
# Flat timing at the top reads hold inside a lane 4 to 6 ps worse than the lane's own run.
export HOLD_MARGIN = 10

# routing
# M6 carries long straight buses to the RAMs' west edges and takes less
# reserve than the lower layers, which reach into the pins.
export GRT_LAYER_ADJUSTMENTS = M2-M5 0.25 M6 0.1
# M5 kept clear over this much of each RAM's west edge (um), where its pins are
export RAM_PIN_COLUMN = 0.1
# Hold is repaired once more on the extracted wires, with the same margin.
export ROUTED_HOLD_MARGIN = 10
