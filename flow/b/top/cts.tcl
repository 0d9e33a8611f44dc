# tok_array_b clock trees on a trunk of our own, then setup and hold repair on them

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

# Clock port and lanes
set trunk_clock [get_clocks $::env(CLOCK_TRUNK_CLOCK)]
set clock_name [get_name $trunk_clock]
set clock_port [$block findBTerm [get_full_name [get_property $trunk_clock sources]]]
set port_net [$clock_port getNet]
set port_x [[$clock_port getBBox] xCenter]
set port_y [[$clock_port getBBox] yCenter]

set lane_pins {}
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $::env(LANE_CELL)} {
    lappend lane_pins $iterm
  } elseif {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

# Band and columns
# Every lane's clock pin lies on the band's edge, row 0's below the die's
# middle and row 1's above it.
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set band_south [$die yMin]
set band_north [$die yMax]
set column_x {}
foreach iterm $lane_pins {
  lassign [$iterm getAvgXY] found x y
  if {$y < $middle} {
    set band_south [expr {max($band_south, $y)}]
  } else {
    set band_north [expr {min($band_north, $y)}]
  }
  if {$x ni $column_x} {
    lappend column_x $x
  }
}
set column_x [lsort -integer $column_x]
set band_y [expr {($band_south + $band_north) / 2}]

# Registers below a clock net, through buffers, inverters and gates
proc register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      lappend pins $iterm
    } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[register_pins [$output getNet]]
        }
      }
    }
  }
  return $pins
}

proc sink_registers {iterm} {
  set inst [$iterm getInst]
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    return [list $iterm]
  }
  set pins {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend pins {*}[register_pins [$output getNet]]
    }
  }
  return $pins
}

# Port registers of the stream inputs
# The input budgets count from the mean clock arrival, and their hold
# budget is 0, so a port register clocked at the mean misses hold by the
# 5% derate on the latency that it does not share with the reference
# register, about 55 ps at FF. We clock these registers ahead of the mean
# instead, within sign-off's window for port registers. A gate whose
# registers mostly take a stream input gets a tap of its own, which is led
# ahead of the others once the trees stand.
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

set weight [dict create]
set port_gates {}
set registers 0
set led_registers 0
foreach iterm $sinks {
  set pins [sink_registers $iterm]
  dict set weight $iterm [llength $pins]
  incr registers [llength $pins]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set fed 0
    foreach pin $pins {
      incr fed [dict exists $port_fed [[$pin getInst] getName]]
    }
    if {2 * $fed > [llength $pins]} {
      lappend port_gates $iterm
      incr led_registers [llength $pins]
    }
  }
}
puts [format "port registers: %d of %d, %d behind %d gates" [dict size $port_fed] $registers \
  $led_registers [llength $port_gates]]

