# tok_array global route, with the repairs on routed wire estimates

source $::env(FLOW_DIR)/common/open_corners.tcl

source $SETRC_TCL
read_tree_constraints
set dont_use [lmap cell $DONT_USE_CELLS {expr {$cell eq "SDF*" ? "SDFL*" : $cell}}]
set_dont_use $dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
# A level may also cut the capacity of a region: {x1 y1 x2 y2} layer share, in um
if {[info exists ::env(GRT_REGION_ADJUSTMENTS)]} {
  foreach {region layer adjustment} $::env(GRT_REGION_ADJUSTMENTS) {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}

set reports $::env(REPORTS_DIR)
file mkdir $reports
file delete $reports/5_grt_congestion.rpt

# Route
# No -allow_congestion: heavy congestion stops the stage (a few edges pass
# with a warning), and the congestion report shows where. A level may allow
# it where the report shows only single tracks at the lanes' pin windows,
# which detailed routing then judges.
set congestion_options {}
if {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION)} {
  set congestion_options {-allow_congestion}
}
global_route -congestion_report_file $reports/5_grt_congestion.rpt -verbose {*}$congestion_options

estimate_parasitics -global_routing
puts "before repair:"
report_corner_slacks

# Repair
# The repair keeps a margin of the Liberty slew limit in hand for wires
# that extract longer than this stage estimates them.
global_route -start_incremental
repair_design -slew_margin $::env(GRT_SLEW_MARGIN)
repair_timing -setup
# Hold repair may use the delay cells, but it may not resize a port buffer
# (see the clock tree stage).
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set_dont_touch [get_cells port_buffer_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_repair_options
unset_dont_touch [get_cells port_buffer_*]
set_dont_use $dont_use
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion.rpt

# Slew after the reroute
# The reroute of the repaired nets leads other nets round the full gcells at
# the junction of the middle channel, up to 130 um longer, after the slew
# repair above. Their slew is read on the new routes and repaired again.
for {set round 1} {$round <= $::env(GRT_SLEW_ROUNDS)} {incr round} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $::env(GRT_SLEW_MARGIN)
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $reports/5_grt_congestion.rpt
}

write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_def $::env(RESULTS_DIR)/5_1_grt.def

# Reports
estimate_parasitics -global_routing
report_design_area
puts "after repair:"
report_corner_slacks
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1 > $reports/5_grt_skew.rpt
