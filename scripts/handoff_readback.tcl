# Reads a level's hand-off views back into the timer, one corner a session: the final netlist with the
# cells', RAMs' and (for the array) lanes' Liberty views of that corner, the level's SPEF of that corner
# and the SDC of one mode at that corner. Prints the worst setup and hold slack of each clock and the
# worst hold of the stream inputs and of the result inputs.
# Environment: PLATFORM_DIR, HANDOFF (build/handoff), DESIGN (tok_array by default, or tok_lane), CORNER
# (ss, tt or ff), MODE (func or shift; func by default), SDC to read the project's constraints, with drivers at the ports, in place of the hand-off
# SDC, REFERENCE to tie every clk port budget of the hand-off SDC to another register's clock pin, and
# ARRIVALS, a file to which each register's clock arrival at this corner is written (pin, mid, early,
# late, in ps). LEVEL_VIEWS and LANE_VIEWS name the folders of the level's and the lane's views in HANDOFF,
# where not the design's name and tok_lane.

source $::env(PLATFORM_DIR)/platform.tcl
set corner $::env(CORNER)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set handoff $::env(HANDOFF)
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "tok_array"}]
set views $handoff/[expr {[info exists ::env(LEVEL_VIEWS)] ? $::env(LEVEL_VIEWS) : $design}]
set lane_views $handoff/[expr {[info exists ::env(LANE_VIEWS)] ? $::env(LANE_VIEWS) : "tok_lane"}]
set libraries [concat [set LIB_[string toupper $corner]] $MACRO_LIBS]
if {$design eq "tok_array"} {
  lappend libraries $lane_views/tok_lane_$corner.lib
}
foreach lib $libraries {
  read_liberty $lib
}
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef

# Constraints
set ::clock_tree_built 1
if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set constraints $::env(SDC)
} else {
  set sdc $views/${design}_${mode}_$corner.sdc
  set constraints "the hand-off SDC"
  if {[info exists ::env(REFERENCE)]} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set lines {}
    set tied 0
    foreach line [split $text "\n"] {
      if {[string match {*-clock \[get_clocks \{clk\}\]*} $line]} {
        incr tied [regsub {\-reference_pin \[get_pins \{[^\}]*\}\]} $line \
          "-reference_pin \[get_pins \{$::env(REFERENCE)\}\]" line]
      }
      lappend lines $line
    }
    if {$tied == 0} {
      error "$sdc ties no clk budget to a reference pin"
    }
    set text [join $lines "\n"]
    set sdc [file join [pwd] readback_reference.sdc]
    set file [open $sdc w]
    puts $file $text
    close $file
    append constraints " tied to $::env(REFERENCE)"
  }
  read_sdc $sdc
}
read_spef $views/${design}_$corner.spef
puts "hand-off views, $mode, $corner, $constraints:"

# Worst slack of each clock
foreach side {max min} {
  puts "$side:"
  report_checks -path_delay $side -format slack_only -digits 1
}
report_checks -path_delay min -group_path_count 1 -fields {input_pins} -digits 1
set streams [get_ports {in*_tdata* in*_tuser* in*_tlast in*_tvalid}]
puts "stream inputs, hold:"
report_checks -path_delay min -from $streams -format end -digits 1
puts "result inputs, hold:"
report_checks -path_delay min -from [get_ports {val_tready off_tready}] -format end -digits 1

# Register clock arrivals
if {[info exists ::env(ARRIVALS)]} {
  set file [open $::env(ARRIVALS) w]
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {[regexp {^(ICG|tok_lane)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts $file [format "%s\t%.3f\t%.3f\t%.3f" [get_full_name $pin] [expr {($early + $late) / 2}] $early $late]
    }
  }
  close $file
}
