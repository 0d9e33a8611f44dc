# Repair, detailed placement and the placed reports

source $::env(FLOW_DIR)/common/open.tcl

read_modes
source $SETRC_TCL
# Repair may resize the scan flops within SDFH, while SDFL, the falling-edge
# twin, stays barred with the rest of the list.
set dont_use [lmap cell $DONT_USE_CELLS {expr {$cell eq "SDF*" ? "SDFL*" : $cell}}]
set_dont_use $dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Partial blockages
# They kept the RAM pin channels thin during global placement. Repair, the
# legalizer and later hold buffers may fill them, and check_placement would
# count the taps under them as faults. Hard blockages stay.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Repair
estimate_parasitics -placement
repair_design
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup
}
detailed_placement
improve_placement -random_seed $::env(PLACE_SEED)
check_placement

write_db $::env(RESULTS_DIR)/3_3_place.odb
write_def $::env(RESULTS_DIR)/3_3_place.def

# Reports
set reports $::env(REPORTS_DIR)
file mkdir $reports
estimate_parasitics -placement

report_design_area
report_design_area > $reports/3_place_area.rpt
report_cell_usage > $reports/3_place_cells.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/3_place_setup.rpt

# Worst paths in short
# Depth counts the cells between launch and capture, one per output pin on
# the path less the launching flop's own.
set summary [open $reports/3_place_worst.txt w]
puts $summary [format "%8s  %5s  %-45s  %s" slack depth startpoint endpoint]
set paths [list]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -sort_by_slack] {
  lappend paths [list [get_property $path slack] $path]
}
foreach item [lrange [lsort -real -index 0 $paths] 0 19] {
  set path [lindex $item 1]
  set start [get_full_name [get_property $path startpoint]]
  set depth [expr {[string first / $start] >= 0 ? -1 : 0}]
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  set line [format "%8.1f  %5d  %-45s  %s" [get_property $path slack] $depth \
    $start [get_full_name [get_property $path endpoint]]]
  puts $summary $line
  puts $line
}
close $summary

# Routing estimate
# A global route shows the congestion the placement leaves. It is cheap at
# this size, and the placed database above does not keep it.
if {$::env(PLACE_GLOBAL_ROUTE)} {
  global_route -allow_congestion -verbose -congestion_report_file $reports/3_place_congestion.rpt
  estimate_parasitics -global_routing
  puts "after global route:"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
}
