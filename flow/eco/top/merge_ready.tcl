# ECO 2 on a routed, filled array: the value merge's ready looks one cycle ahead
#
# The patched merge keeps a lane's ready high on its staged chunk when that chunk is sure to be granted in
# the next cycle. Only the next state of each lane's three staging flops changes (open_q, second_q and
# complete_q), and every signal it reads already stands in the layout, so the new logic is drawn here on the
# existing nets. Per lane, with take = val_tvalid AND open:
#   complete_q: take ? (reset released AND (second OR tend)) : the old next state, which for take = 0 is
#               reset released AND complete AND NOT grant
#   second_q:   reset released AND (take ? NOT (second OR tend) : second)
#   open_q:     NOT complete_next OR (advance_next AND no other lane busy), a lane being busy when it holds
#               a chunk or takes a word
#   advance_next = NOT beat_valid_next OR (beat_ready AND NOT beat_valid)
# The old cones of open_q and second_q are taken out. Equivalence with the patched netlist proves the rest.

set prefix eco2_
source $::env(FLOW_DIR)/eco/top/array_eco.tcl

# Staging flops of each lane, and the copies of the lane's pins and of the merge's reset next to the
# merge's own loads
set lanes [merge_lanes 8]
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach register {open_q second_q complete_q} {
    set flop($register,$lane) [cell_starting "u_val_merge.$register\[$lane\]"]
    if {[catch {true_net $flop($register,$lane)} state($register,$lane)]} {
      set state($register,$lane) [new_net ${register}_$lane]
      new_cell INVx1_ASAP7_75t_R ${register}_$lane \
        [dict create A [pin_net $flop($register,$lane) QN] Y $state($register,$lane)]
    }
  }
  lassign [$flop(open_q,$lane) getLocation] x y
  set lane_block [cell "g_lane\[$lane\].u_lane"]
  lassign [tree_copy [pin_net $lane_block val_tvalid] 0 $x $y] tvalid($lane) tvalid_at($lane)
  lassign [tree_copy [pin_net $lane_block val_tend] 0 $x $y] tend($lane) tend_at($lane)
  # the merge's reset, asserted high: the reset register's QN
  lassign [tree_copy [pin_net [cell_starting u_reset_stage.merge_rst_q] QN] 0 $x $y] in_reset($lane) -
  set complete_old($lane) [pin_net $flop(complete_q,$lane) D]
}

# Advance of the beat register in the next cycle, from registers only:
# (advance AND no chunk staged) OR (NOT skid_valid AND NOT beat_valid), with advance = NOT (beat_valid AND
# skid_valid). The staged chunks are taken in groups of three.
if {$lanes > 6} {
  error "the advance term takes at most six lanes"
}
set skid_valid_n [pin_net [cell_starting u_val_slice.skid_valid] QN]
set beat_valid_n [pin_net [cell_starting u_val_merge.beat_valid] QN]
set advance_now [new_net advance_now]
new_cell OR2x2_ASAP7_75t_R advance_now [dict create A $skid_valid_n B $beat_valid_n Y $advance_now]
set advance_terms [list $advance_now]
set and_masters {1 BUFx2_ASAP7_75t_R 2 AND2x2_ASAP7_75t_R 3 AND3x1_ASAP7_75t_R}
for {set group 0} {$group * 3 < $lanes} {incr group} {
  set none [new_net none_staged_$group]
  set connections [dict create Y $none]
  set members [list]
  for {set lane [expr {$group * 3}]} {$lane < min($lanes, $group * 3 + 3)} {incr lane} {
    lappend members [pin_net $flop(complete_q,$lane) QN]
  }
  foreach member $members pin {A B C} {
    if {$member ne ""} {
      dict set connections $pin $member
    }
  }
  new_cell [dict get $and_masters [llength $members]] none_staged_$group $connections
  lappend advance_terms $none
}
while {[llength $advance_terms] < 3} {
  lappend advance_terms $advance_now
}
set advance [new_net advance]
new_cell AO32x2_ASAP7_75t_R advance \
  [dict create A1 [lindex $advance_terms 0] A2 [lindex $advance_terms 1] A3 [lindex $advance_terms 2] \
     B1 $skid_valid_n B2 $beat_valid_n Y $advance]

