# Extraction of a routed level

# The kit's via resistances stand only in the platform's wire RC script, which
# the extractors do not read, so vias would extract at 0 ohm. Each cut layer
# takes its value from that script first, as sign-off's extraction does.
proc set_cut_resistances {} {
  set file [open $::SETRC_TCL]
  set text [read $file]
  close $file
  set cuts 0
  foreach {- layer resistance} [regexp -all -inline {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
    incr cuts
  }
  if {$cuts == 0} {
    error "no via resistance in $::SETRC_TCL"
  }
  puts "$cuts cut layers take the kit's via resistance"
}

proc extract_routed {spef} {
  if {[info exists ::env(EXTRACT_CUT_RESISTANCE)] && $::env(EXTRACT_CUT_RESISTANCE)} {
    set_cut_resistances
  }
  extract_parasitics -ext_model_file $::RCX_RULES
  write_spef $spef
}
