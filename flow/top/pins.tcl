# tok_array pins, placed around the power grid

source $::env(FLOW_DIR)/common/open.tcl

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Lane rows, from the bottom, and the lanes of the east column
set row_spans [dict create]
set east_x 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LANE_CELL)} {
    set box [$inst getBBox]
    dict set row_spans [$box yMin] [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    set east_x [expr {max($east_x, [$box xMin])}]
  }
}
set rows [lmap key [lsort -integer [dict keys $row_spans]] {dict get $row_spans $key}]
set east_lanes [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LANE_CELL) && [[$inst getBBox] xMin] == $east_x} {
    set box [$inst getBBox]
    lappend east_lanes [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# Stream k enters the west edge beside the row of its lane (east lanes beside
# the row of the west lane in front of them). Results and the ring leave the
# east edge around mid-height, and clk enters at the middle of the south edge.
set streams [dict create]
set east_pins [list]
set south_pins [list]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^in(\d+)_} $name -> index]} {
    dict lappend streams [expr {$index % $::env(LANE_ROWS)}] $name
  } elseif {[regexp {^(val_|off_|ring_)} $name]} {
    lappend east_pins $name
  } elseif {[regexp {^(rst_n|scan_)} $name]} {
    lappend south_pins $name
  } elseif {$name ne "clk"} {
    error "port $name has no edge"
  }
}

source $::env(FLOW_DIR)/common/south_track.tcl
set clock_x [south_track $block [expr {$die_width / 2}] clk]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0]

# Pins keep clear of the lanes' corners, where the wires of a whole stream or
# of the results turn into a channel and the router needs the room.
set inset $::env(PIN_CORNER_INSET)
dict for {row names} $streams {
  lassign [lindex $rows $row] bottom top
  set_io_pin_constraint -pin_names $names -region left:[expr {$bottom + $inset}]-[expr {$top - $inset}]
}

# The east pins take the longest part of the span around mid-height that no
# east lane flanks. A pin beside a lane leaves its wires only the 12 um strip,
# which the lane's own outputs already fill.
set half_span [expr {$::env(RESULT_PIN_SPAN) / 2.0}]
set free [list [list [expr {$die_height / 2 - $half_span}] [expr {$die_height / 2 + $half_span}]]]
foreach lane $east_lanes {
  lassign $lane lane_bottom lane_top
  set pieces [list]
  foreach piece $free {
    lassign $piece bottom top
    if {$lane_top <= $bottom || $lane_bottom >= $top} {
      lappend pieces $piece
      continue
    }
    if {$lane_bottom - $inset > $bottom} {
      lappend pieces [list $bottom [expr {$lane_bottom - $inset}]]
    }
    if {$lane_top + $inset < $top} {
      lappend pieces [list [expr {$lane_top + $inset}] $top]
    }
  }
  set free $pieces
}
set east_span [lindex [lsort -real -decreasing -index 0 [lmap piece $free {list [expr {[lindex $piece 1] - [lindex $piece 0]}] {*}$piece}]] 0]
lassign $east_span east_length east_bottom east_top
puts [format "east pins from y %.3f to %.3f um" $east_bottom $east_top]
set_io_pin_constraint -pin_names $east_pins -region right:$east_bottom-$east_top
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -corner_avoidance 1.0 -min_distance 1 -min_distance_in_tracks

write_db $::env(RESULTS_DIR)/2_4_pins.odb
write_def $::env(RESULTS_DIR)/2_4_pins.def
