# Hand-off: abstract and netlist of a routed level

source $::env(FLOW_DIR)/common/open_corners.tcl

set design $::env(DESIGN)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# HANDOFF_LEF_BLOAT set: every layer that the level uses is closed over its
# whole area (the lane, which the array crosses only on M7). Unset: each
# shape is obstructed where it lies, so that a reserved area, such as the
# array's keep-out, stays open below the layers that cross it.
if {[info exists ::env(HANDOFF_LEF_BLOAT)] && $::env(HANDOFF_LEF_BLOAT)} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
} else {
  write_abstract_lef $handoff/$design.lef
}

set physical_only [concat $FILL_CELLS [list $TAP_CELL]]
write_verilog -remove_cells $physical_only $handoff/$design.v
