# tok_array_b floorplan

source $::env(FLOW_DIR)/common/open.tcl

# Settings of the placer-router that the database keeps for later stages
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Lane footprint
set lane_master ""
foreach lib [[ord::get_db] getLibs] {
  set master [$lib findMaster $::env(LANE_CELL)]
  if {$master ne "NULL"} {
    set lane_master $master
  }
}
if {$lane_master eq ""} {
  error "no LEF for $::env(LANE_CELL)"
}
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]

# Lane k
# A lane is found from its input stream: the first lane reached forward from
# the port in<k>_tvalid is lane k.
set lanes [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane_master} {
    dict set lanes [$inst getName] ""
  }
}
foreach name [dict keys $lanes] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "in_tvalid" && $net ne "NULL"} {
      set seen [dict create]
      set frontier [list $net]
      for {set level 0} {$level < 16 && [dict get $lanes $name] eq ""} {incr level} {
        set next [list]
        foreach net $frontier {
          if {[dict exists $seen [$net getName]]} {
            continue
          }
          dict set seen [$net getName] 1
          foreach bterm [$net getBTerms] {
            if {[regexp {^in(\d+)_tvalid$} [$bterm getName] -> index]} {
              dict set lanes $name $index
            }
          }
          foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
              foreach input [[$candidate getInst] getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                  lappend next [$input getNet]
                }
              }
            }
          }
        }
        set frontier $next
      }
    }
  }
}
set lane_of [dict create]
dict for {name index} $lanes {
  if {$index eq "" || [dict exists $lane_of $index]} {
    error "lane $name: no single input stream found ('$index')"
  }
  dict set lane_of $index $name
}

# Grid of lane slots
# Lane k takes column k % columns of row k / columns. Row 0 stands mirrored
# about the x axis (MX), so that every lane's south edge, with its clock,
# reset and scan pins, faces the band between the rows.
set columns $::env(LANE_COLUMNS)
set rows $::env(LANE_ROWS)
set lane_count [dict size $lane_of]
if {$lane_count != $columns * $rows} {
  error "$lane_count lanes do not fill $columns columns of $rows rows"
}
for {set index 0} {$index < $lane_count} {incr index} {
  if {![dict exists $lane_of $index]} {
    error "lanes are not numbered 0 to [expr {$lane_count - 1}]: no lane $index"
  }
}

# Die size
# Channels between lanes and along the edges, and the band between the rows
# for the merges and the keep-out. Origins snap to 0.192 um, a multiple of the
# M4 to M7 pitches, so that the lanes' pins stay on the array's tracks, and
# every gap rounds down, since the channels may be at most their width.
set channel $::env(LANE_CHANNEL)
set band $::env(LANE_BAND)
set snap 0.192
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Lane grid
# The keep-out stands at a share of the die's width, and with columns that
# start at the west channel it always covers channel C0-1. The grid's start
# is moved east until C0-1 begins the guard past the keep-out's east edge,
# so that the keep-out stands in column 0's part of the band. The gap west of
# the grid is then a region of the top, whose width the keep-out sets.
foreach lib [[ord::get_db] getLibs] {
  set place_site [$lib findSite $PLACE_SITE]
  if {$place_site ne "NULL"} {
    set site_width [expr {double([$place_site getWidth]) / $dbu}]
  }
}
set keepout_guard $::env(KEEPOUT_CHANNEL_GUARD)
set west [snap_down $channel $snap]
while {1} {
  set column_x [list $west]
  for {set column 1} {$column < $columns} {incr column} {
    lappend column_x [snap_down [expr {[lindex $column_x end] + $lane_width + $channel}] $snap]
  }
  set die_width [snap_down [expr {[lindex $column_x end] + $lane_width + $channel}] $snap]
  set keepout_east [expr {round($::env(KEEPOUT_X) * $die_width / $site_width) * $site_width + $::env(KEEPOUT_SIZE) / 2.0}]
  if {[lindex $column_x 0] + $lane_width - $keepout_east >= $keepout_guard} {
    break
  }
  set west [expr {$west + $snap}]
}
puts [format "lane grid from x %.3f um: channel C0-1 starts %.3f um east of the keep-out" \
  $west [expr {$west + $lane_width - $keepout_east}]]

