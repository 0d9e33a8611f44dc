# tok_lane views for the array: abstract LEF and a slow-corner timing model

source $::env(FLOW_DIR)/common/open.tcl

# Every layer that the lane uses is closed over its whole area, so the array
# routes only on M7 and above across a lane and meets its pins at the edges.
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/tok_lane.lef

# The model must not carry the slow library's port driver into every arc,
# so the SDC's driving cells are skipped while it is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

source $SETRC_TCL
estimate_parasitics -placement
write_timing_model -library_name tok_lane_ss $::env(RESULTS_DIR)/tok_lane_ss.lib
