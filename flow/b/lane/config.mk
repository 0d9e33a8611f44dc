# tok_lane_b layout settings, by stage

# floorplan
export CORE_UTILIZATION = 53
# 395 rows (106.65 um) give the lane the squarer outline of three columns by two rows.
export CORE_ROWS = 395
export TAP_DISTANCE = 25
export MACRO_PIN_CHANNEL = 6.0
export MACRO_CHANNEL_DENSITY = 35
export MACRO_ROWS_HALO = 1.0
# Edge signal pins on M6 alone: a mirrored lane lands on the array's tracks on one horizontal layer only.
export IO_PLACER_H = M6
export IO_PLACER_V = M5
# The west pins keep to this share of the height from the north edge, which faces the array's outer
# channel in both rows, and the east pins to this share from the south edge, which faces the band.
export WEST_PIN_SHARE = 0.8
export EAST_PIN_SHARE = 0.8
export PIN_EDGE_INSET = 2.0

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
export HOLD_MARGIN = 10

# routing
export GRT_LAYER_ADJUSTMENTS = M2-M5 0.25 M6 0.1
export RAM_PIN_COLUMN = 0.1
export ROUTED_HOLD_MARGIN = 10
