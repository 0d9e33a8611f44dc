# Detailed route and antenna repair

source $::env(FLOW_DIR)/common/open_corners.tcl

source $SETRC_TCL
read_tree_constraints
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports $::env(REPORTS_DIR)
file mkdir $reports
file delete $reports/5_route_drc.rpt

detailed_route -output_drc $reports/5_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Antennas
# The router cures what it can with bridges. Anything left gets a second round
# of jumpers, since the kit has no diode cell, and must be gone after it.
set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]
puts "antenna violations after routing: $antennas"
if {$antennas > 0} {
  repair_antennas "" -jumper_only
  detailed_route -output_drc $reports/5_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  set antennas [check_antennas -report_file $reports/5_route_antenna.rpt]
  if {$antennas > 0} {
    error "$antennas antenna violations after repair"
  }
}

write_db $::env(RESULTS_DIR)/5_2_route.odb
write_def $::env(RESULTS_DIR)/5_2_route.def

# Violations left
# The DEF stays for a look, but make drops the database when the stage fails.
set report [open $reports/5_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "router violations: $violations"
if {$violations > 0} {
  error "$violations router violations left, see $reports/5_route_drc.rpt"
}
