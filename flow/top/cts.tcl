# tok_array clock trees, then setup and hold repair on them

source $::env(FLOW_DIR)/common/open_corners.tcl

read_modes
source $SETRC_TCL
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set dont_use [lmap cell $DONT_USE_CELLS {expr {$cell eq "SDF*" ? "SDFL*" : $cell}}]
set_dont_use $dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set reports $::env(REPORTS_DIR)
file mkdir $reports

# Port buffers, ahead of the trees so that the repairs see them
source $::env(FLOW_DIR)/common/port_buffers.tcl
puts "[buffer_logic_ports $block $::env(PORT_BUFFER)] ports got a buffer"
detailed_placement

# Trees
# The lanes are sinks of the clk and ring_clk trees like any register. The
# tree builder takes each lane's insertion delay from its Liberty view and
# balances the lane's pin that much earlier than the top's registers.
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW)

# Gated branches
# The tree builder may leave a small gated clock without a buffer, and
# sign-off wants a tree under every register, so such a gate gets one.
set leaf_buffer [lindex $::env(CTS_BUFFERS) 0]
set mended 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  if {$direct > 0} {
    insert_buffer -net [$net getName] -buffer_cell $leaf_buffer \
      -buffer_name gclk_buffer_$mended -net_name gclk_net_$mended
    incr mended
  }
}
puts "$mended gated clocks without a tree got a buffer"

# Port registers of the stream inputs
# The input budgets count from the mean clock arrival, and their hold
# budget is 0, so a port register clocked at the mean misses hold by the
# 5% derate on the latency that it does not share with the reference
# register, about 55 ps at FF. We clock these registers ahead of the mean
# instead, within sign-off's window for port registers, by moving the clock
# pin of each gate whose registers mostly take a stream input up the tree.
read_tree_constraints
estimate_parasitics -placement

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_arrival {iterm} {
  with_output_to_variable text [list report_arrival -scene ss -digits 3 [get_pins [pin_name $iterm]]]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set port_fed [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
  if {[regexp {^in\d+_t(data|user|last|valid)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend frontier [$bterm getNet]
  }
}
set seen [dict create]
for {set level 0} {$level < 8 && [llength $frontier] > 0} {incr level} {
  set next {}
  foreach net $frontier {
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set port_fed [$inst getName] 1
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && ![[$out getNet] isSpecial]} {
          lappend next [$out getNet]
        }
      }
    }
  }
  set frontier $next
}

# Gates of the port registers
set gates [dict create]
set moved_pins [dict create]
set registers 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  incr registers
  set iterm $clock_pin
  while {1} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set iterm [[$driver getInst] findITerm A]
  }
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    set gate [[$driver getInst] getName]
    dict lappend gates $gate [dict exists $port_fed [$inst getName]]
  }
}
set moved_registers 0
dict for {gate flags} $gates {
  if {2 * [tcl::mathop::+ {*}$flags] > [llength $flags]} {
    set clock_pin [[$block findInst $gate] findITerm CLK]
    dict set moved_pins [pin_name $clock_pin] $clock_pin
    incr moved_registers [llength $flags]
  }
}

# The aim
# Moving a third of the registers earlier also moves the mean, so each gate
# goes earlier by the lead divided by the share of registers that stay.
set mean [mean_clock_arrival clk ss]
set share [expr {1.0 - double($moved_registers) / $registers}]
set advance [expr {$::env(PORT_CLOCK_LEAD) / $share}]
puts [format "port registers: %d of %d, %d behind %d gates, mean %.1f ps at ss, each gate %.1f ps earlier" \
  [dict size $port_fed] $registers $moved_registers [dict size $moved_pins] $mean $advance]

