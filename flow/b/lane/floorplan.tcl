# tok_lane_b floorplan

source $::env(FLOW_DIR)/common/open.tcl

# Netlist area
set cell_area 0.0
set ram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set ram_area [expr {$ram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core size
# The height stays at CORE_ROWS, so that the RAMs keep a tapped band of rows
# below them and the array's row pitch holds. The width takes the rest of the
# target utilization, taps included.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_master [[ord::get_db] findMaster $TAP_CELL]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / ($dbu * $dbu)}]
set tap_distance $::env(TAP_DISTANCE)
set rows $::env(CORE_ROWS)
set core_height [expr {$rows * $row_height}]
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]

set core_width [expr {($cell_area + $ram_area) / ($target * $core_height)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set taps [expr {$rows * (ceil($core_width / $tap_distance) + 2)}]
  set core_width [expr {($cell_area + $ram_area + $taps * $tap_area) / ($target * $core_height)}]
}
set sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$sites * $site_width}]
puts [format "lane core %.3f x %.3f um (%d rows of %d sites), cells %.1f um2, RAMs %.1f um2" \
  $core_width $core_height $rows $sites $cell_area $ram_area]

initialize_floorplan -site $PLACE_SITE \
  -die_area [list 0 0 $core_width $core_height] \
  -core_area [list 0 0 $core_width $core_height]
source $TRACKS_TCL

# Input or output RAM
# A RAM whose write data is a few cells away from in_tdata belongs to the
# input FIFO. The search runs forward from those ports through any cell.
set depth [dict create]
set frontier [list]
foreach bterm [$block getBTerms] {
  if {[string match in_tdata* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    foreach iterm [[$bterm getNet] getITerms] {
      lappend frontier [$iterm getInst]
    }
  }
}
set level 1
while {[llength $frontier] > 0} {
  set next [list]
  foreach inst $frontier {
    set name [$inst getName]
    if {[dict exists $depth $name]} {
      continue
    }
    dict set depth $name $level
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach sink [[$iterm getNet] getITerms] {
          if {[$sink isInputSignal]} {
            lappend next [$sink getInst]
          }
        }
      }
    }
  }
  set frontier $next
  incr level
}

set rams [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set name [$inst getName]
    set level [expr {[dict exists $depth $name] ? [dict get $depth $name] : 1000000}]
    lappend rams [list $name [[$inst getMaster] getName] $level]
  }
}
set by_depth [lsort -integer -index 2 [lsort -dictionary -index 0 [lsearch -all -inline -index 1 $rams fakeregfile_128x64]]]
set west_rams [lsort -dictionary [lmap ram [lrange $by_depth 0 3] {lindex $ram 0}]]
set east_rams [lsort -dictionary [lmap ram [lrange $by_depth 4 end] {lindex $ram 0}]]
lappend east_rams {*}[lmap ram [lsearch -all -inline -index 1 $rams fakeregfile_64x64] {lindex $ram 0}]
if {[llength $west_rams] != 4 || [llength $east_rams] != 5} {
  error "expected 4 input and 5 output RAMs, found [llength $west_rams] and [llength $east_rams]"
}
foreach ram $by_depth {
  puts [format "  %-60s %s depth %d" {*}$ram]
}

# RAM corners
# The input RAMs stand at the west end and the output and offsets RAMs at the
# east end, half of each group against the north edge and half against the
# south edge, so that the middle of the height stays open for the data path.
# Every RAM stands R0 with its pin channel on its west side. Edges snap to the
# M4 pitch so that the RAMs' pins land on M4 tracks.
set channel $::env(MACRO_PIN_CHANNEL)
set m4_pitch [expr {double([[[[ord::get_db] getTech] findLayer M4] getPitch]) / $dbu}]
set placed [list]

set west_count [expr {([llength $west_rams] + 1) / 2}]
set west_end 0.0
foreach side {north south} names [list [lrange $west_rams 0 [expr {$west_count - 1}]] [lrange $west_rams $west_count end]] {
  set x 0.0
  foreach name $names {
    set inst [$block findInst $name]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set x [expr {ceil(($x + $channel) / $site_width) * $site_width}]
    set y [expr {$side eq "north" ? floor(($core_height - $height) / $m4_pitch) * $m4_pitch : 0.0}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    lappend placed [list $name $x $y $width $height]
    set x [expr {$x + $width}]
  }
  set west_end [expr {max($west_end, $x)}]
}

set east_count [expr {([llength $east_rams] + 1) / 2}]
set east_start $core_width
foreach side {north south} names [list [lrange $east_rams 0 [expr {$east_count - 1}]] [lrange $east_rams $east_count end]] {
  set x $core_width
  foreach name [lreverse $names] {
    set inst [$block findInst $name]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set x [expr {round(($x - $width) * 1000) / 1000.0}]
    set y [expr {$side eq "north" ? floor(($core_height - $height) / $m4_pitch) * $m4_pitch : 0.0}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    lappend placed [list $name $x $y $width $height]
    set east_start [expr {min($east_start, $x)}]
    set x [expr {floor(($x - $channel) / $site_width) * $site_width}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Pin channels
# A partial blockage keeps the general logic thin west of each RAM, so that
# its read register and the later hold buffers find room next to its pins.
foreach ram $placed {
  lassign $ram name x y width height
  create_blockage -region [list [expr {$x - $channel}] $y $x [expr {$y + $height}]] \
    -max_density $::env(MACRO_CHANNEL_DENSITY)
}

# Rows and taps
set halo $::env(MACRO_ROWS_HALO)
tapcell -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
  -distance $tap_distance -halo_width_x $halo -halo_width_y $halo

# Figures
set tap_count 0
set tap_total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    incr tap_count
    set master [$inst getMaster]
    set tap_total [expr {$tap_total + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
puts [format "utilization %.2f%% (cells %.1f, taps %d / %.1f, RAMs %.1f um2 over %.1f um2)" \
  [expr {100.0 * ($cell_area + $tap_total + $ram_area) / ($core_width * $core_height)}] \
  $cell_area $tap_count $tap_total $ram_area [expr {$core_width * $core_height}]]
puts [format "west RAMs end at x %.3f, east RAMs start at x %.3f" $west_end $east_start]

write_db $::env(RESULTS_DIR)/2_1_floorplan.odb
write_def $::env(RESULTS_DIR)/2_1_floorplan.def
