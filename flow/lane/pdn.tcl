# tok_lane power grid

source $::env(FLOW_DIR)/common/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Supply pins on M6 only. Nothing goes above M6, because the array routes M7
# across the lane and lands its own straps on these M6 pins.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# RAM rows
# The RAM rows at both ends carry most of the lane's current, and the west
# end lies up to 17 um from the nearest M7 landing. Between the lane's own M5
# pairs we add three wider pairs there, so that the rows reach the M6 pins
# every 1.35 um. Over the RAMs and their halo these give way to the RAM grid.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_middle [expr {($core_left + $core_right) / 2}]
set west_end $core_left
set east_start $core_right
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  if {$right < $core_middle} {
    set west_end [expr {max($west_end, $right)}]
  } else {
    set east_start [expr {min($east_start, $left - $::env(MACRO_PIN_CHANNEL))}]
  }
}
set east_first [expr {floor(($east_start - 0.3) / 5.4) * 5.4 + 0.3}]
foreach shift {1.35 2.7 4.05} {
  add_pdn_stripe -grid lane -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset [expr {0.3 + $shift}] \
    -number_of_straps [expr {int(ceil(($west_end - $core_left) / 5.4))}]
  add_pdn_stripe -grid lane -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset [expr {$east_first + $shift}] \
    -number_of_straps [expr {int(($core_right - $east_first - $shift - 0.504) / 5.4) + 1}]
}

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# RAM grid
# The RAMs' supply pins are M4 bars across the macro. Their own M5 straps
# start 0.6 um in from the west edge, clear of the signal pins there, and
# take the place of the lane's straps over the macro and its halo.
set halo $::env(MACRO_ROWS_HALO)
define_pdn_grid -name rams -macro -cells {fakeregfile_.*} -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid rams -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.6
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

write_db $::env(RESULTS_DIR)/2_3_pdn.odb
write_def $::env(RESULTS_DIR)/2_3_pdn.def
