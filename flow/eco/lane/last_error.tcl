# ECO 1 on the routed, filled lane of release 1.2: LAST_ERROR, bit 2 of STATUS
#
# The patched RTL adds a sticky flop on clk with its set term, bit 87 of stats_hold (clk) and of
# stats_copy (ring_clk), and bit 2 of the STATUS read. The cones of the three new flops are drawn here
# cell for cell as the patched synthesis netlist has them, on the nets of the existing layout that carry
# the same signals. The STATUS bit is different: synthesis rebuilt the whole read multiplexer of
# u_ring_node.out_data[2] (25 gates before, 30 after, none of them matching), so instead of that cone
# we add one term in front of the flop. At address 6 the old multiplexer gives 0 on bit 2, so
# out_data[2] takes old OR (read data word of address 6 AND copy bit 87). Equivalence with the patched
# netlist proves both.

source $::env(FLOW_DIR)/common/open_corners.tcl
source $::env(FLOW_DIR)/eco/common.tcl

source $SETRC_TCL
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}

set db [ord::get_db]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports
file delete $reports/eco_drc.rpt

# Cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set fillers_before [llength [lsearch -all -glob [dict keys $before] FILLER_*]]

# The true value of a flop, whose only output is QN: the net of an inverter that its QN drives,
# directly or behind one buffer.
proc true_net {flop} {
  set qn [pin_net [cell $flop] QN]
  foreach level {0 1} {
    foreach iterm [$qn getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [master_is $inst INVx*]} {
        return [pin_net $inst Y]
      }
    }
    set buffered ""
    foreach iterm [$qn getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [master_is $inst BUFx*]} {
        set buffered [pin_net $inst Y]
        break
      }
    }
    if {$buffered eq ""} {
      break
    }
    set qn $buffered
  }
  error "no inverter on the output of $flop"
}

# The selects of a bundle: its bits' D comes from AO32 (keep, own, own, new, load), whose A2 and A3 take
# the flop's own value through an inverter. That pattern is checked on the named bit before its A1 (keep)
# and B2 (load) nets are taken.
proc bundle_selects {flop} {
  set inst [cell $flop]
  set mux [driver_of [pin_net $inst D]]
  if {![master_is $mux AO32x*]} {
    error "$flop: D comes from [[$mux getMaster] getName], not AO32"
  }
  set own [driver_of [pin_net $mux A2]]
  if {[pin_net $mux A3] ne [pin_net $mux A2] || ![master_is $own INVx*] ||
      [pin_net $own A] ne [pin_net $inst QN]} {
    error "$flop: its AO32 does not hold the flop's own value on A2 and A3"
  }
  return [list [pin_net $mux A1] [pin_net $mux B2]]
}

# The net behind an input port's buffer, so that the port keeps its load
proc port_inside {port} {
  set loads [[[$::block findBTerm $port] getNet] getITerms]
  if {[llength $loads] != 1 || ![master_is [[lindex $loads 0] getInst] BUFx*]} {
    error "$port does not drive exactly one buffer"
  }
  return [pin_net [[lindex $loads 0] getInst] Y]
}

# A clock leaf that no clock gate lies behind, traced through the tree's buffers to the clk port
proc check_free_leaf {net port} {
  for {set hop 0} {$hop < 32} {incr hop} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return
      }
    }
    set driver [driver_of $net]
    if {![master_is $driver BUFx*] && ![master_is $driver INVx*]} {
      error "clock net [$net getName] comes through [$driver getName] ([[$driver getMaster] getName])"
    }
    set net [pin_net $driver A]
  }
  error "clock net [$net getName]: no $port within 32 cells"
}

# Timing before the change, on the lane's own extraction
read_spef $::env(ECO_BASE_SPEF)
read_tree_constraints
read_spef $::env(ECO_BASE_SPEF)
puts "release 1.2 lane, extracted:"
report_corner_slacks
set scenes [concat $corners $shift_scenes]
set worst_before [dict create]
foreach scene $scenes {
  foreach side {max min} {
    dict set worst_before $scene $side [group_slacks $scene $side]
  }
}

