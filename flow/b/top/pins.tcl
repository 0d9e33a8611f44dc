# tok_array_b pins, placed around the power grid

source $::env(FLOW_DIR)/common/open.tcl

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# Lanes by place
# Lane k stands in column k % columns of row k / columns.
set columns $::env(LANE_COLUMNS)
set lanes [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LANE_CELL)} {
    set box [$inst getBBox]
    lappend lanes [list [$box yMin] [$box xMin] $inst]
  }
}
set lanes [lmap lane [lsort -integer -index 0 [lsort -integer -index 1 $lanes]] {lindex $lane 2}]
set rows [list]
for {set row 0} {$row < [llength $lanes] / $columns} {incr row} {
  set box [[lindex $lanes [expr {$row * $columns}]] getBBox]
  lappend rows [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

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

# Clock port
# clk enters the south edge under the middle column's lane clock pins, so
# that a trunk over that column reaches both rows and branches east and west.
set clock_pins [list]
foreach lane $lanes {
  lassign [[$lane findITerm clk] getAvgXY] found x y
  lappend clock_pins $x
}
set clock_pins [lsort -integer $clock_pins]
set middle_x [expr {double([lindex $clock_pins [expr {[llength $clock_pins] / 2}]]) / $dbu}]
source $::env(FLOW_DIR)/common/south_track.tcl
set clock_x [south_track $block $middle_x clk]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0]
puts [format "clk at x %.3f um, under the middle column's lane clock pins at %.3f" $clock_x $middle_x]

# Stream pins
# Each stream enters the west edge beside the row of its lane. The outer
# channel over column 0 cannot take all inputs of the two far columns, so
# the bits of each far lane whose pins lie nearest the band enter beside
# the band, and come down channels C0-1 and C1-2 in equal shares. From the
# outer channel inwards a row holds the far lanes' outer bits (the farthest
# column outermost), then column 0's stream, then the far lanes' band bits.
set band_bits $::env(STREAM_BAND_BITS)
set inset $::env(PIN_CORNER_INSET)
set groups [dict create]
dict for {index names} $streams {
  set row [expr {$index / $columns}]
  set column [expr {$index % $columns}]
  set lane [lindex $lanes $index]
  set band_above [expr {$row == 0}]
  if {$column == 0} {
    dict lappend groups $row [list 0 $names]
    continue
  }
  set by_distance [list]
  foreach name $names {
    regsub {^in\d+_} $name in_ pin
    set iterm [$lane findITerm $pin]
    if {$iterm eq "NULL"} {
      error "lane [$lane getName] has no pin $pin for port $name"
    }
    lassign [$iterm getAvgXY] found x y
    lappend by_distance [list [expr {$band_above ? -$y : $y}] $name]
  }
  set by_distance [lsort -integer -index 0 $by_distance]
  set band_names [lmap item [lrange $by_distance 0 [expr {$band_bits - 1}]] {lindex $item 1}]
  set outer_names [lmap item [lrange $by_distance $band_bits end] {lindex $item 1}]
  dict lappend groups $row [list [expr {-$column}] $outer_names] [list $column $band_names]
}
dict for {row row_groups} $groups {
  set row_groups [lsort -integer -index 0 $row_groups]
  if {$row != 0} {
    set row_groups [lreverse $row_groups]
  }
  lassign [lindex $rows $row] bottom top
  set total [tcl::mathop::+ {*}[lmap group $row_groups {llength [lindex $group 1]}]]
  set span [expr {$top - $bottom - 2 * $inset}]
  set low [expr {$bottom + $inset}]
  foreach group $row_groups {
    set names [lindex $group 1]
    set high [expr {$low + $span * [llength $names] / $total}]
    set_io_pin_constraint -pin_names $names -region left:$low-$high
    puts [format "  row %d, group %d: %d stream pins from y %.3f to %.3f" $row [lindex $group 0] [llength $names] $low $high]
    set low $high
  }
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
