# Hold repair on extracted wires, routed again as an ECO

source $::env(FLOW_DIR)/common/open_corners.tcl

source $SETRC_TCL
set dont_use [lmap cell $DONT_USE_CELLS {expr {$cell eq "SDF*" ? "SDFL*" : $cell}}]
set_dont_use $dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
# A level may also cut the capacity of a region: {x1 y1 x2 y2} layer share, in um
if {[info exists ::env(GRT_REGION_ADJUSTMENTS)]} {
  foreach {region layer adjustment} $::env(GRT_REGION_ADJUSTMENTS) {
    set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
  }
}

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
file delete $reports/5_3_hold_drc.rpt

# Extracted timing
# Hold reads 10 to 17 ps worse on extracted wires than on the global-route
# estimate, mostly in the clock leaves, so the last hold repair works from
# the extraction itself.
source $::env(FLOW_DIR)/common/extract.tcl
extract_routed $results/5_3_hold.spef
read_spef $results/5_3_hold.spef
read_tree_constraints
read_spef $results/5_3_hold.spef
puts "routed, before repair:"
report_corner_slacks

# Hold window of the port budgets
# A level that sets PORT_HOLD_WINDOW (ps) repairs the inputs that match
# PORT_HOLD_WINDOW_PORTS with that much more hold. Their budgets count from
# the register that this timer finds nearest the mean clock arrival, and the
# timer of a chip that takes the views may pick any register within that
# window of the mean, up to that much earlier, which takes the same time off
# these inputs' hold. Their minimum input delay is lowered by the window for
# this repair alone; the written constraints stay as they are.
if {[info exists ::env(PORT_HOLD_WINDOW)]} {
  set window_ports [get_ports $::env(PORT_HOLD_WINDOW_PORTS)]
  if {[llength $window_ports] == 0} {
    error "PORT_HOLD_WINDOW_PORTS matches no port"
  }
  foreach mode {func shift} {
    set_mode $mode
    set_input_delay -min [expr {-$::env(PORT_HOLD_WINDOW)}] {*}[at_mean_arrival clk] $window_ports
  }
  set_mode func
  puts "[llength $window_ports] inputs repaired with $::env(PORT_HOLD_WINDOW) ps more hold; their worst hold now:"
  report_checks -path_delay min -from $window_ports -format end -digits 1
}

# Cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Slew on the extracted wires
# A level that sets ROUTED_SLEW_MARGIN also mends slew here. New buffers in a
# full channel make the router lead other nets round it (100 um and more at
# the top), so the drivers of the nets over the margin are first sized up
# where they stand, and only what that leaves is buffered.
proc routed_slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set text [sta::redirect_string_end]
  set misses {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin]} {
      lappend misses $pin
    }
  }
  if {[llength $misses] != [regexp -all {\(VIOLATED\)} $text]} {
    error "slew report not read in full:\n$text"
  }
  return $misses
}

proc size_slew_drivers {rounds} {
  set ladders {
    BUF {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12f}
    INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
  }
  for {set round 1} {$round <= $rounds} {incr round} {
    set misses [routed_slew_misses]
    set sized [dict create]
    foreach pin $misses {
      set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
      if {[llength $driver] != 1} {
        continue
      }
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      if {[dict exists $sized $name] ||
          ![regexp {^(BUF|INV)(x[0-9]+f?)(_ASAP7_75t_[RL])$} [get_property $inst ref_name] -> kind size vt]} {
        continue
      }
      set ladder [dict get $ladders $kind]
      set here [lsearch -exact $ladder $kind$size]
      set next [lindex $ladder [expr {min($here + 2, [llength $ladder] - 1)}]]
      if {$here < 0 || $next eq "$kind$size"} {
        continue
      }
      replace_cell $name $next$vt
      dict set sized $name 1
    }
    puts "slew, round $round: [llength $misses] pins over the margin, [dict size $sized] drivers sized up"
    if {[dict size $sized] == 0} {
      break
    }
  }
}

global_route -start_incremental
if {[info exists ::env(ROUTED_SLEW_MARGIN)]} {
  set_max_transition [expr {$::env(SLEW_LIMIT) * (100 - $::env(ROUTED_SLEW_MARGIN)) / 100.0}] [current_design]
  size_slew_drivers 3
  set_max_transition $::env(SLEW_LIMIT) [current_design]
  repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN)
}
# A level that names HOLD_CELLS lets this repair use them, and keeps its
# port buffers as they are, as its earlier repairs do.
set hold_cells [expr {[info exists ::env(HOLD_CELLS)] ? $::env(HOLD_CELLS) : ""}]
if {$hold_cells ne ""} {
  unset_dont_use [get_lib_cells $hold_cells]
  set_dont_touch [get_cells -quiet port_buffer_*]
}
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) {*}$hold_repair_options
if {$hold_cells ne ""} {
  unset_dont_touch [get_cells -quiet port_buffer_*]
  set_dont_use $dont_use
}
detailed_placement
check_placement

# Wires to redo
# Every net on a new, moved or resized cell loses its wires, so the router
# draws it again to the pins where they now are.
set redone [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $redone [$net getName]]} {
      continue
    }
    dict set redone [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
puts "[dict size $redone] nets routed again"
global_route -end_incremental

detailed_route -output_drc $reports/5_3_hold_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

write_db $results/5_3_hold.odb
write_def $results/5_3_hold.def

# Violations left
set report [open $reports/5_3_hold_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "router violations: $violations"
if {$violations > 0} {
  error "$violations router violations left, see $reports/5_3_hold_drc.rpt"
}