# Mirrored row
# A mirrored lane's pin at height y lands at y0 + H - y. The lane's edge pins
# are all on M6, so row 0's origin is the one below the channel's width that
# puts them on the array's M6 tracks. No origin would suit M4 as well.
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set tracks_file [open $TRACKS_TCL]
set tracks_text [read $tracks_file]
close $tracks_file
if {![regexp {make_tracks M6 [^\n]*-y_offset ([0-9.]+) -y_pitch ([0-9.]+)} $tracks_text -> m6_offset m6_pitch]} {
  error "no horizontal M6 tracks in $TRACKS_TCL"
}
set m6_offset [expr {round($m6_offset * $dbu)}]
set m6_pitch [expr {round($m6_pitch * $dbu)}]
set pin_y ""
foreach mterm [$lane_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $m6 && $pin_y eq ""} {
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
if {$pin_y eq ""} {
  error "$::env(LANE_CELL) has no signal pin on M6"
}
set lane_height_dbu [$lane_master getHeight]
set row0_dbu [expr {$m6_offset + $pin_y - $lane_height_dbu}]
set row0_dbu [expr {$row0_dbu + int(floor((round($channel * $dbu) - $row0_dbu) / double($m6_pitch))) * $m6_pitch}]
set row_y [list [expr {double($row0_dbu) / $dbu}]]
for {set row 1} {$row < $rows} {incr row} {
  set gap [expr {$row == 1 ? $band : $channel}]
  lappend row_y [snap_down [expr {[lindex $row_y end] + $lane_height + $gap}] $snap]
}
set die_height [snap_down [expr {[lindex $row_y end] + $lane_height + $channel}] $snap]
puts [format "array %.3f x %.3f um (%.2f : 1), lane %.3f x %.3f um, %d lanes" \
  $die_width $die_height [expr {$die_width / $die_height}] $lane_width $lane_height $lane_count]

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $TRACKS_TCL

# Lanes
dict for {index name} $lane_of {
  set row [expr {$index / $columns}]
  set x [lindex $column_x [expr {$index % $columns}]]
  set y [lindex $row_y $row]
  set orient [expr {$row == 0 ? "MX" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "  lane %d %-30s at (%.3f, %.3f) %s" $index $name $x $y $orient]
}

# Lane edges
# The west and east pins of a lane sit on nearly every M4 and M6 track, each in
# a window of the abstract. M7 is kept off a narrow strip over those edges, so
# that the router enters each pin along its own layer. Without it, vias from M7
# onto the M6 pins all stack in the one M7 track over the windows.
set reach $::env(LANE_EDGE_M7_KEEPOFF)
dict for {index name} $lane_of {
  set box [[$block findInst $name] getBBox]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  foreach edge [list [$box xMin] [$box xMax]] {
    set x [expr {double($edge) / $dbu}]
    create_obstruction -region [list [expr {$x - $reach}] $y1 [expr {$x + $reach}] $y2] -layer M7
  }
}

# Keep-out
# A hard placement blockage and routing blockages on M1 to M5, so that only
# M6 and above cross it.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set keepout_size $::env(KEEPOUT_SIZE)
set keepout_x [expr {round($::env(KEEPOUT_X) * $die_width / $site_width) * $site_width}]
set keepout_y [expr {round($::env(KEEPOUT_Y) * $die_height / $row_height) * $row_height}]
set keepout [list [expr {$keepout_x - $keepout_size / 2}] [expr {$keepout_y - $keepout_size / 2}] \
  [expr {$keepout_x + $keepout_size / 2}] [expr {$keepout_y + $keepout_size / 2}]]
create_blockage -region $keepout
# The routing blockages reach a micron past the keep-out, because the grid's
# straps stop at a blockage while their via pads, a micron wide, do not.
set guard [list [expr {[lindex $keepout 0] - 1.0}] [expr {[lindex $keepout 1] - 1.0}] \
  [expr {[lindex $keepout 2] + 1.0}] [expr {[lindex $keepout 3] + 1.0}]]
foreach layer {M1 M2 M3 M4 M5} {
  create_obstruction -region $guard -layer $layer
}
puts [format "keep-out (%.3f %.3f) to (%.3f %.3f)" {*}$keepout]

set row_cuts [list $keepout]

# West area
# The input stages of the streams whose lanes stand east of column 0 go to
# the west area, clear of lane 0's and lane 3's edge pins. Left to the placer,
# they went into channel C0-1, half way to their lanes, and their wires
# filled the channel where it meets the band.
set west_region [odb::dbRegion_create $block west_area]
odb::dbBox_create $west_region 0 0 [expr {round(([lindex $column_x 0] - $::env(WEST_AREA_PIN_CLEARANCE)) * $dbu)}] \
  [expr {round($die_height * $dbu)}]
$west_region setRegionType INCLUSIVE
set west_group [odb::dbGroup_create $west_region west_area]
set west_cells 0
foreach inst [$block getInsts] {
  if {[regexp {^g_stream\\?\[(\d+)\\?\]\.u_in_stage\.} [$inst getName] -> stream] &&
      $stream % $columns != 0} {
    $west_group addInst $inst
    incr west_cells
  }
}
puts "west area: $west_cells cells of the input stages of columns 1 to [expr {$columns - 1}]"

# Rows and taps
# Rows under the hard blockages are cut here and those under the lanes by
# tapcell, so that no rail and no tap lands in either.
set halo $::env(MACRO_ROWS_HALO)
foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [expr {double([$box xMin]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  set gaps [list]
  foreach cut $row_cuts {
    lassign $cut cut_x1 cut_y1 cut_x2 cut_y2
    if {$y2 > $cut_y1 - $halo && $y1 < $cut_y2 + $halo && $x2 > $cut_x1 - $halo && $x1 < $cut_x2 + $halo} {
      lappend gaps [list [expr {$cut_x1 - $halo}] [expr {$cut_x2 + $halo}]]
    }
  }
  if {[llength $gaps] == 0} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  set start_site 0
  set piece 0
  foreach gap [concat [lsort -real -index 0 $gaps] [list [list $x2 $x2]]] {
    lassign $gap gap_x1 gap_x2
    set end_site [expr {int(floor(($gap_x1 - $x1) / $site_width + 1e-9))}]
    if {$end_site > $start_site} {
      odb::dbRow_create $block ${name}_$piece $site [expr {[$box xMin] + int(round($start_site * $site_width * $dbu))}] \
        [$box yMin] $orient HORIZONTAL [expr {$end_site - $start_site}] $spacing
      incr piece
    }
    set start_site [expr {max($start_site, int(ceil(($gap_x2 - $x1) / $site_width - 1e-9)))}]
  }
}
tapcell -tapcell_master $TAP_CELL -endcap_master $TAP_CELL -distance $::env(TAP_DISTANCE) \
  -halo_width_x $halo -halo_width_y $halo

# Figures
set gaps [list]
lappend gaps [format "west area %.3f" [lindex $column_x 0]]
for {set column 1} {$column < $columns} {incr column} {
  lappend gaps [format "column %d-%d %.3f" [expr {$column - 1}] $column \
    [expr {[lindex $column_x $column] - [lindex $column_x [expr {$column - 1}]] - $lane_width}]]
}
lappend gaps [format "east %.3f" [expr {$die_width - [lindex $column_x end] - $lane_width}]]
lappend gaps [format "south %.3f" [lindex $row_y 0]]
for {set row 1} {$row < $rows} {incr row} {
  lappend gaps [format "row %d-%d %.3f" [expr {$row - 1}] $row \
    [expr {[lindex $row_y $row] - [lindex $row_y [expr {$row - 1}]] - $lane_height}]]
}
lappend gaps [format "north %.3f" [expr {$die_height - [lindex $row_y end] - $lane_height}]]
puts "channels: [join $gaps {, }]"

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
