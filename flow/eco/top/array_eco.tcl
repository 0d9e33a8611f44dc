# Opening, edits and closing of an ECO on the routed, filled array, which its ECO stages share. A stage
# sets ::prefix, the start of its cells' names, and sources this file first.

source $::env(FLOW_DIR)/common/open_corners.tcl
source $::env(FLOW_DIR)/eco/common.tcl

source $SETRC_TCL
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

set db [ord::get_db]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
file delete $reports/eco_drc.rpt

# Cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The one cell whose name starts with the given text, read without the escapes that the database keeps
proc cell_starting {text} {
  set found [list]
  foreach inst [$::block getInsts] {
    if {[string first $text [string map {\\ ""} [$inst getName]]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] cells named $text*"
  }
  return [lindex $found 0]
}

# Lanes of the value merge, by its ready flops, at most the given number
proc merge_lanes {most} {
  set lanes 0
  while {![catch {cell_starting "u_val_merge.open_q\[$lanes\]"}]} {
    incr lanes
  }
  if {$lanes < 2 || $lanes > $most} {
    error "$lanes lanes found in the merge, the stage takes 2 to $most"
  }
  puts "$lanes lanes"
  return $lanes
}

proc distance {inst x y} {
  lassign [$inst getLocation] inst_x inst_y
  return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
}

# The nets of a buffer tree, from its root through buffers only
proc buffer_tree {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [master_is $inst BUFx*]} {
        lappend nets [pin_net $inst Y]
      }
    }
  }
  return $nets
}

# The copy of a signal, or of its complement for inverted 1, nearest to (x, y): the nets of its tree of
# buffers and inverters are searched for the load that stands nearest, and new loads join that net.
# Gives the net and that load's place.
proc tree_copy {net inverted x y} {
  set nets [list [list $net 0]]
  set best ""
  set best_distance inf
  for {set index 0} {$index < [llength $nets]} {incr index} {
    lassign [lindex $nets $index] candidate polarity
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[master_is $inst BUFx*]} {
        lappend nets [list [pin_net $inst Y] $polarity]
      } elseif {[master_is $inst INVx*]} {
        lappend nets [list [pin_net $inst Y] [expr {1 - $polarity}]]
      } elseif {$polarity == $inverted && [distance $inst $x $y] < $best_distance} {
        set best_distance [distance $inst $x $y]
        set best $candidate
        set best_at [$inst getLocation]
      }
    }
  }
  if {$best eq ""} {
    error "no load on the tree of [$net getName] with polarity $inverted"
  }
  return [list $best $best_at]
}

# The true value of a flop, whose only output is QN: the net of an inverter that its QN drives,
# directly or behind buffers
proc true_net {flop} {
  foreach net [buffer_tree [pin_net $flop QN]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [master_is $inst INVx*]} {
        return [pin_net $inst Y]
      }
    }
  }
  error "no inverter on the output of [$flop getName]"
}

# Timing before the change, on the array's own extraction
read_spef $::env(ECO_BASE_SPEF)
read_tree_constraints
read_spef $::env(ECO_BASE_SPEF)
puts "array before the change, extracted:"
report_corner_slacks
set scenes [concat $corners $shift_scenes]
set worst_before [dict create]
foreach scene $scenes {
  foreach side {max min} {
    dict set worst_before $scene $side [group_slacks $scene $side]
  }
}

global_route -start_incremental

# New cells and nets
set added [list]
proc new_cell {master name connections} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no cell master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $::prefix$name]
  dict for {pin net} $connections {
    if {$net eq "NULL" || $net eq ""} {
      error "$name/$pin: no net"
    }
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  return $inst
}

# Nets take a suffix of their own, since a netlist reader refuses a net and a cell of one name.
set created [list]
proc new_net {name} {
  set net [odb::dbNet_create $::block $::prefix${name}_net]
  lappend ::created $net
  return $net
}