# Input corridor
# The corridor variant keeps every existing wire and routes only the new nets, those that lost a pin, and new
# branches. Its new cells stand east of the wiring of the west-edge input nets, and that corridor is closed to
# the ECO's global routing on every signal layer, so that a branch to a net inside it takes the shortest way
# out. The adjustments are the ECO's only: the other nets keep their routes.
if {![info exists eco_corridor]} {
  set eco_corridor 0
}
set corridor_east 0
if {$eco_corridor} {
  set die [$block getDieArea]
  set shape [odb::dbShape]
  set corridor_nets 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [[$bterm getNet] getWire] eq "NULL"} {
      continue
    }
    set west 0
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box xMin] <= [$die xMin]} {
          set west 1
        }
      }
    }
    if {!$west} {
      continue
    }
    incr corridor_nets
    set shapes [odb::dbWireShapeItr]
    $shapes begin [[$bterm getNet] getWire]
    while {[$shapes next $shape]} {
      set corridor_east [expr {max($corridor_east, [$shape xMax])}]
    }
  }
  set units [$block getDbUnitsPerMicron]
  set corridor_east [expr {$corridor_east + round($corridor_margin * $units)}]
  set corridor [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
    [expr {$corridor_east / double($units)}] [expr {[$die yMax] / double($units)}]]
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment $corridor -layer $layer -adjustment 1.0
  }
  puts [format "corridor: %d west-edge input nets, wiring up to x %.3f um with the margin, closed on M2 to M6" \
    $corridor_nets [lindex $corridor 2]]
}

global_route -start_incremental

# New cells and nets
set added [list]
proc new_cell {master name connections} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no cell master $master"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  dict for {pin net} $connections {
    if {$net eq "NULL" || $net eq ""} {
      error "$name/$pin: no net"
    }
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  return $inst
}

# Nets take a suffix of their own, since a netlist reader refuses a net and a cell of one name.
set created [list]
proc new_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  lappend ::created $net
  return $net
}

proc skid_user {bit} {
  return [pin_net [cell "u_in_skid.skid_user\[$bit\]\$_DFF_P_"] QN]
}

# Existing nets that the new logic reads
set rst [true_net {rst_regs_n$_DFF_P_}]
set skid_valid [true_net {u_in_skid.skid_valid$_SDFF_PP0_}]
set skid_last [true_net {u_in_skid.skid_last$_DFF_P_}]
lassign [bundle_selects {u_regs.stats_hold[86]$_DFFE_PP_}] hold_keep hold_load
lassign [bundle_selects {u_regs.stats_copy[0]$_DFFE_PP_}] copy_keep copy_load
set ring_valid [port_inside ring_in_valid]
set ring_head [port_inside ring_in_head]
set prev_head_n [pin_net [cell {u_ring_node.prev_head$_SDFF_PP0_}] QN]
set prev_local_n [pin_net [cell {u_ring_node.prev_local$_SDFF_PP0_}] QN]
set prev_done_n [pin_net [cell {u_ring_node.prev_done$_DFF_P_}] QN]
set prev_write_n [pin_net [cell {u_ring_node.prev_write$_DFF_P_}] QN]
foreach bit {0 1 2 3} {
  set address_n($bit) [pin_net [cell "u_ring_node.prev_addr\[$bit\]\$_DFF_P_"] QN]
}
set status_flop [cell {u_ring_node.out_data[2]$_DFF_P_}]
set status_old [pin_net $status_flop D]

# Flops, named as in the patched netlist so that equivalence pairs them, with the brackets escaped as the
# database keeps the netlist's names. Each takes the clock leaf and the
# scan enable of the bundle neighbour beside which it is placed.
set hold_neighbour [cell {u_regs.stats_hold[86]$_DFFE_PP_}]
set copy_neighbour [cell {u_regs.stats_copy[86]$_DFFE_PP_}]
set hold_clock [pin_net $hold_neighbour CLK]
set copy_clock [pin_net $copy_neighbour CLK]
check_free_leaf $hold_clock clk
check_free_leaf $copy_clock ring_clk

set error_d [new_net eco1_last_error_d]
set error_qn [new_net eco1_last_error_qn]
set error_true [new_net eco1_last_error]
set hold_d [new_net eco1_stats_hold_87_d]
set hold_qn [new_net eco1_stats_hold_87_qn]
set hold_true [new_net eco1_stats_hold_87]
set copy_d [new_net eco1_stats_copy_87_d]
set copy_qn [new_net eco1_stats_copy_87_qn]
set copy_true [new_net eco1_stats_copy_87]

