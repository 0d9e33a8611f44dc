# tok_array constraints shared by both modes (ps, fF)

# electrical environment
# Every input port gets the driver of the port budgets, except where timing views are written
# (PORT_DRIVERS=0): a view counts a port's driver into its arcs, and the clock port's into every one.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
}
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# clock crossings
# The top's own registers each sit in one domain, and the lanes bound their inner crossings themselves.
# The one crossing at this level is the ring reset into each lane: it leaves a ring_clk register here, and
# the lane's view times its ring_rst_n pin against clk as well, because the lane synchronizes it into clk.
# The lane allows 2000 ps outside it for that pin, so that is the bound here, without clock latency. The
# bound names the two clocks alone, as the lane's own constraints do: any other path from ring_clk to clk
# would be a crossing that sign-off's crossing search reports.
set_max_delay 2000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold check on the same crossing: the lane's synchronizer takes any edge.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# reset, whose source adjoins the south edge
set_input_delay {*}$core -max 300 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# input streams
set_input_delay {*}$core -max 470 [get_ports {in*_tdata* in*_tuser* in*_tlast in*_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {in*_tdata* in*_tuser* in*_tlast in*_tvalid}]
set_output_delay {*}$core -max 470 [get_ports in*_tready]
set_output_delay {*}$core -min 0 [get_ports in*_tready]

# value and offset streams
set_input_delay {*}$core -max 590 [get_ports {val_tready off_tready}]
set_input_delay {*}$core -min 0 [get_ports {val_tready off_tready}]
set_output_delay {*}$core -max 590 [get_ports {val_tdata* val_tkeep* val_tid* val_tvalid off_tdata* off_tkeep* off_tuser* off_tid* off_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {val_tdata* val_tkeep* val_tid* val_tvalid off_tdata* off_tkeep* off_tuser* off_tid* off_tvalid}]

# configuration ring
set_input_delay {*}$ring -max 4500 [get_ports {ring_rst_n ring_in_valid ring_in_head ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_rst_n ring_in_valid ring_in_head ring_in_data*}]
set_output_delay {*}$ring -max 4500 [get_ports {ring_out_valid ring_out_head ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_head ring_out_data*}]
