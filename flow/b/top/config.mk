# tok_array_b layout settings, by stage

# floorplan
export LANE_CELL = tok_lane
export LANE_COLUMNS = 3
export LANE_ROWS = 2
export LANE_CHANNEL = 12
# The band between the rows takes the growth that the die goal allows, 5.376 um on the 0.192 um grid,
# because global routing overflowed at the keep-out with the planned 48 um.
export LANE_BAND = 53.376
export KEEPOUT_SIZE = 40
export KEEPOUT_X = 0.35
export KEEPOUT_Y = 0.5
# Channel C0-1 starts at least this far (um) east of the keep-out, which sets the west area's width.
export KEEPOUT_CHANNEL_GUARD = 4
# The input stages of columns 1 and 2 keep this far (um) west of lane 0's and lane 3's edge pins.
export WEST_AREA_PIN_CLEARANCE = 12
export MACRO_ROWS_HALO = 1.0
export TAP_DISTANCE = 25
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
# The result and ring pins stand in the band's height, clear of the east channel's junctions with the band,
# where lanes 2 and 5 send their results up and down beside them.
export RESULT_PIN_SPAN = 48
export PIN_CORNER_INSET = 4
# Inputs of each far-column lane that enter beside the band: the outer channel over column 0 has about
# 444 usable tracks for the 646 inputs of a row's two far lanes, and the rest split evenly.
export STREAM_BAND_BITS = 101
export LANE_EDGE_M7_KEEPOFF = 0.2

# scan, a top segment behind the lanes' chains
export SCAN_CORE_CHAINS = 8
export SCAN_CORE_CLOCK = clk
export SCAN_RING_CLOCK = ring_clk

# power grid
export PDN_M7_PITCH = 9.6
export PDN_M8_WIDTH = 2.0
export PDN_M8_SPACING = 1.072
export PDN_M8_PITCH = 6.144
export PDN_M9_WIDTH = 2.0
export PDN_M9_SPACING = 1.072
export PDN_M9_PITCH = 6.144

# routing layers, for placement estimates and every later stage
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_SEED = 1
export PLACE_REPAIR_TIMING = 1
export PLACE_GLOBAL_ROUTE = 1

# clock trees and the repairs behind them, at both corners
export CORNERS = ss ff
export CTS_WIRE_LAYER = M5
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 40
# Our own trunk: from the clock port straight up over the middle lane of row 0 on M7, the one layer that
# the top may use over a lane, then along the band to each lane column, with a tap for the builder's trees
# at each node.
export CLOCK_TRUNK_CLOCK = clk
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_RISE_LAYER = M7
export CLOCK_TRUNK_BAND_LAYERS = M6-M7
# The trunk's nets keep twice the layers' spacing at their own width. Twice the width read up to 25 ps
# faster at the tree stage, but the extractor gave the wide wires the resistance of plain ones, so the
# taps at the two ends of the rise came out 25 ps apart once routed.
export CLOCK_TRUNK_WIRE_SPACING = 2
# Longest span (um) between two trunk buffers along the band
export CLOCK_TRUNK_SPAN = 200
export CLOCK_TAP_BUFFER = BUFx16f_ASAP7_75t_L
# Port gates and lane pins get taps of this smaller cell.
export CLOCK_SMALL_TAP_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_PAD_BUFFER = BUFx4_ASAP7_75t_L
export CLOCK_PAD_LIMIT = 12
# The stream inputs' port registers are clocked this far (ps at SS) ahead of the mean arrival.
export PORT_CLOCK_LEAD = 35
export PORT_CLOCK_TOLERANCE = 4
export SCAN_EN_MAX_FANOUT = 32
export HOLD_MARGIN = 10
# The kit's hold delay cells, which the platform bars with every *xp* cell, are freed for hold repair alone.
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export PORT_BUFFER = BUFx4_ASAP7_75t_R
# A stream input's port buffer becomes a delay cell while setup keeps this much slack (ps) there.
export PORT_HOLD_SETUP = 150

# routing
# The routed top extracts its vias with the kit's resistance, as sign-off does. Without it the clock read
# about 10 ps earlier at FF than at sign-off, and the hand-off views disagreed with sign-off's figures.
export EXTRACT_CUT_RESISTANCE = 1
# Hold is repaired once more on the extracted wires of the routed top. Sign-off's hold at FF equalled the
# flow's final figure (16.2 and 16.1 ps in release-03), and flat timing read the paths through a lane pin
# 4.5 ps better than the top with the lanes' views, so the margin only covers the final extraction after
# this repair's own routing.
export ROUTED_HOLD_MARGIN = 5
# The inputs' budgets count from the register nearest the mean clock arrival, and a chip's timer may take
# any register within 5 ps of the mean as that reference (the window of the hand-off read-back). The
# inputs are repaired with that much more hold, so that they keep the margin against the earliest of them.
# B's clock reaches 4,552 registers within 5 ps of the mean at SS, and the earliest of them at FF took
# 10.8 ps more off a stream input's hold than the released window covers (the hand-off read-back,
# checks-b-05); with 20 ps it still read +3.8 ps against the 5 ps margin, so B repairs with 30 ps.
export PORT_HOLD_WINDOW = 30
export PORT_HOLD_WINDOW_PORTS = in*_tdata* in*_tuser* in*_tlast in*_tvalid val_tready off_tready
export GRT_SLEW_MARGIN = 30
# Rounds of slew repair on the routes that the global-route stage's own reroute leaves
export GRT_SLEW_ROUNDS = 2
export ROUTED_SLEW_MARGIN = 10
# the Liberty views' slew limit (ps), which the routed slew repair takes its margin from
export SLEW_LIMIT = 320
# No layer adjustment: the channels were sized on the full track count.
export GRT_LAYER_ADJUSTMENTS =
export GRT_REGION_ADJUSTMENTS =
export GRT_ALLOW_CONGESTION = 0