# Per lane: take, busy and the new next states of second_q and complete_q
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach name {take take_n busy stop stop_reset second_n second_d complete_d} {
    set signal($name,$lane) [new_net ${name}_$lane]
  }
  new_cell AND2x2_ASAP7_75t_R take_$lane \
    [dict create A $tvalid($lane) B $state(open_q,$lane) Y $signal(take,$lane)]
  new_cell NAND2x1_ASAP7_75t_R take_n_$lane \
    [dict create A $tvalid($lane) B $state(open_q,$lane) Y $signal(take_n,$lane)]
  # busy reaches every other lane's staging, so a buffer drives it
  set signal(busy_term,$lane) [new_net busy_term_$lane]
  new_cell AO21x2_ASAP7_75t_R busy_$lane \
    [dict create A1 $tvalid($lane) A2 $state(open_q,$lane) B $state(complete_q,$lane) Y $signal(busy_term,$lane)]
  new_cell BUFx6f_ASAP7_75t_R busy_drive_$lane [dict create A $signal(busy_term,$lane) Y $signal(busy,$lane)]
  # stop: neither second nor tend; stop_reset: reset released and the chunk ends with this word
  new_cell NOR2x1_ASAP7_75t_R stop_$lane \
    [dict create A $state(second_q,$lane) B $tend($lane) Y $signal(stop,$lane)]
  new_cell NOR2x1_ASAP7_75t_R stop_reset_$lane \
    [dict create A $in_reset($lane) B $signal(stop,$lane) Y $signal(stop_reset,$lane)]
  new_cell AOI22x1_ASAP7_75t_R second_n_$lane \
    [dict create A1 $signal(take,$lane) A2 $signal(stop,$lane) B1 $signal(take_n,$lane) B2 $state(second_q,$lane) \
       Y $signal(second_n,$lane)]
  new_cell NOR2x1_ASAP7_75t_R second_d_$lane \
    [dict create A $in_reset($lane) B $signal(second_n,$lane) Y $signal(second_d,$lane)]
  new_cell AO22x2_ASAP7_75t_R complete_d_$lane \
    [dict create A1 $signal(take,$lane) A2 $signal(stop_reset,$lane) B1 $signal(take_n,$lane) B2 $complete_old($lane) \
       Y $signal(complete_d,$lane)]
}

# Per lane: the other lanes idle, in groups of up to three, and the ready's next state
# open_d = NOT (complete_d AND sure_grant), sure_grant = advance AND every group idle
set nor_masters {1 INVx1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 3 NOR3x1_ASAP7_75t_R}
set nand_masters {2 NAND2x1_ASAP7_75t_R 3 NAND3x1_ASAP7_75t_R 4 NAND4xp75_ASAP7_75t_R}
set nor_pins {A B C}
set nand_pins {A B C D}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set others [list]
  for {set other 0} {$other < $lanes} {incr other} {
    if {$other != $lane} {
      lappend others $signal(busy,$other)
    }
  }
  set grant_inputs [list $advance]
  for {set group 0} {$group * 3 < [llength $others]} {incr group} {
    set members [lrange $others [expr {$group * 3}] [expr {$group * 3 + 2}]]
    set idle [new_net idle_${lane}_$group]
    set connections [dict create Y $idle]
    foreach member $members pin [lrange $nor_pins 0 [expr {[llength $members] - 1}]] {
      dict set connections $pin $member
    }
    new_cell [dict get $nor_masters [llength $members]] idle_${lane}_$group $connections
    lappend grant_inputs $idle
  }
  set signal(sure_grant_n,$lane) [new_net sure_grant_n_$lane]
  set connections [dict create Y $signal(sure_grant_n,$lane)]
  foreach input $grant_inputs pin [lrange $nand_pins 0 [expr {[llength $grant_inputs] - 1}]] {
    dict set connections $pin $input
  }
  new_cell [dict get $nand_masters [llength $grant_inputs]] sure_grant_n_$lane $connections
  set signal(open_d,$lane) [new_net open_d_$lane]
  new_cell NAND2x1_ASAP7_75t_R open_d_$lane \
    [dict create A $signal(complete_d,$lane) B $signal(sure_grant_n,$lane) Y $signal(open_d,$lane)]
}

# The flops take the new next states, and the old ones lose a load
set old_nets [list]
set old_names [list]
set touched_ends [list]
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach {register name} {open_q open_d second_q second_d complete_q complete_d} {
    set d [$flop($register,$lane) findITerm D]
    lappend old_nets [$d getNet]
    lappend old_names [[$d getNet] getName]
    $d disconnect
    $d connect $signal($name,$lane)
    lappend touched_ends "[$flop($register,$lane) getName]/D"
  }
}
puts "[llength $added] cells added to the netlist"

set removed_cells [remove_dead_cones $old_nets]
set rewired [dict create]
foreach name $old_names {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set rewired $name $net
  }
}

index_rows

# Placement
# Each lane's next-state gates go beside the flop they drive, and the other gates follow their nets, each
# once some cell on its nets is placed.
for {set lane 0} {$lane < $lanes} {incr lane} {
  foreach {gate register} {open_d open_q sure_grant_n open_q second_d second_q complete_d complete_q} {
    place_on_fillers [cell $prefix${gate}_$lane] {*}[$flop($register,$lane) getLocation]
  }
  foreach group [lsearch -all -inline -glob [lmap inst $added {$inst getName}] ${prefix}idle_${lane}_*] {
    place_on_fillers [cell $group] {*}[$flop(open_q,$lane) getLocation]
  }
  foreach gate {take take_n busy busy_drive} {
    place_on_fillers [cell $prefix${gate}_$lane] {*}$tvalid_at($lane)
  }
  place_on_fillers [cell ${prefix}stop_$lane] {*}$tend_at($lane)
}
set sum_x 0
set sum_y 0
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [$flop(open_q,$lane) getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
place_on_fillers [cell ${prefix}advance] [expr {$sum_x / $lanes}] [expr {$sum_y / $lanes}]
place_by_nets

finish_eco $removed_cells
