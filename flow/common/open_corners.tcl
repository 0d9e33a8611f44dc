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
set scene_libraries [dict create]
foreach corner $corners {
  set libraries [concat [set LIB_[string toupper $corner]] $MACRO_LIBS]
  set block_libs BLOCK_LIBS_[string toupper $corner]
  if {[info exists ::env($block_libs)]} {
    lappend libraries {*}$::env($block_libs)
  }
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
  dict set scene_libraries $corner $libraries
}
source $::env(FLOW_DIR)/common/modes.tcl

read_db $::env(STAGE_INPUT)

# Options of the placer-router's own for hold repair, which a level's hooks may set
set hold_repair_options {}
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Constraints of a built tree
# Port budgets count from the tree's mean arrival, so the SDC is read once the
# tree exists, and again whenever it changes.
# A hand-off view is written from SDC_FILE's mode alone (SINGLE_MODE).
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  if {[info exists ::env(SINGLE_MODE)] && $::env(SINGLE_MODE)} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    return
  }
  read_modes
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# Worst slack of each scene, setup and hold
proc report_corner_slacks {} {
  set scenes $::corners
  if {[info exists ::shift_scenes]} {
    lappend scenes {*}$::shift_scenes
  }
  foreach scene $scenes {
    foreach side {max min} {
      puts "$scene $side:"
      report_checks -path_delay $side -scenes $scene -format slack_only -digits 1
    }
  }
  if {[info exists ::shift_scenes]} {
    report_scan_enable
  }
}
