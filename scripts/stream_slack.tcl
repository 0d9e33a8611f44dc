# Worst slack of the paths that end at the lanes' stream input pins (in_tdata, in_tuser, in_tlast and
# in_tvalid, fed by the array's input stages), on the array's hand-off views at one corner with the lane's
# Liberty view from LANE_VIEWS. Environment: PLATFORM_DIR, ARRAY_VIEWS, LANE_VIEWS,
# CORNER (ss, tt or ff).

source $::env(PLATFORM_DIR)/platform.tcl
set corner $::env(CORNER)
set array $::env(ARRAY_VIEWS)
foreach lib [concat [set LIB_[string toupper $corner]] $MACRO_LIBS [list $::env(LANE_VIEWS)/tok_lane_$corner.lib]] {
  read_liberty $lib
}
read_verilog $array/tok_array.v
link_design tok_array

# The SPEF is read again after the SDC, as the hand-off reads it, so that the port loads count.
set ::clock_tree_built 1
read_spef $array/tok_array_$corner.spef
read_sdc $array/tok_array_func_$corner.sdc
read_spef $array/tok_array_$corner.spef

set lanes [get_cells -filter "ref_name == tok_lane"]
set lane_inputs [get_pins -of_objects $lanes -filter "direction == input && name =~ in_t*"]
puts "lane view: $::env(LANE_VIEWS)/tok_lane_$corner.lib"
foreach side {max min} {
  set paths [find_timing_paths -path_delay $side -to $lane_inputs -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst ""
  set count 0
  foreach path $paths {
    incr count
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "no $side path to a stream input pin of a lane"
  }
  puts [format "lane stream inputs, %s at %s: %d of %d pins timed, worst %s ps at %s" \
    [expr {$side eq "max" ? "setup" : "hold"}] $corner $count [llength $lane_inputs] [get_property $worst slack] \
    [get_full_name [get_property $worst endpoint]]]
}
