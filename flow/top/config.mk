# tok_array layout settings, by stage

# floorplan
export LANE_CELL = tok_lane
export LANE_CHANNEL = 12
export LANE_BAND = 48
export KEEPOUT_SIZE = 40
export KEEPOUT_X = 0.35
export KEEPOUT_Y = 0.5
export MACRO_ROWS_HALO = 1.0
export TAP_DISTANCE = 25
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5
export RESULT_PIN_SPAN = 120

# power grid
export PDN_M7_PITCH = 19.2
export PDN_MESH_PITCH = 30.72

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
