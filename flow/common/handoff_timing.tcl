# Hand-off: parasitics and timing model of a routed level at one corner

source $::env(FLOW_DIR)/common/open_corners.tcl

if {[llength $corners] != 1} {
  error "a timing view is written with one corner loaded, not $corners"
}
set corner [lindex $corners 0]
set design $::env(DESIGN)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# The SDC is read with PORT_DRIVERS=0 here, with no driving cell on any
# port, because the model would count a port's driver into its arcs.
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
  error "timing views need PORT_DRIVERS=0"
}
source $SETRC_TCL
if {[info exists ::env(HANDOFF_PARASITICS)] && $::env(HANDOFF_PARASITICS) ne ""} {
  file copy -force $::env(HANDOFF_PARASITICS) $handoff/${design}_$corner.spef
} else {
  source $::env(FLOW_DIR)/common/extract.tcl
  extract_routed $handoff/${design}_$corner.spef
}

# The SPEF is read again after the SDC, whose port loads come later and
# would otherwise be timed without it.
read_spef $handoff/${design}_$corner.spef
read_tree_constraints
read_spef $handoff/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
report_corner_slacks
