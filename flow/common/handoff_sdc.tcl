# Hand-off: constraints of a routed level in one mode

source $::env(FLOW_DIR)/common/open_corners.tcl

set design $::env(DESIGN)
set mode $::env(HANDOFF_MODE)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# The constraints of one corner keep the budgets' port drivers, as sign-off
# reads them. Those written without a corner have none, like the timing views.
set ::env(SDC_FILE) $::env(HANDOFF_SDC)
source $SETRC_TCL

# Per corner, the reference register of the port budgets is found on the
# corner's own extracted wires, as sign-off finds it.
set name ${design}_$mode
if {[info exists ::env(HANDOFF_SPEF)] && $::env(HANDOFF_SPEF) ne ""} {
  if {[llength $corners] != 1} {
    error "an SDC for one corner is written with that corner alone loaded, not $corners"
  }
  append name _[lindex $corners 0]
  read_spef $::env(HANDOFF_SPEF)
  read_tree_constraints
  read_spef $::env(HANDOFF_SPEF)
} else {
  read_tree_constraints
}
write_sdc -map_hpins $handoff/$name.sdc
