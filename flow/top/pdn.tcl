# tok_array power grid

source $::env(FLOW_DIR)/common/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails and M5/M6 straps serve the array's own cells in the channels and the
# band. M7 runs over the lanes 9.6 um apart per net and lands on their M6
# pins, since the drop along those pins between two landings sets the top's.
# M8 and M9 form the mesh that the bumps feed, and carry no signal. Their
# straps are as wide as the kit allows (2 um) and as close as its 1 um
# spacing lets a VDD and VSS pair repeat, because a bump's whole current
# spreads through the few straps under its pad.
define_pdn_grid -name array -voltage_domains CORE -pins M9
add_pdn_stripe -grid array -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid array -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid array -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid array -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid array -layer M7 -width 0.544 -spacing 0.416 -pitch $::env(PDN_M7_PITCH) -offset 2.0
add_pdn_stripe -grid array -layer M8 -width $::env(PDN_M8_WIDTH) -spacing $::env(PDN_M8_SPACING) \
  -pitch $::env(PDN_M8_PITCH) -offset 4.0
add_pdn_stripe -grid array -layer M9 -width $::env(PDN_M9_WIDTH) -spacing $::env(PDN_M9_SPACING) \
  -pitch $::env(PDN_M9_PITCH) -offset 4.0
add_pdn_connect -grid array -layers {M1 M2}
add_pdn_connect -grid array -layers {M2 M5}
add_pdn_connect -grid array -layers {M5 M6}

# Cut pitches above M6
# pdngen's own via arrays break the rule deck's cut spacing on V6 and the
# GDS check on V8, so their cuts are spread out.
add_pdn_connect -grid array -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid array -layers {M7 M8}
add_pdn_connect -grid array -layers {M8 M9} -cut_pitch 0.114

# Lane grid
# Each lane's M6 supply pins meet the array's M7 straps. The halo stops the
# array's M5 and M6 straps short of the lanes' signal pins on their edges.
set halo $::env(MACRO_ROWS_HALO)
define_pdn_grid -name lanes -macro -cells [list $::env(LANE_CELL)] -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $::env(RESULTS_DIR)/2_3_pdn.odb
write_def $::env(RESULTS_DIR)/2_3_pdn.def