# Trunk nodes
# A node stands in the band over each lane column, the middle one at the
# port's x, with repeaters between nodes more than CLOCK_TRUNK_SPAN apart.
proc arm_nodes {from targets spacing} {
  set nodes {}
  foreach target $targets {
    set steps [expr {int(ceil(abs($target - $from) / double($spacing)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      lappend nodes [expr {round($from + ($target - $from) * double($step) / $steps)}]
    }
    set from $target
  }
  return $nodes
}

proc nearest {x candidates} {
  set best ""
  foreach candidate $candidates {
    if {$best eq "" || abs($candidate - $x) < abs($best - $x)} {
      set best $candidate
    }
  }
  return $best
}

set trunk_x $port_x
set trunk_column [nearest $trunk_x $column_x]
set west_targets {}
set east_targets {}
foreach x $column_x {
  if {$x < $trunk_column} {
    set west_targets [linsert $west_targets 0 $x]
  } elseif {$x > $trunk_column} {
    lappend east_targets $x
  }
}

# Trunk buffers
# A node that would land on a placement blockage moves beside it.
proc clear_x {x y} {
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      if {$x - [$box xMin] < [$box xMax] - $x} {
        return [expr {[$box xMin] - 2 * $::dbu}]
      }
      return [expr {[$box xMax] + 2 * $::dbu}]
    }
  }
  return $x
}

proc place_clock_buffer {master name x y input} {
  set x [clear_x $x $y]
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $net
}

# The rise goes straight up from the port over the middle lane of row 0, where
# no cell can stand, to the band. There one buffer drives each arm and one the
# middle node's loads, so that no buffer carries both arms' wire. An arm's
# last node has no buffer of its own: its loads hang on the arm's end, one
# buffer's delay earlier.
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set rise_bottom [expr {$port_y + [$trunk_master getHeight]}]
set rise_net [place_clock_buffer $trunk_master clock_trunk_root $port_x $rise_bottom $port_net]
set node_nets [dict create $trunk_x [place_clock_buffer $trunk_master clock_trunk_middle $trunk_x $band_y $rise_net]]
set band_nets [dict values $node_nets]
foreach side {west east} {
  set targets [set ${side}_targets]
  if {![llength $targets]} {
    continue
  }
  set net [place_clock_buffer $trunk_master clock_trunk_$side $trunk_x $band_y $rise_net]
  lappend band_nets $net
  set arm [arm_nodes $trunk_x $targets [expr {$::env(CLOCK_TRUNK_SPAN) * $dbu}]]
  foreach x [lrange $arm 0 end-1] {
    set net [place_clock_buffer $trunk_master clock_trunk_${side}_[llength $band_nets] $x $band_y $net]
    if {$x in $targets} {
      dict set node_nets $x $net
    }
    lappend band_nets $net
  }
  dict set node_nets [lindex $arm end] $net
}

keep_net_layers $::env(CLOCK_TRUNK_RISE_LAYER) [get_nets [$rise_net getName]]
keep_net_layers $::env(CLOCK_TRUNK_BAND_LAYERS) [get_nets [lmap net $band_nets {$net getName}]]
create_ndr -name clock_trunk -spacing *$::env(CLOCK_TRUNK_WIRE_SPACING)
foreach net [concat [list $rise_net] $band_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Taps
# Each node gets a register tap for the sinks nearest to it. Each port gate
# gets a tap of its own on the rise, at whichever end lies nearer to the
# gate's registers, to be padded to its lead once the trees stand. The port
# taps are small buffers, because a dozen large inputs slowed the rise by
# 20 ps.
set nodes [lsort -integer [dict keys $node_nets]]
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]
set tap_nets [dict create]
foreach iterm $sinks {
  if {$iterm ni $port_gates} {
    lassign [$iterm getAvgXY] found x y
    set node [nearest $x $nodes]
    if {![dict exists $tap_nets $node]} {
      dict set tap_nets $node [place_clock_buffer $tap_master clock_tap_[dict size $tap_nets] $node $band_y \
        [dict get $node_nets $node]]
    }
    $iterm disconnect
    $iterm connect [dict get $tap_nets $node]
  }
}
set small_master [[ord::get_db] findMaster $::env(CLOCK_SMALL_TAP_BUFFER)]
set port_taps {}
foreach iterm $port_gates {
  set x 0.0
  set y 0.0
  set pins [sink_registers $iterm]
  foreach pin $pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set x [expr {$x + double($pin_x) / [llength $pins]}]
    set y [expr {$y + double($pin_y) / [llength $pins]}]
  }
  set tap_y [expr {abs($y - $rise_bottom) < abs($y - $band_y) ? $rise_bottom : $band_y}]
  set net [place_clock_buffer $small_master clock_port_tap_[llength $port_taps] $trunk_x $tap_y $rise_net]
  $iterm disconnect
  $iterm connect $net
  lappend port_taps $net
}

# A lane's clock pin loads 7 fF, which on the end of an arm slowed every load
# there by 60 ps, so each lane pin gets a small buffer of its own beside it.
set lane_buffers {}
foreach iterm $lane_pins {
  lassign [$iterm getAvgXY] found x y
  set y [expr {$y < $middle ? $y + [$small_master getHeight] : $y - [$small_master getHeight]}]
  set net [place_clock_buffer $small_master clock_lane_tap_[llength $lane_buffers] $x $y \
    [dict get $node_nets [nearest $x $nodes]]]
  $iterm disconnect
  $iterm connect $net
  lappend lane_buffers $net
}
detailed_placement

# Trees
# The builder builds the listed nets only, and does not balance a gated net
# against the net above it in the same run. The gated nets are therefore
# built first, and the taps in a second run that counts the gated trees
# standing below them.
proc gated_nets {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(ICG|BUF|INV)} [[$inst getMaster] getName] -> kind]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          if {$kind eq "ICG"} {
            lappend found [$output getNet]
          }
          lappend found {*}[gated_nets [$output getNet]]
        }
      }
    }
  }
  return $found
}

set roots [concat [dict values $tap_nets] $port_taps]
foreach clock [all_clocks] {
  if {[get_name $clock] ne $clock_name} {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [$bterm getNet] ni $roots} {
        lappend roots [$bterm getNet]
      }
    }
  }
}
set gated {}
foreach net $roots {
  lappend gated {*}[gated_nets $net]
}
puts "[llength $gated] gated nets, then [llength $roots] roots"
set tree_options [list -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -max_skew $::env(CTS_MAX_SKEW)]
if {[llength $gated]} {
  clock_tree_synthesis {*}$tree_options -clk_nets [lmap net $gated {$net getName}]
}
clock_tree_synthesis {*}$tree_options -clk_nets [lmap net $roots {$net getName}]

