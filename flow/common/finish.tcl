# Fill, supply connections and the final database, netlist and timing

source $::env(FLOW_DIR)/common/open_corners.tcl

# Fill
# Taps stay where the floorplan put them, and every other gap in the rows gets
# a filler or decap cell, so the wells run unbroken.
filler_placement $FILL_CELLS
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Final views
# They are written ahead of extraction, which drops the router's patches.
set results $::env(RESULTS_DIR)
write_db $results/final.odb
write_def $results/final.def
set physical_only [concat $FILL_CELLS [list $TAP_CELL]]
write_verilog -remove_cells $physical_only $results/final.v

# Extracted timing
set reports $::env(REPORTS_DIR)
file mkdir $reports
source $SETRC_TCL
source $::env(FLOW_DIR)/common/extract.tcl
extract_routed $results/final.spef

# The SPEF is read again after the SDC, whose port loads come later and
# would otherwise be timed without it.
read_spef $results/final.spef
read_tree_constraints
read_spef $results/final.spef

report_design_area
report_design_area > $reports/6_final_area.rpt
puts "final, extracted:"
report_corner_slacks
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1 > $reports/6_final_skew.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
