# Netlist of a placed or routed level, without taps and fill

source $::env(FLOW_DIR)/common/open.tcl

set physical [concat $TAP_CELL $FILL_CELLS]
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
