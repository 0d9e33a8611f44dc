# ECO 3 on the array with ECO 2: the value merge's ready follows the grant of the next cycle
#
# The patched merge makes the round-robin choice of the next cycle a cycle early, on the next state of its
# inputs, so a lane's ready stays high on a staged chunk exactly when the chunk leaves at the next edge.
# Only the next state of each lane's open_q changes. ECO 2 drew it as NAND (complete_d, sure_grant_n), and
# an OAI31 takes its place: NOT ((blocked terms) AND complete_d), where the lane's grant in the next cycle
# is blocked by
#   stall OR (OR over the other lanes j of staged_j AND first_ji)
#   first_ji  = lane j comes first in the next order: M_j OR NOT M_i for j < i, M_j AND NOT M_i for j > i,
#               M being the next state of after_last_q
#   staged_j  = take_j ? (reset released AND (second_j OR tend_j)) : complete_q_j
#   stall     = NOT advance_next = beat_valid_d AND skid_valid_d, skid_valid being the value slice's spare
#               entry, drawn as NOT val_tready AND the slice out of reset AND out_valid AND (skid_valid OR
#               beat_valid) AND (any complete_q OR NOT advance), the last being beat_valid's next state
# staged_j leaves out the grant of this cycle, which complete_d has: the lane granted now comes last in the
# next order, so it blocks no other lane either way, and each lane's own complete_d stays as ECO 2 drew it.
# M and beat_valid's next state are drawn again from the registers, since the merge's own next states come
# late behind the beat register's advance, whose buffer tree reaches every word register. Neither copy
# has the merge's reset, which clears complete_d and so opens every lane whatever the blocked term.
#   M_j = grant ? (the grant is below j) : after_last_q_j, a grant being advance AND any complete_q, and
#   the grant below j = any masked ? (a masked lane below j) : (a complete lane below j), masked_k being
#   complete_q_k AND after_last_q_k
# The late lane pins then stay five cells from open_q, a buffer among them, and val_tready three. ECO 2's
# gate, its sure-grant cones (busy, idle groups, advance) and its take_n gates, which a stronger gate
# replaces, are taken out. Equivalence with the patched netlist proves the rest.

set prefix eco3_
source $::env(FLOW_DIR)/eco/top/array_eco.tcl

# Flops, their next states and ECO 2's gates
set lanes [merge_lanes 6]
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach register {open_q complete_q after_last_q} {
    set flop($register,$lane) [cell_starting "u_val_merge.$register\[$lane\]"]
  }
  set complete_d($lane) [pin_net $flop(complete_q,$lane) D]
  set complete($lane) [true_net $flop(complete_q,$lane)]

  # complete_d = AO22 (take, stop_reset, take_n, the old next state)
  set complete_gate($lane) [driver_of $complete_d($lane)]
  if {![master_is $complete_gate($lane) AO22*]} {
    error "complete_q\[$lane\] is not driven by an AO22: [$complete_gate($lane) getName]"
  }
  foreach {name pin} {take A1 stop_reset A2 take_n B1} {
    set $name\($lane) [pin_net $complete_gate($lane) $pin]
  }
  set take_at($lane) [[driver_of $take_n($lane)] getLocation]

  # open_d = NAND2 (complete_d, sure_grant_n)
  set open_gate($lane) [driver_of [pin_net $flop(open_q,$lane) D]]
  if {![master_is $open_gate($lane) NAND2*]} {
    error "open_q\[$lane\] is not driven by a NAND2: [$open_gate($lane) getName]"
  }
  set open_at($lane) [$open_gate($lane) getLocation]
}
set beat_valid_flop [cell_starting u_val_merge.beat_valid]
set skid_valid_flop [cell_starting u_val_slice.skid_valid]
set out_valid_flop [cell_starting u_val_slice.out_valid]
set slice_reset_flop [cell_starting u_reset_stage.out_rst_q\[0\]]

