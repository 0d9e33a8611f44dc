# Global placement

source $::env(FLOW_DIR)/common/open.tcl

read_modes
source $SETRC_TCL

# Repair may resize the scan flops within SDFH, while SDFL, the falling-edge
# twin, stays barred with the rest of the list.
set dont_use [lmap cell $DONT_USE_CELLS {expr {$cell eq "SDF*" ? "SDFL*" : $cell}}]
set_dont_use $dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set options [list -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1

write_db $::env(RESULTS_DIR)/3_1_global_place.odb
write_def $::env(RESULTS_DIR)/3_1_global_place.def
