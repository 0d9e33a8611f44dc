# tok_lane constraints shared by both modes (ps, fF)

# electrical environment
# Every input port gets the driver of the port budgets, except where timing views are written
# (PORT_DRIVERS=0): a view counts a port's driver into its arcs, and the clock port's into every one.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The RAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# clock crossings
# clk and ring_clk are asynchronous. Every crossing is either a two-flop synchronizer or data that the
# four-phase handshake holds still until its request has been synchronized, which takes at least two
# cycles of the receiving clock. We bound each crossing to one clk period (1176 ps) so that the data
# always settles before the request can be seen on the other side.

# Counter copies, the acknowledges and the active flag into the ring side: one clk period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The committed set and the requests into the core side: one clk period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# ring_rst_n also enters the core side, through a synchronizer. Its bound adds the port's ring_clk
# budget (2000 ps) to the clk period, which leaves the lane the same 1176 ps as the other crossings.
set_max_delay 3176 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks clk]
# No hold check between unrelated edges. The bounds above keep these paths timed.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold check between unrelated edges, in this direction either.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# reset
set_input_delay {*}$core -max 400 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# input stream
set_input_delay {*}$core -max 400 [get_ports {in_tdata* in_tuser* in_tlast in_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {in_tdata* in_tuser* in_tlast in_tvalid}]
set_output_delay {*}$core -max 400 [get_ports in_tready]
set_output_delay {*}$core -min 0 [get_ports in_tready]

# value words
set_input_delay {*}$core -max 400 [get_ports {val_tready val_flush_ok}]
set_input_delay {*}$core -min 0 [get_ports {val_tready val_flush_ok}]
set_output_delay {*}$core -max 400 [get_ports {val_tdata* val_tbytes* val_tend val_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {val_tdata* val_tbytes* val_tend val_tvalid}]

# offset entries
set_input_delay {*}$core -max 400 [get_ports off_tready]
set_input_delay {*}$core -min 0 [get_ports off_tready]
set_output_delay {*}$core -max 400 [get_ports {off_tdata* off_tkeep* off_tuser* off_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {off_tdata* off_tkeep* off_tuser* off_tvalid}]

# configuration ring
set_input_delay {*}$ring -max 2000 [get_ports {ring_rst_n ring_in_valid ring_in_head ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n ring_in_valid ring_in_head ring_in_data*}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_valid ring_out_head ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_head ring_out_data*}]
