# tok_lane pins, placed around the power grid

source $::env(FLOW_DIR)/common/open.tcl

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO)

# The east pins keep to the band of rows under the RAMs, where nothing of the
# RAMs' own M4 stands in front of them.
set band_top [expr {double([$die yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}
set band_top [expr {$band_top - $halo}]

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

set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:0-$band_top
set_io_pin_constraint -pin_names $south_pins -region bottom:*
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) \
  -corner_avoidance 1.0 -min_distance 1 -min_distance_in_tracks

write_db $::env(RESULTS_DIR)/2_4_pins.odb
write_def $::env(RESULTS_DIR)/2_4_pins.def