# The port's ready behind its port and hold buffers, where the slice reads it
set ready [[$block findBTerm val_tready] getNet]
while 1 {
  set loads [list]
  foreach iterm [$ready getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || !([master_is [lindex $loads 0] BUF*] || [master_is [lindex $loads 0] HB*])} {
    break
  }
  set ready [pin_net [lindex $loads 0] Y]
}
puts "val_tready taken from [$ready getName]"

# The next order, from the registers
set or_masters {2 OR2x2_ASAP7_75t_R 3 OR3x1_ASAP7_75t_R 4 OR4x1_ASAP7_75t_R 5 OR5x1_ASAP7_75t_R}
set or_pins {A B C D E}
proc any_of {name nets} {
  if {[llength $nets] == 1} {
    return [lindex $nets 0]
  }
  set net [new_net $name]
  set connections [dict create Y $net]
  foreach member $nets pin [lrange $::or_pins 0 [expr {[llength $nets] - 1}]] {
    dict set connections $pin $member
  }
  new_cell [dict get $::or_masters [llength $nets]] $name $connections
  return $net
}

set masked_list [list]
set complete_list [list]
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {[catch {true_net $flop(after_last_q,$lane)} after_last($lane)]} {
    set after_last($lane) [new_net after_last_$lane]
    new_cell INVx1_ASAP7_75t_R after_last_$lane \
      [dict create A [pin_net $flop(after_last_q,$lane) QN] Y $after_last($lane)]
  }
  set masked($lane) [new_net masked_$lane]
  new_cell NOR2x1_ASAP7_75t_R masked_$lane \
    [dict create A [pin_net $flop(complete_q,$lane) QN] B [pin_net $flop(after_last_q,$lane) QN] Y $masked($lane)]
  lappend masked_list $masked($lane)
  lappend complete_list $complete($lane)
}
set any_masked [any_of any_masked [lrange $masked_list 0 4]]
if {$lanes > 5} {
  set any_masked [any_of any_masked_all [list $any_masked [lindex $masked_list 5]]]
}
set none_masked [new_net none_masked]
new_cell INVx1_ASAP7_75t_R none_masked [dict create A $any_masked Y $none_masked]
set any_complete [any_of any_complete [lrange $complete_list 0 4]]
if {$lanes > 5} {
  set any_complete [any_of any_complete_all [list $any_complete [lindex $complete_list 5]]]
}
set holding [new_net holding]
new_cell NOR2x2_ASAP7_75t_R holding \
  [dict create A [pin_net $beat_valid_flop QN] B [pin_net $skid_valid_flop QN] Y $holding]
set advance [new_net advance]
new_cell INVx2_ASAP7_75t_R advance [dict create A $holding Y $advance]
set granting [new_net granting]
new_cell AND2x2_ASAP7_75t_R granting [dict create A $advance B $any_complete Y $granting]
set not_granting [new_net not_granting]
new_cell NAND2x1_ASAP7_75t_R not_granting [dict create A $advance B $any_complete Y $not_granting]

# The beat register stalls in the next cycle, the port's ready last and beside its driver
lassign [$skid_valid_flop getLocation] x y
lassign [tree_copy [pin_net $slice_reset_flop QN] 0 $x $y] slice_in_reset -
set slice_live [new_net slice_live]
new_cell NOR2x2_ASAP7_75t_R slice_live \
  [dict create A $slice_in_reset B [pin_net $out_valid_flop QN] Y $slice_live]
set slice_busy [new_net slice_busy]
new_cell NAND2x2_ASAP7_75t_R slice_busy \
  [dict create A [pin_net $skid_valid_flop QN] B [pin_net $beat_valid_flop QN] Y $slice_busy]
set beat_next [new_net beat_next]
new_cell OR2x2_ASAP7_75t_R beat_next [dict create A $any_complete B $holding Y $beat_next]
set stall_n [new_net stall_n]
new_cell NAND3x2_ASAP7_75t_R stall_n [dict create A $beat_next B $slice_live C $slice_busy Y $stall_n]
set stall_ready [new_net stall_ready]
new_cell NOR2x1_ASAP7_75t_R stall_ready [dict create A $ready B $stall_n Y $stall_ready]
set stall [new_net stall]
new_cell BUFx6f_ASAP7_75t_R stall [dict create A $stall_ready Y $stall]

