# tok_lane, scan shift mode (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# scan_en stays high for the whole shift. Holding it at 1 selects the scan input of every flop and forces
# every clock gate open, so the chains and the ungated clocks are what gets timed.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] tok_lane.common.sdc]

# scan chains: 0 to 7 on clk, 8 on ring_clk
set_input_delay {*}$core -max 2000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max 2000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$ring -max 2000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max 2000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[8]}]
