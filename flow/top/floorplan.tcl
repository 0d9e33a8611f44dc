# tok_array floorplan

source $::env(FLOW_DIR)/common/open.tcl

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

# Die size
# Two columns and four rows of lanes, with channels between them and along
# the edges, and the wider band between rows 1 and 2 for the merge and the
# keep-out. Lane origins snap to 0.192 um, a multiple of the M4 to M7 pitches,
# so the lanes' pins stay on the array's tracks; every gap rounds up.
set channel $::env(LANE_CHANNEL)
set band $::env(LANE_BAND)
set snap 0.192
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}
set column_x [list [snap_up $channel $snap]]
lappend column_x [snap_up [expr {[lindex $column_x 0] + $lane_width + $channel}] $snap]
set die_width [snap_up [expr {[lindex $column_x 1] + $lane_width + $channel}] $snap]
set row_y [list [snap_up $channel $snap]]
foreach gap [list $channel $band $channel] {
  lappend row_y [snap_up [expr {[lindex $row_y end] + $lane_height + $gap}] $snap]
}
set die_height [snap_up [expr {[lindex $row_y end] + $lane_height + $channel}] $snap]
puts [format "array %.3f x %.3f um, lane %.3f x %.3f um" $die_width $die_height $lane_width $lane_height]

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $TRACKS_TCL

# Lanes
# Lanes 0 to 3 form the west column and 4 to 7 the east one, row 0 at the
# bottom. With fewer lanes the top row loses its east lane first.
dict for {index name} $lane_of {
  set x [lindex $column_x [expr {$index / 4}]]
  set y [lindex $row_y [expr {$index % 4}]]
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "  lane %d %-30s at (%.3f, %.3f)" $index $name $x $y]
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
foreach layer {M1 M2 M3 M4 M5} {
  create_obstruction -region $keepout -layer $layer
}
puts [format "keep-out (%.3f %.3f) to (%.3f %.3f)" {*}$keepout]

# Rows and taps
# Rows under the keep-out are cut here and those under the lanes by tapcell,
# so that no rail and no tap lands in either.
set halo $::env(MACRO_ROWS_HALO)
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach row [$block getRows] {
  set box [$row getBBox]
  set x1 [expr {double([$box xMin]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  if {$y2 <= $keepout_y1 - $halo || $y1 >= $keepout_y2 + $halo || $x2 <= $keepout_x1 - $halo || $x1 >= $keepout_x2 + $halo} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  set west_sites [expr {int(floor(($keepout_x1 - $halo - $x1) / $site_width + 1e-9))}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $spacing
  }
  set east_start [expr {ceil(($keepout_x2 + $halo - $x1) / $site_width - 1e-9)}]
  set east_sites [expr {int(round(($x2 - $x1) / $site_width - $east_start))}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site [expr {[$box xMin] + int(round($east_start * $site_width * $dbu))}] \
      [$box yMin] $orient HORIZONTAL $east_sites $spacing
  }
}
tapcell -tapcell_master $TAP_CELL -endcap_master $TAP_CELL -distance $::env(TAP_DISTANCE) \
  -halo_width_x $halo -halo_width_y $halo

# Figures
set gaps [list]
lappend gaps [format "west %.3f" [lindex $column_x 0]]
lappend gaps [format "middle %.3f" [expr {[lindex $column_x 1] - [lindex $column_x 0] - $lane_width}]]
lappend gaps [format "east %.3f" [expr {$die_width - [lindex $column_x 1] - $lane_width}]]
lappend gaps [format "south %.3f" [lindex $row_y 0]]
for {set row 1} {$row < 4} {incr row} {
  lappend gaps [format "row %d-%d %.3f" [expr {$row - 1}] $row \
    [expr {[lindex $row_y $row] - [lindex $row_y [expr {$row - 1}]] - $lane_height}]]
}
lappend gaps [format "north %.3f" [expr {$die_height - [lindex $row_y 3] - $lane_height}]]
puts "channels: [join $gaps {, }]"

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