for {set lane 0} {$lane < $lanes} {incr lane} {
  set order($lane) [new_net order_$lane]
  if {$lane == 0} {
    new_cell AND2x2_ASAP7_75t_R order_0 [dict create A $not_granting B $after_last(0) Y $order(0)]
  } else {
    set below [new_net grant_below_$lane]
    new_cell AO22x1_ASAP7_75t_R grant_below_$lane \
      [dict create A1 $any_masked A2 [any_of masked_below_$lane [lrange $masked_list 0 [expr {$lane - 1}]]] \
         B1 $none_masked B2 [any_of complete_below_$lane [lrange $complete_list 0 [expr {$lane - 1}]]] Y $below]
    new_cell AO22x2_ASAP7_75t_R order_$lane \
      [dict create A1 $granting A2 $below B1 $not_granting B2 $after_last($lane) Y $order($lane)]
  }
  set order_n($lane) [new_net order_n_$lane]
  new_cell INVx1_ASAP7_75t_R order_n_$lane [dict create A $order($lane) Y $order_n($lane)]
}

# Per lane: a chunk staged in the next cycle, buffered to the other lanes. It loads ECO 2's take_n, a
# NAND2x1 with two loads already, so a NAND2x2 takes that gate's place.
set old_nets [list]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set old_take_n [driver_of $take_n($lane)]
  set strong_take_n [new_net take_n_$lane]
  new_cell NAND2x2_ASAP7_75t_R take_n_$lane \
    [dict create A [pin_net $old_take_n A] B [pin_net $old_take_n B] Y $strong_take_n]
  foreach iterm [$take_n($lane) getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $strong_take_n
    }
  }
  lappend old_nets $take_n($lane)
  set take_n($lane) $strong_take_n

  set staged_term [new_net staged_term_$lane]
  new_cell AO22x2_ASAP7_75t_R staged_term_$lane \
    [dict create A1 $take($lane) A2 $stop_reset($lane) B1 $take_n($lane) B2 $complete($lane) Y $staged_term]
  set staged($lane) [new_net staged_$lane]
  new_cell BUFx6f_ASAP7_75t_R staged_$lane [dict create A $staged_term Y $staged($lane)]
}

# Per lane: the other lanes that come first, up to three pairs in an AO222 and the rest in an AO22, and the
# ready's next state, an OAI31 of those, the stall and complete_d
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pairs [list]
  for {set other 0} {$other < $lanes} {incr other} {
    if {$other == $lane} {
      continue
    }
    set first [new_net first_${other}_$lane]
    new_cell [expr {$other < $lane ? "OR2x2_ASAP7_75t_R" : "AND2x2_ASAP7_75t_R"}] first_${other}_$lane \
      [dict create A $order($other) B $order_n($lane) Y $first]
    lappend pairs [list $staged($other) $first]
  }
  set terms [list $stall]
  foreach group [list [lrange $pairs 0 2] [lrange $pairs 3 end]] part {near far} {
    if {[llength $group] == 0} {
      continue
    }
    set net [new_net blocked_${part}_$lane]
    set connections [dict create Y $net]
    foreach pair $group pins {{A1 A2} {B1 B2} {C1 C2}} {
      if {$pair ne ""} {
        dict set connections [lindex $pins 0] [lindex $pair 0]
        dict set connections [lindex $pins 1] [lindex $pair 1]
      }
    }
    if {[llength $group] == 1} {
      set connections [dict create A [lindex $group 0 0] B [lindex $group 0 1] Y $net]
    }
    new_cell [dict get {1 AND2x2_ASAP7_75t_R 2 AO22x2_ASAP7_75t_R 3 AO222x2_ASAP7_75t_R} [llength $group]] \
      blocked_${part}_$lane $connections
    lappend terms $net
  }
  set open_d($lane) [new_net open_d_$lane]
  set connections [dict create Y $open_d($lane) B $complete_d($lane)]
  foreach term $terms pin {A1 A2 A3} {
    if {$term ne ""} {
      dict set connections $pin $term
    }
  }
  new_cell [dict get {2 OAI21x1_ASAP7_75t_R 3 OAI31xp67_ASAP7_75t_R} [llength $terms]] open_d_$lane $connections
}