# Cones that drive nothing now are taken out, back to the cells that still have a load. Gives the names of
# the cells taken out, and leaves in ::lost_pin the nets that keep a load but lost one to them.
proc has_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}
set lost_pin [dict create]
proc remove_dead_cones {old_nets} {
  set removed_cells [list]
  set removed_inputs [list]
  set dead_nets [lsort -unique $old_nets]
  while {[llength $dead_nets]} {
    set net [lindex $dead_nets 0]
    set dead_nets [lrange $dead_nets 1 end]
    if {[$net isSpecial] || [has_load $net] || [catch {driver_of $net} driver]} {
      continue
    }
    if {[[$driver getMaster] isBlock] || [$driver findITerm CLK] ne "NULL" || [$driver findITerm GCLK] ne "NULL"} {
      continue
    }
    set outputs_loaded 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_load [$iterm getNet]]} {
        set outputs_loaded 1
      }
    }
    if {$outputs_loaded} {
      continue
    }
    set inputs [list]
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed_cells [$driver getName]
    foreach input $inputs {
      lappend removed_inputs [$input getName]
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      if {[lsearch -exact $dead_nets $input] < 0} {
        lappend dead_nets $input
      }
    }
    if {![has_load $net] && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  foreach name $removed_inputs {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [has_load $net]} {
      dict set ::lost_pin $name $net
    }
  }
  puts "[llength $removed_cells] cells of the old cones taken out: $removed_cells"
  return $removed_cells
}

# Rows and what stands in them
# The array is filled, so a new cell goes where only filler cells stand. Those fillers are taken out and
# the rest of each gap, and the places of the removed cells, are filled again at the end.
proc index_rows {} {
  global site_width row_height rows_at blocked fillers_at
  set block $::block
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows_at [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set end [expr {$x + [$row getSiteCount] * $site_width}]
    dict lappend rows_at $y [list $x $end [$row getOrient]]
  }
  set blocked [dict create]
  set fillers_at [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set interval [list [$box xMin] [$box xMax] $inst]
    set filler [string match FILLER_* [$inst getName]]
    dict for {y -} $rows_at {
      if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
        if {$filler} {
          dict lappend fillers_at $y $interval
        } else {
          dict lappend blocked $y $interval
        }
      }
    }
  }
}