# The sticky flop has no clock gate, so that its synchronous clear sees the clock during a core reset.
set error_flop [new_cell SDFHx1_ASAP7_75t_R {u_regs.last_error$_SDFFE_PP0P_} \
  [dict create CLK $hold_clock D $error_d QN $error_qn SE [pin_net $hold_neighbour SE]]]
set hold_flop [new_cell SDFHx1_ASAP7_75t_R {u_regs.stats_hold\[87\]$_DFFE_PP_} \
  [dict create CLK $hold_clock D $hold_d QN $hold_qn SE [pin_net $hold_neighbour SE]]]
set copy_flop [new_cell SDFHx1_ASAP7_75t_R {u_regs.stats_copy\[87\]$_DFFE_PP_} \
  [dict create CLK $copy_clock D $copy_d QN $copy_qn SE [pin_net $copy_neighbour SE]]]

# Set term: tlast beat with an all-zero terminator mask in the input register
foreach name {zero_10_13 zero_6_13 zero_18_21 zero_14_21 zero_2_5 zero_0_21 zero_26_29 zero_22_29 set_last} {
  set $name [new_net eco1_$name]
}
new_cell AND4x1_ASAP7_75t_R eco1_and_10_13 \
  [dict create A [skid_user 10] B [skid_user 11] C [skid_user 12] D [skid_user 13] Y $zero_10_13]
new_cell AND5x1_ASAP7_75t_R eco1_and_6_13 \
  [dict create A $zero_10_13 B [skid_user 6] C [skid_user 7] D [skid_user 8] E [skid_user 9] Y $zero_6_13]
new_cell AND4x1_ASAP7_75t_R eco1_and_18_21 \
  [dict create A [skid_user 18] B [skid_user 19] C [skid_user 20] D [skid_user 21] Y $zero_18_21]
new_cell AND5x1_ASAP7_75t_R eco1_and_14_21 \
  [dict create A $zero_18_21 B [skid_user 14] C [skid_user 15] D [skid_user 16] E [skid_user 17] Y $zero_14_21]
new_cell AND4x1_ASAP7_75t_R eco1_and_2_5 \
  [dict create A [skid_user 2] B [skid_user 3] C [skid_user 4] D [skid_user 5] Y $zero_2_5]
new_cell AND5x1_ASAP7_75t_R eco1_and_0_21 \
  [dict create A $zero_6_13 B $zero_14_21 C $zero_2_5 D [skid_user 0] E [skid_user 1] Y $zero_0_21]
new_cell AND4x1_ASAP7_75t_R eco1_and_26_29 \
  [dict create A [skid_user 26] B [skid_user 27] C [skid_user 28] D [skid_user 29] Y $zero_26_29]
new_cell AND5x1_ASAP7_75t_R eco1_and_22_29 \
  [dict create A $zero_26_29 B [skid_user 22] C [skid_user 23] D [skid_user 24] E [skid_user 25] Y $zero_22_29]
new_cell AND5x1_ASAP7_75t_R eco1_and_last \
  [dict create A $zero_22_29 B $skid_valid C $skid_last D [skid_user 30] E [skid_user 31] Y $set_last]

# Sticky flop: D = reset released AND (set term OR already set)
new_cell AO32x1_ASAP7_75t_R eco1_last_error_next \
  [dict create A1 $rst A2 $zero_0_21 A3 $set_last B1 $rst B2 $error_true Y $error_d]
new_cell INVx1_ASAP7_75t_R eco1_last_error_inv [dict create A $error_qn Y $error_true]

# Bit 87 of stats_hold and stats_copy, on their bundles' selects
new_cell AO32x1_ASAP7_75t_R eco1_stats_hold_87_next \
  [dict create A1 $hold_keep A2 $hold_true A3 $hold_true B1 $error_true B2 $hold_load Y $hold_d]
new_cell INVx1_ASAP7_75t_R eco1_stats_hold_87_inv [dict create A $hold_qn Y $hold_true]
new_cell AO32x1_ASAP7_75t_R eco1_stats_copy_87_next \
  [dict create A1 $copy_keep A2 $copy_true A3 $copy_true B1 $hold_true B2 $copy_load Y $copy_d]
new_cell INVx1_ASAP7_75t_R eco1_stats_copy_87_inv [dict create A $copy_qn Y $copy_true]

