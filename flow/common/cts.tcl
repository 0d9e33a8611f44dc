# Clock tree, then setup and hold repair on it

source $::env(FLOW_DIR)/common/open_corners.tcl

read_modes
source $SETRC_TCL
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set dont_use [lmap cell $DONT_USE_CELLS {expr {$cell eq "SDF*" ? "SDFL*" : $cell}}]
set_dont_use $dont_use
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Port buffers
source $::env(FLOW_DIR)/common/port_buffers.tcl
puts "[buffer_logic_ports $block $::env(PORT_BUFFER)] ports got a buffer"
detailed_placement

# Clock port nets
set clock_nets [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      dict set clock_nets [[$bterm getNet] getName] [get_name $clock]
    }
  }
}

# RAM clock pins
# Left on the clock net, the RAMs would get a macro tree of their own and be
# clocked well ahead of the registers around them. They come off the net now
# and join the register tree once it is built.
set ram_pins [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $clock_nets [$net getName]]} {
      lappend ram_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "[llength $ram_pins] RAM clock pins taken off the clock nets"

# Tree
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW)

# Leaf nets of the ungated trees
# A leaf is a net that drives register clock pins and leads back to a clock
# port through buffers and an even number of inverters, never through a gate.
proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [$master getName]]}]
}

proc tree_leaves {net} {
  set leaves [list]
  set frontier [list [list $net 0]]
  while {[llength $frontier] > 0} {
    set next [list]
    foreach item $frontier {
      lassign $item net inverted
      set feeds_registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[$iterm getInst] getMaster]
        if {[is_register_clock $iterm]} {
          set feeds_registers 1
        } elseif {[regexp {^(BUF|INV)} [$master getName] -> kind]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [list [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
            }
          }
        }
      }
      if {$feeds_registers && !$inverted} {
        lappend leaves $net
      }
    }
    set frontier $next
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return ""
}

set leaves_of [dict create]
foreach {net_name clock} $clock_nets {
  dict set leaves_of $net_name [tree_leaves [$block findNet $net_name]]
  puts "$clock: [llength [dict get $leaves_of $net_name]] leaf nets"
}

# RAMs onto the register tree
# A RAM clock pin loads 25 fF, too much to share a leaf with registers, so
# each RAM gets a leaf buffer of its own beside its clock pins. It hangs on
# the same net as the nearest register leaf, so the RAM is clocked with the
# registers that sit in its pin channel.
set ram_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) end]]
set ram_leaves [dict create]
foreach item $ram_pins {
  lassign $item iterm net_name
  set ram [$iterm getInst]
  if {![dict exists $ram_leaves [$ram getName]]} {
    set pin_box [$iterm getBBox]
    set pin_x [$pin_box xMin]
    set pin_y [$pin_box yMin]
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves_of $net_name] {
      lassign [driver_location $leaf] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf of $net_name for [$ram getName]"
    }
    foreach driver [$best getITerms] {
      if {[$driver isOutputSignal]} {
        set leaf_buffer [$driver getInst]
      }
    }
    set parent ""
    foreach input [$leaf_buffer getITerms] {
      if {[$input isInputSignal]} {
        set parent [$input getNet]
      }
    }

    set index [dict size $ram_leaves]
    set buffer [odb::dbInst_create $block $ram_buffer clkbuf_ram_$index]
    set ram_net [odb::dbNet_create $block clknet_ram_$index]
    $ram_net setSigType CLOCK
    foreach pin [$buffer getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $parent
      } elseif {[$pin isOutputSignal]} {
        $pin connect $ram_net
      }
    }
    $buffer setLocation [expr {$pin_x - [[$buffer getMaster] getWidth]}] $pin_y
    $buffer setPlacementStatus PLACED
    dict set ram_leaves [$ram getName] $ram_net
    puts [format "  %s on %s, beside %s (%.1f um away)" [$ram getName] [$ram_net getName] \
      [$leaf_buffer getName] [expr {double($best_distance) / $dbu}]]
  }
  $iterm connect [dict get $ram_leaves [$ram getName]]
}

# Gated branches
# The tree builder may leave a small gated clock without a buffer, and sign-off
# wants a tree under every register. Such a gate gets one leaf buffer.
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
    if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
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

# scan_en tree
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [llength [$scan_enable getITerms]]
puts "scan_en port drives $port_loads pins"
if {$port_loads > $::env(SCAN_EN_MAX_FANOUT)} {
  error "scan_en drives $port_loads pins straight from its port"
}

# Constraints of the built tree
read_tree_constraints
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
file mkdir $reports

report_clock_skew -digits 1
report_clock_skew -digits 1 > $reports/4_cts_skew.rpt
report_cts -out_file $reports/4_cts_tree.rpt
puts "before repair:"
report_corner_slacks

# Repair
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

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
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/4_cts_hold.rpt
report_clock_skew -digits 1 >> $reports/4_cts_skew.rpt
