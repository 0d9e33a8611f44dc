# Functional and shift modes

# Every stage times both modes. The shift mode leaves scan_en free as a data
# input on the shift clock, so that its tree is built, repaired and timed
# like any other net; the functional mode holds it at 0.
# ::scene_libraries maps each corner's scene to the libraries read for it.
# With corners defined, their scenes already belong to the first mode.
proc read_modes {} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  if {![info exists ::shift_scenes]} {
    set ::shift_scenes {}
    dict for {scene libraries} $::scene_libraries {
      if {![info exists ::corners]} {
        define_scene $scene -mode func -liberty $libraries
      }
      define_scene ${scene}_shift -mode shift -liberty $libraries
      lappend ::shift_scenes ${scene}_shift
    }
  }
  set_mode func
}

# Worst slew on the scan_en tree in shift mode: the port's net, the buffers
# and inverters behind it, and every pin that they drive
proc report_scan_enable {} {
  set nets [list [[$::block findBTerm scan_en] getNet]]
  set pins {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  set_mode shift
  set worst 0.0
  set over 0
  foreach name $pins {
    set pin [get_pins -quiet [list $name]]
    if {$pin eq ""} {
      error "scan_en tree pin $name not found by the timer"
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > 320.0} {
      incr over
    }
  }
  set_mode func
  puts [format "scan_en tree: %d pins, worst slew %.1f ps in shift, %d over 320 ps" \
    [llength $pins] $worst $over]
}
