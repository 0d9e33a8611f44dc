# tok_array scan chains: the lanes' own chains, then a top segment each

source $::env(FLOW_DIR)/common/open.tcl

set core_chains $::env(SCAN_CORE_CHAINS)
set core_clock $::env(SCAN_CORE_CLOCK)
set ring_clock $::env(SCAN_RING_CLOCK)
set chain_count [expr {$core_chains + 1}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock root of a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set hop 0} {$hop < 64 && $net ne "NULL"} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs [lmap candidate [$inst getITerms] {
      expr {[$candidate isInputSignal] ? $candidate : [continue]}
    }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Lane chains
# In the netlist scan_in[j] enters the first lane, each lane's scan_out[j]
# feeds the next one's scan_in[j], and the last lane drives scan_out[j].
# Placement may have buffered those nets, so the walk passes buffers and
# inverters. It finds each chain's first lane pin and proves that every lane
# sits on the chain exactly once.
# Repeaters are the cells with one input and one output, buffers and
# inverters of any family (repair also uses the clock inverters).
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}]
}

proc next_on_chain {net chain} {
  set frontier [list $net]
  for {set hop 0} {$hop < 256 && [llength $frontier] > 0} {incr hop} {
    set next [list]
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "scan_out\[$chain\]"} {
          return port
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::env(LANE_CELL) && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
          return $iterm
        }
        if {[is_repeater $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return ""
}

set lane_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LANE_CELL)} {
    incr lane_count
  }
}
set lane_entry [dict create]
set lane_visits [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    error "no connected scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set net [$scan_in getNet]
  set visited [list]
  while {1} {
    set next [next_on_chain $net $chain]
    if {$next eq "port"} {
      break
    }
    if {$next eq "" || [llength $visited] > $lane_count} {
      error "chain $chain: no lane pin after net [$net getName] and [llength $visited] lanes"
    }
    if {[llength $visited] == 0} {
      dict set lane_entry $chain $next
    }
    lappend visited [[$next getInst] getName]
    dict lappend lane_visits $chain [$next getInst]
    set net [[[$next getInst] findITerm "scan_out\[$chain\]"] getNet]
  }
  if {[llength [lsort -unique $visited]] != $lane_count || [llength $visited] != $lane_count} {
    error "chain $chain passes [llength $visited] lanes of $lane_count"
  }
}
puts "every chain passes $lane_count lanes"

# Top flops by clock
set flops [dict create $core_clock [list] $ring_clock [list]]
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root ni [list $core_clock $ring_clock]} {
    error "[$inst getName]: clocked from '$root', neither $core_clock nor $ring_clock"
  }
  dict lappend flops $root $inst
  dict set clock_of [$inst getName] $root
}

# Synchronizer first stages
# A flop whose D comes from a flop of the other clock through buffers and
# inverters alone must not end a segment, so that the crossing never feeds a
# scan path directly.
set crossing [dict create]
dict for {name root} $clock_of {
  set net [[[$block findInst $name] findITerm D] getNet]
  for {set hop 0} {$hop < 16 && $net ne "NULL"} {incr hop} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {[dict exists $clock_of [$source getName]]} {
      if {[dict get $clock_of [$source getName]] ne $root} {
        dict set crossing $name 1
      }
      break
    }
    set inputs [lmap candidate [$source getITerms] {
      expr {[$candidate isInputSignal] ? $candidate : [continue]}
    }]
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
}
puts "[dict size $crossing] synchronizer first stages among the top flops"

# Order within a slab
# Up the west half and down the east half, in bands of two rows that
# alternate in x, so that both ends sit near the south edge, where the
# segment's port is.
proc slab_order {insts} {
  set points [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[$inst getLocation]}]]
  set half [expr {[llength $points] / 2}]
  set order [list]
  foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] direction {up down} {
    set bands [dict create]
    foreach point $part {
      dict lappend bands [expr {[lindex $point 2] / 540}] $point
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set band [lsort -integer -index 1 [dict get $bands $key]]
      if {$flip} {
        set band [lreverse $band]
      }
      foreach point $band {
        lappend order [lindex $point 0]
      }
      set flip [expr {!$flip}]
    }
  }
  return $order
}

