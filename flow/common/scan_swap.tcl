# Scan flop swap, DFFHQN to SDFH of the same drive

source $::env(FLOW_DIR)/common/open.tcl

set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "the design has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

set flops [list]
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> drive vt]} {
    lappend flops [list $inst $drive $vt]
  }
}

# Swap
# SDFH has the D, CLK and QN of DFFHQN plus SE and SI, so each flop is made
# anew under its own name. SI stays open until the chains are stitched.
set swapped 0
foreach flop $flops {
  lassign $flop inst drive vt
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "[$inst getName]: no SDFHx${drive}_ASAP7_75t_$vt"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}

# Leftovers
# Any other flip-flop or latch would stay out of the chains, so it stops
# the run here.
set others [list]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDF|ASYNC)} $master] && ![string match SDFH* $master]} {
    lappend others "[$inst getName] ($master)"
  }
}
if {[llength $others] > 0} {
  error "flops that have no scan twin:\n  [join $others "\n  "]"
}
puts "swapped $swapped flops to SDFH, scan_en drives [llength [$scan_enable_net getITerms]] pins"

write_db $::env(RESULTS_DIR)/2_2_scan_swap.odb
write_def $::env(RESULTS_DIR)/2_2_scan_swap.def
