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
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# RAM grid
# The RAMs' supply pins are M4 bars across the macro, picked up by the lane's
# own M5 straps where they pass over.
set halo $::env(MACRO_ROWS_HALO)
define_pdn_grid -name rams -macro -cells {fakeregfile_.*} -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

write_db $::env(RESULTS_DIR)/2_3_pdn.odb
write_def $::env(RESULTS_DIR)/2_3_pdn.def