# Nearest place to (x, y) where a cell of this width stands on fillers or empty sites alone, as {x y orient}
proc free_place {width target_x target_y} {
  set best ""
  set best_cost inf
  foreach y [lsort -integer [dict keys $::rows_at]] {
    set row_cost [expr {abs($y + $::row_height / 2 - $target_y)}]
    if {$row_cost >= $best_cost} {
      continue
    }
    set taken [lsort -integer -index 0 [expr {[dict exists $::blocked $y] ? [dict get $::blocked $y] : {}}]]
    foreach segment [dict get $::rows_at $y] {
      lassign $segment start end orient
      set free_from $start
      foreach interval [concat $taken [list [list $end $end ""]]] {
        lassign $interval taken_start taken_end
        if {$taken_end <= $free_from} {
          continue
        }
        set free_to [expr {min($taken_start, $end)}]
        if {$free_to - $free_from >= $width} {
          set x [expr {$target_x - $width / 2}]
          set x [expr {$start + (($x - $start) / $::site_width) * $::site_width}]
          set x [expr {max($free_from, min($x, $free_to - $width))}]
          set cost [expr {$row_cost + abs($x + $width / 2 - $target_x)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $y $orient]
          }
        }
        set free_from [expr {max($free_from, $taken_end)}]
        if {$free_from >= $end} {
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free place for a cell $width wide"
  }
  return $best
}

set fillers_removed 0

# Cells not placed yet follow their nets, each once some cell on its nets is placed.
proc place_by_nets {} {
  set waiting [list]
  foreach inst $::added {
    if {![$inst isPlaced]} {
      lappend waiting $inst
    }
  }
  while {[llength $waiting]} {
    set still [list]
    foreach inst $waiting {
      set centre [net_centre $inst]
      if {$centre eq ""} {
        lappend still $inst
      } else {
        place_on_fillers $inst {*}$centre
      }
    }
    if {[llength $still] == [llength $waiting]} {
      error "no placed cell on the nets of [lmap inst $still {$inst getName}]"
    }
    set waiting $still
  }

  foreach inst $::added {
    lassign [$inst getLocation] x y
    puts [format "placed %-28s %-22s at %8.3f %7.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  puts "$::fillers_removed filler cells taken out"
}

# Hold on the rewired ends
# Each flop whose next state changed is held to the routed hold margin in both modes at FF, first on the
# old wires with the new ones still unrouted (no wire, so the earliest arrival), then on the extracted
# routes.
set hold_scenes [lsearch -all -inline -glob $scenes ff*]
set hold_cells 0

proc mend_hold {} {
  set mended [dict create]
  foreach miss [hold_misses] {
    lassign $miss end scene slack
    puts [format "hold: %s at %s, %.1f ps" $end $scene $slack]
    if {[dict exists $mended $end]} {
      continue
    }
    dict set mended $end 1
    set name hold_fix_[incr ::hold_cells]
    set iterm [[cell [file dirname $end]] findITerm [file tail $end]]
    set buffer [buffer_loads [$iterm getNet] [list $iterm] $::env(ECO_HOLD_CELL) $name]
    place_on_fillers $buffer {*}[net_centre $buffer]
  }
  return [dict size $mended]
}

# Wires to redo: every net on a new cell, and the nets that lost a pin
proc destroy_wires {} {
  set nets $::rewired
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

proc route_changes {round} {
  set nets [destroy_wires]
  global_route -end_incremental
  detailed_route -output_drc $::reports/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set report [open $::reports/eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts "route, round $round: $nets nets routed again, $violations router violations"
  if {$violations > 0} {
    error "$violations router violations left, see $::reports/eco_drc.rpt"
  }
  source $::env(FLOW_DIR)/common/extract.tcl
  extract_routed $::results/eco_$round.spef
  read_spef $::results/eco_$round.spef
}

# Routing, final views and what the change did
proc finish_eco {removed_cells} {
  global block before added prefix scenes worst_before touched_ends reports fillers_removed
  route_and_hold
  write_final_views

  # What the change did
  set moved [list]
  set fillers_after 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} {
      incr fillers_after
    } elseif {[dict exists $before $name] &&
              [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend moved $name
    }
  }
  set gone [list]
  dict for {name -} $before {
    if {![string match FILLER_* $name] && [$block findInst $name] eq "NULL"} {
      lappend gone $name
    }
  }
  puts "cells added apart from fillers: [llength $added] ([llength [lsearch -all -glob [lmap inst $added {$inst getName}] ${prefix}hold_fix_*]] hold cells)"
  puts "filler cells: $fillers_removed taken out, $fillers_after after"
  puts "existing cells moved or resized: [llength $moved] [lrange $moved 0 9]"
  puts "existing cells removed: [llength $gone]"
  if {[llength $moved]} {
    error "the change moved or resized existing cells"
  }
  set unexpected [list]
  foreach name $gone {
    if {[lsearch -exact $removed_cells $name] < 0} {
      lappend unexpected $name
    }
  }
  if {[llength $unexpected]} {
    error "cells removed other than the old cones: $unexpected"
  }

  puts "ECO array, extracted:"
  report_corner_slacks
  foreach scene $scenes {
    foreach side {max min} {
      dict for {group after} [group_slacks $scene $side] {
        set was [expr {[dict exists $worst_before $scene $side $group] ? [dict get $worst_before $scene $side $group] : "none"}]
        puts [format "worst %s slack at %-9s %-11s %10s ps before, %10s ps after" \
          [expr {$side eq "max" ? "setup" : "hold"}] $scene $group $was $after]
      }
    }
  }
  report_checks -path_delay max -through [get_pins $prefix*/Y] -scenes ss -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $reports/eco_setup.rpt
  report_checks -path_delay max -to [get_pins $touched_ends] -scenes ss -group_path_count [llength $touched_ends] \
    -endpoint_path_count 1 -format end -digits 1 > $reports/eco_setup_ends.rpt
  report_checks -path_delay min -to [get_pins $touched_ends] -scenes ff -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $reports/eco_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
  set electrical [open $reports/eco_electrical.rpt]
  set violators [regexp -all -line {\(VIOLATED\)} [read $electrical]]
  close $electrical
  puts "electrical: $violators slew, capacitance or fanout violators"
}
