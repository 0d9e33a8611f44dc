# Reads the array's hand-off views back into the timer, one corner a session: the final netlist with the
# cells', RAMs' and lanes' Liberty views of that corner, the array's SPEF of that corner and the SDC of
# the func mode. Prints the worst setup (SS) or hold (FF) slack of each clock.
# Environment: PLATFORM_DIR, HANDOFF (build/handoff), CORNER (ss or ff), and SDC to read the project's
# func constraints, with drivers at the ports, in place of the hand-off SDC

source $::env(PLATFORM_DIR)/platform.tcl
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
foreach lib [concat [set LIB_[string toupper $corner]] $MACRO_LIBS [list $handoff/tok_lane/tok_lane_$corner.lib]] {
  read_liberty $lib
}
read_verilog $handoff/tok_array/tok_array.v
link_design tok_array
if {[info exists ::env(SDC)]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set constraints $::env(SDC)
} else {
  read_sdc $handoff/tok_array/tok_array_func.sdc
  set constraints "the hand-off SDC"
}
read_spef $handoff/tok_array/tok_array_$corner.spef
set side [expr {$corner eq "ff" ? "min" : "max"}]
puts "hand-off views, func, $corner, $side, $constraints:"
report_checks -path_delay $side -format slack_only -digits 1
report_checks -path_delay $side -group_path_count 1 -fields {input_pins} -digits 1
