# Libraries and the design of one stage

# Settings of the level, unless make or the caller already set them
set config [open $::env(DESIGN_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] && ![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
close $config

source $::env(PLATFORM_DIR)/platform.tcl
set_thread_count $::env(NUM_CORES)

read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}

# Slow corner only: every stage up to placement is judged at SS.
set libraries [concat $LIB_SS $MACRO_LIBS]
if {[info exists ::env(BLOCK_LIBS)]} {
  lappend libraries {*}$::env(BLOCK_LIBS)
}
foreach lib $libraries {
  read_liberty $lib
}
set scene_libraries [dict create ss $libraries]
source $::env(FLOW_DIR)/common/modes.tcl

if {[info exists ::env(STAGE_INPUT)] && $::env(STAGE_INPUT) ne ""} {
  read_db $::env(STAGE_INPUT)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
