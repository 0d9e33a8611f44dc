# tok_lane_b: the tokenizer lane of derivative B, hardened once and placed at every lane of the three-column array.
kind = "block"
kit = "asap7"

# about 28,000 cells per lane; this is the ceiling, twice the estimate
cells = 56000

# 3% static drop per rail, shared between the levels: 0.75% lane, 2.25% top
[limits]
ir_drop_pct = 0.75

# signals on M1-M6 in partitions
[routing]
top_layer = "M6"

# RAM power for IR analysis
[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.5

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

# outline at the partition utilization of 53%: 395 rows, about 174.5 x 106.7 um, as the released lane's area
[[goal]]
figure = "die_area_um2"
max = 18700