# Order by clock branch
# Two neighbours on a chain under different clock gates see the skew between
# the gates' branches, and every such shift path needs hold buffers. The
# flops of one clock net (a gate's output, or the root net) therefore follow
# each other, net by net in the order that the location order first meets
# them, and by location within a net.
proc branch_order {insts} {
  set members [dict create]
  foreach inst $insts {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [list]
  set done [dict create]
  foreach inst $insts {
    set branch [[[$inst findITerm CLK] getNet] getName]
    if {[dict exists $done $branch]} {
      continue
    }
    dict set done $branch 1
    lappend order {*}[dict get $members $branch]
  }
  return $order
}

# Segments
set segments [list]
set core_flops [lsort -integer -index 1 [lmap inst [dict get $flops $core_clock] {list $inst [lindex [$inst getLocation] 0]}]]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend segments [branch_order [slab_order [lmap item [lrange $core_flops $first $last] {lindex $item 0}]]]
}
lappend segments [branch_order [slab_order [dict get $flops $ring_clock]]]

# Stitch
# The last lane's scan_out[j] -> segment j -> scan_out[j]. The chain from
# scan_in[j] through the lanes stays as the netlist has it, so every lane pin
# keeps its netlist driver and only the scan_out ports are rewired.
set lengths [list]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $segments $chain]
  if {[llength $members] == 0} {
    lappend lengths 0
    continue
  }
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $crossing [[lindex $members $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "segment $chain holds only crossing flops"
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  lset segments $chain $members

  # The net from the last lane to the port, perhaps through buffers, keeps
  # its loads and gets the segment's last flop as its driver.
  set exit [[lindex [dict get $lane_visits $chain] end] findITerm "scan_out\[$chain\]"]
  set tail [$exit getNet]
  $exit disconnect
  set net [odb::dbNet_create $block "scan_top_head_$chain"]
  $exit connect $net
  foreach inst $members {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_QN"]
      $output connect $net
    }
  }
  foreach iterm [$tail getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach bterm [$tail getBTerms] {
    $bterm disconnect
    $bterm connect $net
  }
  odb::dbNet_destroy $tail
  lappend lengths [llength $members]
}

# Dead buffers
# A buffer that drives nothing after the rewiring goes.
set removed 1
set dead 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_repeater $inst]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      set removed 1
      incr dead
    }
  }
}
puts "$dead dead buffers removed"

# Scan ports
# scan_in[j] moves below the first lane's scan_in[j] pin, and scan_out[j]
# below the last flop of its segment (or the last lane's scan_out[j] pin).
source $::env(FLOW_DIR)/common/south_track.tcl
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set x [expr {double([[[dict get $lane_entry $chain] getBBox] xMin]) / $dbu}]
  set port "scan_in\[$chain\]"
  place_pin -pin_name $port -layer M5 -location [list [south_track $block $x $port] 0] -force_to_die_boundary

  set members [lindex $segments $chain]
  if {[llength $members] > 0} {
    set x [expr {double([lindex [[lindex $members end] getLocation] 0]) / $dbu}]
  } else {
    set x [expr {double([[[lindex [dict get $lane_visits $chain] end] findITerm "scan_out\[$chain\]"] getBBox] xMin]) / $dbu}]
  }
  set port "scan_out\[$chain\]"
  place_pin -pin_name $port -layer M5 -location [list [south_track $block $x $port] 0] -force_to_die_boundary
}

puts "top segments on $core_clock: [lrange $lengths 0 end-1], on $ring_clock: [lindex $lengths end]"

write_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
write_def $::env(RESULTS_DIR)/3_2_scan_stitch.def