# A port tap's branch runs from the rise to a gate that may stand 200 um
# away in a full channel, and the gate's own tree may span a lane. Global
# routing took such nets round on the lower layers and made them up to 150 ps
# slower, so every net of the branch but those at the registers keeps to the
# trunk's band layers.
set branch_nets {}
set frontier $port_taps
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    set inner 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set inner 1
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    if {$inner} {
      lappend branch_nets [$net getName]
    }
  }
  set frontier $next
}
keep_net_layers $::env(CLOCK_TRUNK_BAND_LAYERS) [get_nets $branch_nets]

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

read_tree_constraints
estimate_parasitics -placement

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_arrival {iterm {scene ss}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins [pin_name $iterm]]]
  if {[regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach iterm $pins {
    set sum [expr {$sum + [clock_arrival $iterm]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# The register of a group clocked nearest the group's mean
proc typical_pin {pins mean} {
  set best ""
  foreach iterm $pins {
    set gap [expr {abs([clock_arrival $iterm] - $mean)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $iterm
      set best_gap $gap
    }
  }
  return $best
}

proc location_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Pads
# Buffers go in front of a clock pin, one at a time, until a probe pin behind
# it is clocked no more than half a buffer's delay before its aim. The probe
# is a lane pin or a group's typical register: a buffer's input reads a pad's
# delay wrongly, because the pad also sharpens the slew that the buffer sees.
proc pad_clock_pin {iterm probe shift name} {
  set aim [expr {[clock_arrival $probe] + $shift}]
  set location [location_of $iterm]
  set pads 0
  set step 20.0
  for {set count 0} {$count < $::env(CLOCK_PAD_LIMIT)} {incr count} {
    set before [clock_arrival $probe]
    if {$aim - $before < $step / 2} {
      break
    }
    insert_buffer -buffer_cell $::env(CLOCK_PAD_BUFFER) -load_pins [get_pins [pin_name $iterm]] \
      -location $location -buffer_name $name -net_name $name
    set step [expr {[clock_arrival $probe] - $before}]
    incr pads
  }
  return $pads
}

# Taps balanced
# Each tap's tree comes out with its own latency, so the other register
# taps are padded to the latest one's mean arrival.
proc tap_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
}

set tap_pins [dict create]
set tap_means [dict create]
dict for {tap net} $tap_nets {
  dict set tap_pins $tap [register_pins $net]
  dict set tap_means $tap [mean_arrival [dict get $tap_pins $tap]]
}
set latest [tcl::mathfunc::max {*}[dict values $tap_means]]
set pads 0
dict for {tap net} $tap_nets {
  set input [tap_input $net]
  set mean [dict get $tap_means $tap]
  set probe [typical_pin [dict get $tap_pins $tap] $mean]
  set count [pad_clock_pin $input $probe [expr {$latest - $mean}] clock_tap_pad]
  incr pads $count
  puts [format "%s: mean %.1f ps at ss, %d pads" [[$input getInst] getName] $mean $count]
}
estimate_parasitics -placement
puts [format "%d pads even the register taps to %.1f ps; mean now %.1f ps at ss" $pads $latest \
  [mean_clock_arrival $clock_name ss]]

# Port taps led
# The port registers aim PORT_CLOCK_LEAD ahead of the mean that they make
# with the other registers as the taps now clock them. A port tap whose gate
# has too deep a tree below it for that takes the larger tap cell and stays
# unpadded. It moves the mean, so the aim is found in a few rounds over the
# port taps' own arrivals.
set port_pins [lmap net $port_taps {register_pins $net}]
set port_means {}
foreach net $port_taps pins $port_pins {
  set mean [mean_arrival $pins]
  if {$mean > $latest - $::env(PORT_CLOCK_LEAD)} {
    [[tap_input $net] getInst] swapMaster $tap_master
    set mean [mean_arrival $pins]
  }
  lappend port_means $mean
}
set others [concat {*}[dict values $tap_pins]]
set others_mean [mean_arrival $others]
set aim [expr {$others_mean - $::env(PORT_CLOCK_LEAD)}]
for {set round 0} {$round < 10} {incr round} {
  set sum [expr {[llength $others] * $others_mean}]
  foreach pins $port_pins mean $port_means {
    set sum [expr {$sum + [llength $pins] * max($aim, $mean)}]
  }
  set aim [expr {$sum / ([llength $others] + $led_registers) - $::env(PORT_CLOCK_LEAD)}]
}
set pads 0
foreach net $port_taps pins $port_pins mean $port_means {
  set input [tap_input $net]
  set count [pad_clock_pin $input [typical_pin $pins $mean] [expr {$aim - $mean}] port_clock_pad]
  incr pads $count
  puts [format "%s: %d registers at %.1f ps at ss, %d pads to %.1f" [[$input getInst] getName] \
    [llength $pins] $mean $count [mean_arrival $pins]]
}
estimate_parasitics -placement
puts [format "%d pads lead the port taps to %.1f ps; mean now %.1f ps at ss" $pads $aim \
  [mean_clock_arrival $clock_name ss]]

# Lane pins
# The builder would balance a lane's pin against the middle of the lane's
# shortest and longest clock paths in its Liberty view, read at the pin's
# slew. The trunk reaches the pins earlier than that, and pads in front of
# each pin's buffer take up the rest.
proc liberty_table {text start arc} {
  set at [string first "timing_type : $arc;" $text $start]
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values
  set at [string first "lu_table_template($template)" $text]
  regexp -start $at {index_1\("([^"]*)"\)} $text -> index
  return [list [split $index ,] [split $values ,]]
}

proc table_value {table slew} {
  lassign $table index values
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set liberty [open [lindex $::env(BLOCK_LIBS_SS) 0]]
set lane_view [read $liberty]
close $liberty
set clock_group [string first "pin(\"[[[lindex $lane_pins 0] getMTerm] getName]\")" $lane_view]
set shortest [liberty_table $lane_view $clock_group min_clock_tree_path]
set longest [liberty_table $lane_view $clock_group max_clock_tree_path]

proc lane_aim {iterm mean} {
  set slew [get_property [get_pins [pin_name $iterm]] slew_max_rise]
  return [expr {$mean - ([table_value $::shortest $slew] + [table_value $::longest $slew]) / 2}]
}

set mean [mean_clock_arrival $clock_name ss]
set pads 0
foreach iterm $lane_pins net $lane_buffers {
  set input [tap_input $net]
  set shift [expr {[lane_aim $iterm $mean] - [clock_arrival $iterm]}]
  incr pads [pad_clock_pin $input $iterm $shift lane_clock_pad]
}
puts "$pads buffers pad the lanes' clock pins"

# scan_en tree
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [llength [$scan_enable getITerms]]
puts "scan_en port drives $port_loads pins"
if {$port_loads > $::env(SCAN_EN_MAX_FANOUT)} {
  error "scan_en drives $port_loads pins straight from its port"
}

# Constraints of the built trees
detailed_placement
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

# Trunk figures
set trunk_lines {}
set all_registers [register_pins $port_net]
foreach scene $corners {
  set mean [mean_clock_arrival $clock_name $scene]
  set arrivals [lmap iterm $all_registers {clock_arrival $iterm $scene}]
  set port_offsets {}
  foreach iterm $all_registers arrival $arrivals {
    if {[dict exists $port_fed [[$iterm getInst] getName]]} {
      lappend port_offsets [expr {$arrival - $mean}]
    }
  }
  lappend trunk_lines [format "%s: mean arrival %.1f ps, registers %.1f to %.1f, stream port registers %+.1f to %+.1f from the mean" \
    $scene $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [tcl::mathfunc::min {*}$port_offsets] [tcl::mathfunc::max {*}$port_offsets]]
}
set mean [mean_clock_arrival $clock_name ss]
foreach iterm $lane_pins {
  lappend trunk_lines [format "%s: %.1f ps at ss, aim %.1f" [pin_name $iterm] [clock_arrival $iterm] \
    [lane_aim $iterm $mean]]
}
set trunk_report [open $reports/4_cts_trunk.rpt w]
puts $trunk_report [join $trunk_lines "\n"]
close $trunk_report
puts [join $trunk_lines "\n"]

# Paths into and out of a lane show its pin's clock, with the lane's own
# insertion delay, beside the top register's.
set lane_paths $reports/4_cts_lanes.rpt
set lane [[lindex $lane_pins 0] getInst]
report_clock_latency -include_internal_latency -digits 1 > $lane_paths
report_checks -from [get_pins [$lane getName]/val_tvalid] -path_delay max -scenes ss \
  -format full_clock_expanded -digits 1 >> $lane_paths
report_checks -to [get_pins [$lane getName]/in_tvalid] -path_delay min -scenes ff \
  -format full_clock_expanded -digits 1 >> $lane_paths
report_clock_skew -digits 1 >> $reports/4_cts_skew.rpt
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/4_cts_hold.rpt
