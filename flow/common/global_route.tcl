# Global route, with the repairs on routed wire estimates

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

set reports $::env(REPORTS_DIR)
file mkdir $reports
file delete $reports/5_grt_congestion.rpt

# RAM pin columns
# An M5 via dropped onto a RAM pin overhangs towards the RAM's own M4 supply
# bars, 24 nm east of the pins, and at some RAM positions the router never
# clears that. A thin M5 obstruction over the pin column makes it reach the
# pins on M4 from the west or from M3 instead.
set m5 [[$block getTech] findLayer M5]
set column [expr {round($::env(RAM_PIN_COLUMN) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [expr {[$box xMin] + $column}] [$box yMax]
  }
}

# Route
# No -allow_congestion: an overflow stops the stage, and the congestion report
# shows where.
global_route -congestion_report_file $reports/5_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
puts "before repair:"
report_corner_slacks

# Repair
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion.rpt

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
