# tok_array_b: the top of derivative B, six lanes in three columns by two rows, with its shared logic.
kind = "block"
kit = "asap7"

# about 14,000 cells of top logic; this is the ceiling, twice the estimate
cells = 28000

# 3% static drop per rail, shared between the levels: 0.75% lane, 2.25% top
[limits]
ir_drop_pct = 2.25

# signals on M1-M7 at the top; M8-M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock 850 MHz; setup 35 ps, hold 8 ps
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# register ring 100 MHz, asynchronous
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# lane streams: 470 ps, the table-scan units adjoin
[[timing.port]]
name = ["in*_t*"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# results: 590 ps, the writer is across the die
[[timing.port]]
name = ["val_t*", "off_t*"]
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# ring ports: 4.5 ns on ring_clk
[[timing.port]]
name = ["ring_rst_n", "ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# one beat per lane per cycle in the sustained workload
[[goal]]
figure = "bench_lane_beats_per_cycle"
min = 1.0

# at most 24 cycles from a record's last beat in to its result out, without contention
[[goal]]
figure = "bench_uncontended_latency_cycles"
max = 24

# outline of three columns by two rows of lane places with the keep-out band between the rows, the lane
# grid moved east so that the keep-out stands inside column 0's part of the band, clear of every channel
# (about 629.9 x 290.3 um); from the lane's outline at 53% utilization and channels of 12 um
[[goal]]
figure = "die_area_um2"
max = 184000

# the top about twice as wide as tall
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.8
max = 2.2