# Each gate goes to the first net up the tree that is clocked no later than
# the aim, and buffers in front of it then take up what that net is early,
# so that all port registers move by about the same time. The few port
# registers without a gate stay where the tree put them: moved alone onto a
# trunk net, their wires come out shorter once routed, and such a register
# ended 57 ps ahead of the mean, at the edge of sign-off's window.
set pad_cell [lindex $::env(CTS_BUFFERS) 0]
set pads 0
set earlier {}
dict for {name iterm} $moved_pins {
  set now [clock_arrival $iterm]
  set aim [expr {$now - $advance}]
  set net [$iterm getNet]
  set target ""
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {[clock_arrival $input] <= $aim + $::env(PORT_CLOCK_TOLERANCE)} {
      set target $net
      break
    }
  }
  if {$target eq ""} {
    continue
  }
  $iterm disconnect
  $iterm connect $target
  lassign [$iterm getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set step 20.0
  for {set count 0} {$count < 8} {incr count} {
    set before [clock_arrival $iterm]
    if {$aim - $before < $step / 2} {
      break
    }
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins $name] -location $location \
      -buffer_name port_clock_pad -net_name port_clock_pad
    set step [expr {[clock_arrival $iterm] - $before}]
    incr pads
  }
  lappend earlier [expr {$now - [clock_arrival $iterm]}]
}
puts "$pads buffers pad the moved clock pins"
estimate_parasitics -placement
if {[llength $earlier]} {
  puts [format "%d clock pins moved, %.1f to %.1f ps earlier; mean now %.1f ps at ss" [llength $earlier] \
    [tcl::mathfunc::min {*}$earlier] [tcl::mathfunc::max {*}$earlier] [mean_clock_arrival clk ss]]
}

# scan_en tree
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [llength [$scan_enable getITerms]]
puts "scan_en port drives $port_loads pins"
if {$port_loads > $::env(SCAN_EN_MAX_FANOUT)} {
  error "scan_en drives $port_loads pins straight from its port"
}

# Constraints of the built trees
read_tree_constraints
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_cts -out_file $reports/4_cts_tree.rpt
puts "before repair:"
report_corner_slacks

# One stream input's hold path before repair. Its budget counts from a
# register near the mean arrival, and the timer gives no credit for the
# trunk that this register shares with the input stage.
report_checks -from [get_ports {in0_tdata[0]}] -path_delay min -scenes ff \
  -format full_clock_expanded -digits 1 > $reports/4_cts_input_hold.rpt

# Repair
repair_design
repair_timing -setup

# Hold delay cells
# A stream input's hold budget is 0, and most of them have setup to spare, so
# its port buffer becomes the smallest delay cell that meets hold there, or
# the largest that leaves PORT_HOLD_SETUP of setup slack. That covers much of
# the hold that the port register lacks without another cell. Hold repair
# then uses the delay cells too, but it may not resize a port buffer:
# val_tready's also reaches the output slices' clock gates on a tight path.
set delay_masters [lmap cell $::env(HOLD_CELLS) {[ord::get_db] findMaster $cell}]
set delayed [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^in\d+_t(data|user|last|valid)} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match port_buffer_* [$inst getName]]} {
      continue
    }
    set output [get_pins [$inst getName]/Y]
    set original [$inst getMaster]
    set chosen $original
    foreach master $delay_masters {
      $inst swapMaster $master
      if {[get_property $output slack_max] < $::env(PORT_HOLD_SETUP)} {
        break
      }
      set chosen $master
      if {[get_property $output slack_min] >= $::env(HOLD_MARGIN)} {
        break
      }
    }
    $inst swapMaster $chosen
    if {$chosen ne $original} {
      dict incr delayed [$chosen getName]
    }
  }
}
puts "stream input port buffers made delay cells: $delayed"
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
set_dont_touch [get_cells port_buffer_*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_repair_options
unset_dont_touch [get_cells port_buffer_*]
set_dont_use $dont_use

detailed_placement
check_placement

write_db $::env(RESULTS_DIR)/4_1_cts.odb
write_def $::env(RESULTS_DIR)/4_1_cts.def

# Reports
estimate_parasitics -placement
report_design_area
puts "after repair:"
report_corner_slacks
report_tns -max -digits 1
report_tns -min -digits 1

# Paths into and out of a lane show its pin's clock, with the lane's own
# insertion delay, beside the top register's.
set lane_paths $reports/4_cts_lanes.rpt
report_clock_latency -include_internal_latency -digits 1 > $lane_paths
report_checks -from [get_pins {g_lane[0].u_lane/val_tvalid}] -path_delay max -scenes ss \
  -format full_clock_expanded -digits 1 >> $lane_paths
report_checks -to [get_pins {g_lane[0].u_lane/in_tvalid}] -path_delay min -scenes ff \
  -format full_clock_expanded -digits 1 >> $lane_paths
report_clock_skew -digits 1 >> $reports/4_cts_skew.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/4_cts_hold.rpt
