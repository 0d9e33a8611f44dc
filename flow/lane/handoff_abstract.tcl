# tok_lane hand-off: abstract, netlist and constraints of the routed lane

source $::env(FLOW_DIR)/common/open_corners.tcl

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# Every layer that the lane uses is closed over its whole area, so the array
# routes only on M7 and above across a lane and meets its pins at the edges.
write_abstract_lef -bloat_occupied_layers $handoff/tok_lane.lef

set physical_only [concat $FILL_CELLS [list $TAP_CELL]]
write_verilog -remove_cells $physical_only $handoff/tok_lane.v

source $SETRC_TCL
read_tree_constraints
write_sdc -map_hpins $handoff/tok_lane.sdc