# The ready flops take the new next state, and ECO 2's gate loses its load
set touched_ends [list]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set d [$flop(open_q,$lane) findITerm D]
  lappend old_nets [$d getNet]
  $d disconnect
  $d connect $open_d($lane)
  lappend touched_ends "[$flop(open_q,$lane) getName]/D"
}
puts "[llength $added] cells added to the netlist"

set removed_cells [remove_dead_cones $old_nets]
set rewired $lost_pin

# Clock leaves kept apart
# Array B's port registers past the 5% window share one leaf, whose load sets its arrival. That leaf takes
# the tree's rule of double spacing and keeps its wires, and the signal nets coupled to it in the start's
# parasitics are routed again, so that they keep that spacing from it.
proc coupled_nets {spef name} {
  set file [open $spef]
  set text [read $file]
  close $file
  set names [dict create]
  foreach {- index net} [regexp -all -inline -line {^(\*\d+) (\S+)$} $text] {
    dict set names $index $net
    if {$net eq $name} {
      set key $index
    }
  }
  if {![info exists key]} {
    error "$name is not in $spef"
  }
  set start [string first "*D_NET $key " $text]
  set block [string range $text $start [string first "*END" $text $start]]
  set coupled [dict create]
  foreach {- other} [regexp -all -inline -line {^\d+ \S+ (\*\d+):\S+ \S+$} $block] {
    dict set coupled [dict get $names $other] 1
  }
  return [dict keys $coupled]
}

if {[info exists ::env(ECO_SPACED_CLOCK_NETS)]} {
  set spacing [$block findNonDefaultRule CTS_NDR_0]
  if {$spacing eq "NULL"} {
    error "no rule CTS_NDR_0 for the spaced clock leaves"
  }
  foreach name $::env(ECO_SPACED_CLOCK_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      error "$name is not a clock net"
    }
    $net setNonDefaultRule $spacing
    foreach other [coupled_nets $::env(ECO_BASE_SPEF) $name] {
      set neighbour [$block findNet [string map {\\. .} $other]]
      if {$neighbour eq "NULL"} {
        set neighbour [$block findNet [string map {\\ ""} $other]]
      }
      if {$neighbour ne "NULL" && [$neighbour getSigType] eq "SIGNAL" && ![$neighbour isSpecial]} {
        dict set rewired [$neighbour getName] $neighbour
        puts "kept off $name: [$neighbour getName]"
      }
    }
  }
}

index_rows

# Placement
# Each lane's new gate and order terms go beside ECO 2's gate that they replace, each staged term beside
# ECO 2's take, the stall terms on registers beside their flops and the others beside the port's ready, and
# the rest follows its nets.
for {set lane 0} {$lane < $lanes} {incr lane} {
  set gates [list open_d blocked_near order_n]
  if {$lanes > 4} {
    lappend gates blocked_far
  }
  for {set other 0} {$other < $lanes} {incr other} {
    if {$other != $lane} {
      lappend gates first_$other
    }
  }
  foreach gate $gates {
    place_on_fillers [cell $prefix${gate}_$lane] {*}$open_at($lane)
  }
  foreach gate {take_n staged_term staged} {
    place_on_fillers [cell ${prefix}${gate}_$lane] {*}$take_at($lane)
  }
}
foreach gate {holding slice_busy advance beat_next stall_n} {
  place_on_fillers [cell $prefix$gate] {*}[$beat_valid_flop getLocation]
}
place_on_fillers [cell ${prefix}slice_live] {*}[$out_valid_flop getLocation]
foreach gate {stall_ready stall} {
  place_on_fillers [cell $prefix$gate] {*}[[driver_of $ready] getLocation]
}
place_by_nets

finish_eco $removed_cells
