# Libraries by corner and the design of one stage, for the stages after placement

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

# Corners
# The RAMs have a typical view only, which serves every corner. Their own
# derate in the SDC covers the difference.
set corners [string tolower $::env(CORNERS)]
define_corners {*}$corners
foreach corner $corners {
  set libs [set LIB_[string toupper $corner]]
  foreach lib [concat $libs $MACRO_LIBS] {
    read_liberty -corner $corner $lib
  }
  set block_libs BLOCK_LIBS_[string toupper $corner]
  if {[info exists ::env($block_libs)]} {
    foreach lib $::env($block_libs) {
      read_liberty -corner $corner $lib
    }
  }
}

read_db $::env(STAGE_INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints of a built tree
# Port budgets count from the tree's mean arrival, so the SDC is read once the
# tree exists, and again whenever it changes.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Worst slack of each corner, setup and hold
proc report_corner_slacks {} {
  foreach corner $::corners {
    foreach side {max min} {
      puts "$corner $side:"
      report_checks -path_delay $side -scenes $corner -format slack_only -digits 1
    }
  }
}
