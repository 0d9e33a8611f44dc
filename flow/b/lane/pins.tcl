# tok_lane_b pins, placed around the power grid

source $::env(FLOW_DIR)/common/open.tcl

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

set west_pins [list]
set east_pins [list]
set south_pins [list]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  switch -glob -- $name {
    in_* {lappend west_pins $name}
    val_* - off_* - ring_in_* - ring_out_* {lappend east_pins $name}
    clk {}
    rst_n - ring_clk - ring_rst_n - scan_* {lappend south_pins $name}
    default {error "port $name has no edge"}
  }
}

source $::env(FLOW_DIR)/common/south_track.tcl
set clock_x [south_track $block [expr {$die_width / 2}] clk]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0]

# Edge pins
# The inputs keep to the north part of the west edge and the results and
# ring to the south part of the east edge, each as a share of the height.
# Row 0 of the array stands mirrored, so in both rows the inputs face the
# outer channel that brings them, and the results face the band between
# the rows, where the merges take them.
set inset $::env(PIN_EDGE_INSET)
set west_bottom [expr {$die_height * (1.0 - $::env(WEST_PIN_SHARE))}]
set east_top [expr {$die_height * $::env(EAST_PIN_SHARE)}]
set_io_pin_constraint -pin_names $west_pins -region left:$west_bottom-[expr {$die_height - $inset}]
set_io_pin_constraint -pin_names $east_pins -region right:$inset-$east_top
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -corner_avoidance 1.0 -min_distance 1 -min_distance_in_tracks

write_db $::env(RESULTS_DIR)/2_4_pins.odb
write_def $::env(RESULTS_DIR)/2_4_pins.def
