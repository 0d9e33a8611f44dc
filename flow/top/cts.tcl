# tok_array clock trees, then setup and hold repair on them

source $::env(FLOW_DIR)/common/open_corners.tcl

read_modes
source $SETRC_TCL
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set dont_use [lmap cell $DONT_USE_CELLS {expr {$cell eq "SDF*" ? "SDFL*" : $cell}}]
set_dont_use $dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports $::env(REPORTS_DIR)
file mkdir $reports

# Port buffers, ahead of the trees so that the repairs see them
source $::env(FLOW_DIR)/common/port_buffers.tcl
puts "[buffer_logic_ports $block $::env(PORT_BUFFER)] ports got a buffer"
detailed_placement

# Trees
# The lanes are sinks of the clk and ring_clk trees like any register. The
# tree builder takes each lane's insertion delay from its Liberty view and
# balances the lane's pin that much earlier than the top's registers.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW)

# Gated branches
# The tree builder may leave a small gated clock without a buffer, and
# sign-off wants a tree under every register, so such a gate gets one.
set leaf_buffer [lindex $::env(CTS_BUFFERS) 0]
set mended 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    insert_buffer -net [$net getName] -buffer_cell $leaf_buffer \
      -buffer_name gclk_buffer_$mended -net_name gclk_net_$mended
    incr mended
  }
}
puts "$mended gated clocks without a tree got a buffer"

# scan_en tree
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [llength [$scan_enable getITerms]]
puts "scan_en port drives $port_loads pins"
if {$port_loads > $::env(SCAN_EN_MAX_FANOUT)} {
  error "scan_en drives $port_loads pins straight from its port"
}

# Constraints of the built trees
read_tree_constraints
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_cts -out_file $reports/4_cts_tree.rpt
puts "before repair:"
report_corner_slacks

# One stream input's hold path before repair. Its budget counts from a
# register near the mean arrival, and the timer gives no credit for the
# trunk that this register shares with the input stage.
report_checks -from [get_ports {in0_tdata[0]}] -path_delay min -scenes ff \
  -format full_clock_expanded -digits 1 > $reports/4_cts_input_hold.rpt

# Repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement

write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_def $::env(RESULTS_DIR)/4_1_cts.def

# Reports
estimate_parasitics -placement
report_design_area
puts "after repair:"
report_corner_slacks
report_tns -max -digits 1
report_tns -min -digits 1

# Paths into and out of a lane show its pin's clock, with the lane's own
# insertion delay, beside the top register's.
set lane_paths $reports/4_cts_lanes.rpt
report_clock_latency -include_internal_latency -digits 1 > $lane_paths
report_checks -from [get_pins {g_lane[0].u_lane/val_tvalid}] -path_delay max -scenes ss \
  -format full_clock_expanded -digits 1 >> $lane_paths
report_checks -to [get_pins {g_lane[0].u_lane/in_tvalid}] -path_delay min -scenes ff \
  -format full_clock_expanded -digits 1 >> $lane_paths
report_clock_skew -digits 1 >> $reports/4_cts_skew.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/4_cts_hold.rpt
