# tok_array, scan shift mode (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

source [file join [file dirname [info script]] tok_array.common.sdc]

# scan enable
# scan_en is a data input on clk with the scan ports' budget, so that its tree is timed at every scan flop
# and clock gate. Chain 8's flops on ring_clk take it across the clocks, and that crossing is bounded by
# the shift cycle less the uncertainty and a flop's setup (the bound counts the input delay).
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_max_delay 9850 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]

# scan chains: 0 to 7 on clk, 8 on ring_clk
set_input_delay {*}$core -max 2000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]
