# tok_array, functional mode (ps, fF)

create_clock -name clk -period 1176 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# scan_en is low whenever the array does real work. Holding it at 0 selects the functional input of every
# scan flop and leaves each clock gate to its own enable, which is what we want timed here.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tok_array.common.sdc]

# scan chains
# The chains are idle in this mode. Their ports keep the stream budget of their clock so that the paths
# into the scan inputs stay timed: chains 0 to 7 run on clk and chain 8 on ring_clk.
set_input_delay {*}$core -max 470 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 470 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring -max 4500 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]
