# Procedures that both ECO stages use on a routed, filled database

proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driving cell"
}

proc master_is {inst pattern} {
  return [string match $pattern [[$inst getMaster] getName]]
}

# Worst slack of each path group at one scene, as a dict
proc group_slacks {scene side} {
  sta::redirect_string_begin
  report_checks -path_delay $side -scenes $scene -format slack_only -digits 2
  set text [sta::redirect_string_end]
  set slacks [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S.*?)\s+(-?[0-9]+\.[0-9]+)$} $line -> group slack]} {
      dict set slacks $group $slack
    }
  }
  if {[dict size $slacks] == 0} {
    error "no slack for $scene $side in: $text"
  }
  return $slacks
}

proc place_on_fillers {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  lassign [free_place $width $target_x $target_y] x y orient
  set kept [list]
  foreach interval [expr {[dict exists $::fillers_at $y] ? [dict get $::fillers_at $y] : {}}] {
    lassign $interval start end filler
    if {$start < $x + $width && $end > $x} {
      odb::dbInst_destroy $filler
      incr ::fillers_removed
    } else {
      lappend kept $interval
    }
  }
  dict set ::fillers_at $y $kept
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend ::blocked $y [list $x [expr {$x + $width}] $inst]
}

# Centre of the placed cells on the nets of a cell, one point a net: its driver, else its loads
proc net_centre {inst} {
  set points [list]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set loads [list]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [$other_inst getLocation] x y
      if {[$other isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend loads [list $x $y]
      }
    }
    if {$driver ne ""} {
      lappend points $driver
    } elseif {[llength $loads]} {
      set sum_x 0
      set sum_y 0
      foreach point $loads {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      lappend points [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    }
  }
  if {[llength $points] == 0} {
    return ""
  }
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# A buffer in front of some loads of a net, made in the database so that no other cell moves
proc buffer_loads {net iterms master name} {
  set output [new_net $name]
  foreach iterm $iterms {
    if {[lsearch -exact $::added [$iterm getInst]] < 0} {
      dict set ::rewired [$net getName] $net
    }
    $iterm disconnect
    $iterm connect $output
  }
  return [new_cell $master $name [dict create A $net Y $output]]
}

proc hold_misses {} {
  set misses [list]
  foreach end $::touched_ends {
    set pin [get_pins $end]
    foreach scene $::hold_scenes {
      set path [lindex [find_timing_paths -to $pin -path_delay min -scenes $scene] 0]
      if {$path eq ""} {
        continue
      }
      set slack [get_property $path slack]
      if {$slack < $::env(ROUTED_HOLD_MARGIN)} {
        lappend misses [list $end $scene $slack]
      }
    }
  }
  return $misses
}

# Routing of the changed nets in rounds, each adding hold cells where an end that the change touched still
# misses the margin, at most three
proc route_and_hold {} {
  mend_hold
  route_changes 1
  for {set round 2} {$round <= 3 && [llength [hold_misses]]} {incr round} {
    global_route -start_incremental
    mend_hold
    route_changes $round
  }
  if {[llength [hold_misses]]} {
    error "hold still missed at [hold_misses]"
  }
}

# Fill of the gaps that new cells left, the supplies, and the final views, written ahead of the final
# extraction as the flow's last stage does
proc write_final_views {} {
  filler_placement $::FILL_CELLS
  check_placement
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect

  write_db $::results/final.odb
  write_def $::results/final.def
  set physical_only [concat $::FILL_CELLS [list $::TAP_CELL]]
  write_verilog -remove_cells $physical_only $::results/final.v

  source $::env(FLOW_DIR)/common/extract.tcl
  extract_routed $::results/final.spef
  read_spef $::results/final.spef
}
