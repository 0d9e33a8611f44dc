# Flat timing of tok_array with its lanes' routed netlists, one mode and one corner

source $::env(PLATFORM_DIR)/platform.tcl
set_thread_count $::env(NUM_CORES)

set mode $::env(FLAT_MODE)
set corner [string tolower $::env(FLAT_CORNER)]
set out $::env(FLAT_OUT)
file mkdir $out

# Libraries of the corner
read_lef $TECH_LEF
foreach lef [concat $SC_LEFS $MACRO_LEFS] {
  read_lef $lef
}
foreach lib [concat [set LIB_[string toupper $corner]] $MACRO_LIBS] {
  read_liberty $lib
}

# Both levels' netlists
# The lane is read as Verilog and kept as a module of its own, so its SPEF can
# be read under each instance.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(LANE_NETLIST)
link_design -hier tok_array

set lanes {}
foreach cell [get_cells *] {
  if {[string match tok_lane* [get_property $cell ref_name]]} {
    lappend lanes [get_full_name $cell]
  }
}
if {![llength $lanes]} {
  error "no tok_lane instance in $::env(TOP_NETLIST)"
}
puts "lanes: [llength $lanes] ([join $lanes {, }])"

proc read_parasitics {} {
  read_spef $::env(TOP_SPEF)
  foreach lane $::lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
}
read_parasitics

# Constraints of the top
# These are the top's hand-off constraints of the mode and corner, with the
# port budgets counted from the register that sign-off named. The committed
# SDC read here would take the register nearest the mean of all registers,
# a lane register, since the lanes hold seven in eight of them.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Reference registers of the port budgets
set sdc_file [open $::env(TOP_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set references [dict create]
foreach {line clock pin} [regexp -all -inline -line -- {-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
  dict set references $clock $pin 1
}
if {![dict size $references]} {
  error "no port budget in $::env(TOP_SDC) names a reference register"
}
set reference_file [open $out/references.txt w]
dict for {clock pins} $references {
  foreach pin [dict keys $pins] {
    if {![llength [get_pins -quiet $pin]]} {
      error "reference register $pin of $clock is not in $::env(TOP_NETLIST)"
    }
    foreach lane $lanes {
      if {[string first $lane/ $pin] == 0} {
        error "reference register $pin of $clock lies in a lane, where sign-off never looks"
      }
    }
    puts $reference_file "$clock $pin"
  }
}
close $reference_file

# Exceptions of the lanes
# The top's SDC leaves the crossings inside a lane to the lane's own SDC, which
# is not read here. Its bounds are repeated so that the lanes' synchronized
# paths are not timed as single-cycle ones. They match every clk to ring_clk
# crossing, which is safe because the top's registers each sit in one domain.
# The ring_clk to clk bound also replaces the top's 2000 ps bound, so the ring
# reset into the lanes is held to the tighter 1176 ps here.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# The SPEF is read again after the SDC, whose port loads would otherwise be
# timed without it.
read_parasitics
report_parasitic_annotation -report_unannotated > $out/unannotated.rpt

# Whole design
set figures [open $out/figures.txt w]
foreach {side name} {max setup min hold} {
  puts $figures "${name}_worst_ps [format %.1f [worst_slack -$side]]"
  puts $figures "${name}_tns_ps [format %.1f [total_negative_slack -$side]]"
}

# Paths across a lane boundary
set boundary [get_pins -of_objects [get_cells $lanes]]
puts "lane boundary pins: [llength $boundary]"
puts $figures "boundary_pins [llength $boundary]"
foreach {side name} {max setup min hold} {
  set slacks [lmap path [find_timing_paths -path_delay $side -through $boundary -group_path_count 1] {
    get_property $path slack
  }]
  set worst [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
  puts $figures "${name}_boundary_worst_ps $worst"

  report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 \
    -format end -digits 1 > $out/${name}_boundary_ends.rpt
  report_checks -path_delay $side -through $boundary -group_path_count 3 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $out/${name}_boundary.rpt
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {fanout capacitance slew} -digits 1 > $out/${name}.rpt
}
close $figures