# STATUS bit 2: a data word after this node's own read header of address 6 (0110)
set read_header [new_net eco1_status_header]
set read_word [new_net eco1_status_word]
set read_error [new_net eco1_status_error]
set status_new [new_net eco1_status_d]
new_cell NOR4xp25_ASAP7_75t_R eco1_status_header \
  [dict create A $ring_head B $prev_head_n C $prev_local_n D $prev_done_n Y $read_header]
new_cell AND4x1_ASAP7_75t_R eco1_status_word \
  [dict create A $ring_valid B $prev_write_n C $address_n(3) D $address_n(0) Y $read_word]
new_cell NOR3xp33_ASAP7_75t_R eco1_status_error \
  [dict create A $address_n(2) B $address_n(1) C $copy_qn Y $read_error]
[$status_flop findITerm D] disconnect
new_cell AO31x2_ASAP7_75t_R eco1_status_bit \
  [dict create A1 $read_header A2 $read_word A3 $read_error B $status_old Y $status_new]
[$status_flop findITerm D] connect $status_new
puts "[llength $added] cells added to the netlist"

# Rows and what stands in them
# The lane is filled, so a new cell goes where only filler cells stand. Those fillers are taken out and
# the rest of each gap is filled again at the end.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows_at [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set end [expr {$x + [$row getSiteCount] * $site_width}]
  dict lappend rows_at $y [list $x $end [$row getOrient]]
}
set blocked [dict create]
set fillers_at [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set interval [list [$box xMin] [$box xMax] $inst]
  set filler [string match FILLER_* [$inst getName]]
  dict for {y -} $rows_at {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      if {$filler} {
        dict lappend fillers_at $y $interval
      } else {
        dict lappend blocked $y $interval
      }
    }
  }
}

# Nearest place to (x, y) where a cell of this width stands on fillers alone, as {x y orient}
proc free_place {width target_x target_y} {
  set best ""
  set best_cost inf
  foreach y [lsort -integer [dict keys $::rows_at]] {
    set row_cost [expr {abs($y + $::row_height / 2 - $target_y)}]
    if {$row_cost >= $best_cost} {
      continue
    }
    set taken [lsort -integer -index 0 [expr {[dict exists $::blocked $y] ? [dict get $::blocked $y] : {}}]]
    foreach segment [dict get $::rows_at $y] {
      lassign $segment start end orient
      set free_from $start
      foreach interval [concat $taken [list [list $end $end ""]]] {
        lassign $interval taken_start taken_end
        if {$taken_end <= $free_from} {
          continue
        }
        set free_to [expr {min($taken_start, $end)}]
        set free_west [expr {max($free_from,
          $start + (($::corridor_east - $start + $::site_width - 1) / $::site_width) * $::site_width)}]
        if {$free_to - $free_west >= $width} {
          set x [expr {$target_x - $width / 2}]
          set x [expr {$start + (($x - $start) / $::site_width) * $::site_width}]
          set x [expr {max($free_west, min($x, $free_to - $width))}]
          set cost [expr {$row_cost + abs($x + $width / 2 - $target_x)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $x $y $orient]
          }
        }
        set free_from [expr {max($free_from, $taken_end)}]
        if {$free_from >= $end} {
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free place for a cell $width wide"
  }
  return $best
}

set fillers_removed 0

# Placement
# The flops go beside their bundle neighbours, whose clock leaf they share, and each flop's next-state gate
# and output inverter beside the flop. The other gates follow their nets, each once some cell on its nets
# is placed.
foreach flop [list $hold_flop $error_flop] {
  place_on_fillers $flop {*}[$hold_neighbour getLocation]
}
place_on_fillers $copy_flop {*}[$copy_neighbour getLocation]
foreach {gate flop} [list eco1_last_error_next $error_flop eco1_last_error_inv $error_flop \
                       eco1_stats_hold_87_next $hold_flop eco1_stats_hold_87_inv $hold_flop \
                       eco1_stats_copy_87_next $copy_flop eco1_stats_copy_87_inv $copy_flop \
                       eco1_status_bit $status_flop] {
  place_on_fillers [cell $gate] {*}[$flop getLocation]
}
set waiting [list]
foreach inst $added {
  if {![$inst isPlaced]} {
    lappend waiting $inst
  }
}
while {[llength $waiting]} {
  set still [list]
  foreach inst $waiting {
    set centre [net_centre $inst]
    if {$centre eq ""} {
      lappend still $inst
    } else {
      place_on_fillers $inst {*}$centre
    }
  }
  if {[llength $still] == [llength $waiting]} {
    error "no placed cell on the nets of [lmap inst $still {$inst getName}]"
  }
  set waiting $still
}

# A buffer in front of some loads of a net, made in the database so that no other cell moves
set rewired [dict create]

# Long wires
# The set term spans the lane, from the input register at the west edge to the register block. A new
# cell's input whose driver stands over 40 um away gets a buffer beside that driver: on a new net this
# keeps the weak gates' slew in bounds, and on an existing net the old loads see one buffer input in
# place of the new wire.
set wire_cells 0
set far_loads [dict create]
foreach inst $added {
  lassign [$inst getLocation] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" ||
        [[$iterm getMTerm] getName] in {SE SI}} {
      continue
    }
    lassign [[driver_of $net] getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) > 40000} {
      dict lappend far_loads $net $iterm
    }
  }
}
dict for {net iterms} $far_loads {
  set driver [driver_of $net]
  set buffer [buffer_loads $net $iterms $::env(ECO_WIRE_CELL) eco1_wire_[incr wire_cells]]
  place_on_fillers $buffer {*}[$driver getLocation]
  puts "wire: [$buffer getName] beside [$driver getName] drives [join [lmap iterm $iterms {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}] {, }]"
}

foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "placed %-36s %-22s at %8.3f %7.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
puts "$fillers_removed filler cells taken out"

# Scan
# Each new flop joins the chain of its clock right behind a flop of its bundle. The link that left that
# flop (hold buffers included) now ends on the new flop's SI, and the new flop's QN takes over the old
# successor's SI.
proc scan_link {net} {
  set found [list]
  set nets [list $net]
  for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
    set next [list]
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found $bterm
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [pin_net $inst Y]
        }
      }
    }
    set nets $next
  }
  if {[llength $found] != 1} {
    error "[llength $found] scan successors behind net [[lindex $nets 0] getName]"
  }
  return [lindex $found 0]
}

proc scan_successor {flop} {
  return [scan_link [pin_net $flop QN]]
}

proc stitch_after {flop new_flop} {
  set link [scan_successor $flop]
  if {![string match *dbITerm* $link]} {
    error "[$flop getName] ends its chain"
  }
  set link_net [$link getNet]
  dict set ::rewired [$link_net getName] $link_net
  $link disconnect
  [$new_flop findITerm SI] connect $link_net
  $link connect [pin_net $new_flop QN]
  lappend ::touched_ends "[[$link getInst] getName]/SI"
  puts "scan: [$new_flop getName] after [$flop getName], before [[$link getInst] getName]"
}

set touched_ends [list "[$status_flop getName]/D"]
foreach flop [list $hold_flop $error_flop $copy_flop] {
  lappend touched_ends "[$flop getName]/D" "[$flop getName]/SI"
}
stitch_after $hold_neighbour $hold_flop
stitch_after $hold_flop $error_flop
stitch_after $copy_neighbour $copy_flop

# Chain lengths, traced from each scan_in to its scan_out
proc chain_length {index} {
  set link [scan_link [[$::block findBTerm "scan_in\[$index\]"] getNet]]
  set length 0
  while {[string match *dbITerm* $link]} {
    incr length
    if {$length > 100000} {
      error "chain $index does not end"
    }
    set link [scan_successor [$link getInst]]
  }
  if {[$link getName] ne "scan_out\[$index\]"} {
    error "chain $index ends at [$link getName]"
  }
  return $length
}

# Hold on the new and rewired ends
# A new scan link joins flops that stand close on nearby leaves and may need a hold cell. Each end that
# the change touches is held to the routed hold margin in both modes at FF, first on the old wires with
# the new ones still unrouted (no wire, so the earliest arrival), then on the extracted routes.
set hold_scenes [lsearch -all -inline -glob $scenes ff*]
set hold_cells 0

proc mend_hold {} {
  set mended [dict create]
  foreach miss [hold_misses] {
    lassign $miss end scene slack
    puts [format "hold: %s at %s, %.1f ps" $end $scene $slack]
    if {[dict exists $mended $end]} {
      continue
    }
    dict set mended $end 1
    set name eco1_hold_[incr ::hold_cells]
    set iterm [[cell [file dirname $end]] findITerm [file tail $end]]
    set buffer [buffer_loads [$iterm getNet] [list $iterm] $::env(ECO_HOLD_CELL) $name]
    place_on_fillers $buffer {*}[net_centre $buffer]
  }
  return [dict size $mended]
}

