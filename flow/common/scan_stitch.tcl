# Scan chains stitched by location

source $::env(FLOW_DIR)/common/open.tcl

set core_chains $::env(SCAN_CORE_CHAINS)
set core_clock $::env(SCAN_CORE_CLOCK)
set ring_clock $::env(SCAN_RING_CLOCK)

# Clock root of a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set hop 0} {$hop < 64} {incr hop} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs [list]
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal]} {
        lappend inputs $candidate
      }
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops by clock
set flops [dict create]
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
# A flop whose D comes straight from a flop of the other clock, through
# nothing but buffers and inverters, is the first stage of a synchronizer. A
# chain must not end on it, or scan_out would carry the crossing to a port.
set crossing [dict create]
foreach inst [concat [dict get $flops $core_clock] [dict get $flops $ring_clock]] {
  set own [dict get $clock_of [$inst getName]]
  set net [[$inst findITerm D] getNet]
  for {set hop 0} {$hop < 16 && $net ne "NULL"} {incr hop} {
    set source ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set source [$candidate getInst]
      }
    }
    if {$source eq ""} {
      break
    }
    if {[dict exists $clock_of [$source getName]]} {
      if {[dict get $clock_of [$source getName]] ne $own} {
        dict set crossing [$inst getName] 1
      }
      break
    }
    set inputs [list]
    foreach input [$source getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
}
puts "[dict size $crossing] synchronizer first stages"

# Order within a slab
# Up the west half and down the east half, in bands of two rows that
# alternate in x, so that both ends of the chain sit near the south edge.
proc slab_order {insts} {
  set points [list]
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 1 $points]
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

# Chains
set chains [list]
set core_flops [lsort -integer -index 1 [lmap inst [dict get $flops $core_clock] {list $inst [lindex [$inst getLocation] 0]}]]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [slab_order [lmap item [lrange $core_flops $first $last] {lindex $item 0}]]
}
lappend chains [slab_order [dict get $flops $ring_clock]]

# Ports and nets
set lengths [list]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]

  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $crossing [[lindex $members $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain holds only crossing flops"
  }
  set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  lset chains $chain $members

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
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

  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
  }
  $scan_out connect $net
  lappend lengths [llength $members]
}

# Dead ties
# The RTL drove scan_out low through tie cells and buffers, which now drive
# nothing.
set removed 1
set dead 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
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

# Scan pins
# Each chain's pins move to the south edge below its two ends.
source $::env(FLOW_DIR)/common/south_track.tcl
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] inst [list [lindex $members 0] [lindex $members end]] {
    set x [south_track $block [expr {double([lindex [$inst getLocation] 0]) / $dbu}] $port]
    place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
  }
}

puts "chains on $core_clock: [lrange $lengths 0 end-1], on $ring_clock: [lindex $lengths end], $dead tie cells and buffers removed"

write_db $::env(RESULTS_DIR)/3_2_scan_stitch.odb
write_def $::env(RESULTS_DIR)/3_2_scan_stitch.def
