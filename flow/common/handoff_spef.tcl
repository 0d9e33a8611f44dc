# Hand-off: parasitics of a routed level from its DEF

source $::env(PLATFORM_DIR)/platform.tcl
source $::env(FLOW_DIR)/common/extract.tcl

read_lef $TECH_LEF
set block_lefs [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
foreach lef [concat $SC_LEFS $MACRO_LEFS $block_lefs] {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $RCX_RULES
write_spef $::env(HANDOFF_PARASITICS)