# Wires to redo: every net on a new cell, and the nets that lost or gained a pin
proc destroy_wires {} {
  set nets [dict create]
  if {$::eco_corridor} {
    foreach net $::created {
      dict set nets [$net getName] $net
    }
    dict set nets [$::status_old getName] $::status_old
    set nets [dict merge $nets $::rewired]
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    return [dict size $nets]
  }
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict set nets [$::status_old getName] $::status_old
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# Wires kept through the incremental session
# The session removes the wires of every net whose pins change, so in the corridor variant the wires of
# the nets that only gained a pin are copied onto holder nets first and put back after it. The router then
# adds the branches to what stands.
proc keep_wires {} {
  set kept [dict create]
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" ||
          [lsearch -exact $::created $net] >= 0 || [dict exists $::rewired [$net getName]] ||
          $net eq $::status_old} {
        continue
      }
      dict set kept [$net getName] $net
    }
  }
  set holders [dict create]
  dict for {name net} $kept {
    set holder [odb::dbNet_create $::block eco1_keep_[dict size $holders]]
    [odb::dbWire_create $holder] append [$net getWire]
    dict set holders $name [list $net $holder]
  }
  return $holders
}

proc restore_wires {holders} {
  set restored 0
  dict for {name pair} $holders {
    lassign $pair net holder
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append [$holder getWire]
    odb::dbNet_destroy $holder
    incr restored
  }
  return $restored
}

proc route_changes {round} {
  set nets [destroy_wires]
  if {$::eco_corridor} {
    set holders [keep_wires]
    global_route -end_incremental -allow_congestion
    puts "route, round $round: [restore_wires $holders] nets keep their wires and gain branches"
  } else {
    global_route -end_incremental
  }
  detailed_route -output_drc $::reports/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  set report [open $::reports/eco_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts "route, round $round: $nets nets routed again, $violations router violations"
  if {$violations > 0} {
    error "$violations router violations left, see $::reports/eco_drc.rpt"
  }
  source $::env(FLOW_DIR)/common/extract.tcl
  extract_routed $::results/eco_$round.spef
  read_spef $::results/eco_$round.spef
}

route_and_hold
write_final_views

# What the change did
set fillers_after 0
set moved [list]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER_* $name]} {
    incr fillers_after
  } elseif {[dict exists $before $name] &&
            [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend moved $name
  }
}
set removed [list]
dict for {name -} $before {
  if {![string match FILLER_* $name] && [$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
puts "cells added apart from fillers: [llength $added] ([llength [lsearch -all -glob [lmap inst $added {$inst getName}] eco1_hold_*]] hold cells)"
puts "filler cells: $fillers_before before, $fillers_removed taken out, $fillers_after after"
puts "existing cells moved or resized: [llength $moved] [lrange $moved 0 9]"
puts "existing cells removed: [llength $removed] [lrange $removed 0 9]"
if {[llength $moved] || [llength $removed]} {
  error "the change moved, resized or removed existing cells"
}
set core_lengths [lmap index [lsearch -all -inline -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^scan_in\[[0-9]+\]$}] {
  regexp {\[([0-9]+)\]} $index -> number
  set number
}]
set core_lengths [lsort -integer $core_lengths]
set ring_chain [lindex $core_lengths end]
puts "chains on $::env(SCAN_CORE_CLOCK): [lmap index [lrange $core_lengths 0 end-1] {chain_length $index}], on $::env(SCAN_RING_CLOCK): [chain_length $ring_chain]"

puts "ECO lane, extracted:"
report_corner_slacks
foreach scene $scenes {
  foreach side {max min} {
    dict for {group after} [group_slacks $scene $side] {
      set was [expr {[dict exists $worst_before $scene $side $group] ? [dict get $worst_before $scene $side $group] : "none"}]
      puts [format "worst %s slack at %-9s %-11s %10s ps before, %10s ps after" \
        [expr {$side eq "max" ? "setup" : "hold"}] $scene $group $was $after]
    }
  }
}
report_checks -path_delay max -through [get_pins eco1_*/Y] -scenes ss -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -to [get_pins $touched_ends] -scenes ff -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt
