# tok_array_b pins, placed around the power grid

source $::env(FLOW_DIR)/common/open.tcl

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Lane rows, from the bottom
set row_spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LANE_CELL)} {
    set box [$inst getBBox]
    dict set row_spans [$box yMin] [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
set rows [lmap key [lsort -integer [dict keys $row_spans]] {dict get $row_spans $key}]
set columns $::env(LANE_COLUMNS)

# Stream k enters the west edge beside the row of its lane. Within a row the
# streams of the far columns stand nearest the outer channel, which their
# wires take, so row 0 lists them from the east column down and row 1 from
# the west column up. Results and the ring leave the east edge around
# mid-height, and clk enters at the middle of the south edge.
set streams [dict create]
set east_pins [list]
set south_pins [list]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {[regexp {^in(\d+)_} $name -> index]} {
    dict lappend streams $index $name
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

# Pins keep clear of the lanes' corners, where the wires of a whole stream
# turn into a channel and the router needs the room.
set inset $::env(PIN_CORNER_INSET)
dict for {index names} $streams {
  set row [expr {$index / $columns}]
  set column [expr {$index % $columns}]
  set slot [expr {$row == 0 ? $columns - 1 - $column : $column}]
  lassign [lindex $rows $row] bottom top
  set step [expr {($top - $bottom - 2 * $inset) / $columns}]
  set low [expr {$bottom + $inset + $slot * $step}]
  set_io_pin_constraint -pin_names $names -region left:$low-[expr {$low + $step}]
}

set half_span [expr {$::env(RESULT_PIN_SPAN) / 2.0}]
set east_bottom [expr {$die_height / 2 - $half_span}]
set east_top [expr {$die_height / 2 + $half_span}]
puts [format "east pins from y %.3f to %.3f um" $east_bottom $east_top]
set_io_pin_constraint -pin_names $east_pins -region right:$east_bottom-$east_top
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -corner_avoidance 1.0 -min_distance 1 -min_distance_in_tracks

write_db $::env(RESULTS_DIR)/2_4_pins.odb
write_def $::env(RESULTS_DIR)/2_4_pins.def
