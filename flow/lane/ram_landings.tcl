# tok_lane: landings on the RAMs' supply bars, redrawn on the routed lane

source $::env(FLOW_DIR)/common/open.tcl

# Landings on the RAMs' supply bars
# The grid's generated vias stay through routing, and this stage redraws them
# on the routed lane, so that placement and routing see the grid as released.
# Every new shape lies within the old via's outline, so no wire comes nearer.
# The bars are 96 nm tall, an even multiple of M4's 24 nm minimum width, which
# M4.W.3 forbids, and the generated vias cut their M4 to the bar, so each
# landing the lane draws would be as tall. The lane's GDS is read as layout
# wherever it goes, without the RAMs' pins, so every landing must be legal on
# its own: M4 72 nm tall (an odd multiple), flush with the bar's upper edge,
# holding one cut of the strap's width 12 nm above the bar's lower edge and
# 36 nm below its upper edge (V4.M4.EN.1), all inside the bar. A strap that
# runs past a bar's end gets no landing on that bar: the landing would jut out
# of the bar, and a cut narrower than the strap is not allowed (V4.M5.AUX.2).
proc ram_landing_via {block} {
  set tech [ord::get_db_tech]
  set via [odb::dbVia_create $block ram_bar_v4_72]
  foreach {layer x1 y1 x2 y2} {M4 -108 -24 108 48  V4 -108 -12 108 12  M5 -108 -12 108 12} {
    odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  return $via
}

proc replace_ram_landings {block} {
  set tech [ord::get_db_tech]
  set m4 [$tech findLayer M4]
  set m5 [$tech findLayer M5]
  set nm [expr {[$block getDbUnitsPerMicron] / 1000}]
  # The RAMs' M4 supply bars, in the lane's coordinates
  set bars {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        if {$layer eq $m4} {
          lappend bars [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  set landing [ram_landing_via $block]
  set replaced 0
  set dropped 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      set straps {}
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $m5} {
          lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        if {$via eq "NULL" || [$via getBottomLayer] ne $m4 || [$via getTopLayer] ne $m5} {
          continue
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        set on_bar {}
        foreach bar $bars {
          lassign $bar bx1 by1 bx2 by2
          if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
            set on_bar $bar
            break
          }
        }
        if {$on_bar eq {}} {
          continue
        }
        set strap {}
        foreach box $straps {
          lassign $box sx1 sy1 sx2 sy2
          if {$x > $sx1 && $x < $sx2 && $y > $sy1 && $y < $sy2} {
            set strap $box
            break
          }
        }
        if {$strap eq {}} {
          error "no M5 strap of $name under the via at ($x $y)"
        }
        lassign $on_bar bx1 by1 bx2 by2
        lassign $strap sx1 sy1 sx2 sy2
        if {$by2 - $by1 != 96 * $nm || $sx2 - $sx1 != 216 * $nm} {
          error "RAM bar ($bx1 $by1 $bx2 $by2) or strap ($sx1 $sy1 $sx2 $sy2) of $name is not as the landing assumes"
        }
        set type [$sbox getWireShapeType]
        odb::dbSBox_destroy $sbox
        if {$sx1 < $bx1 || $sx2 > $bx2} {
          incr dropped
          continue
        }
        odb::dbSBox_create $swire $landing [expr {($sx1 + $sx2) / 2}] [expr {($by1 + $by2) / 2}] $type
        incr replaced
      }
    }
  }
  if {$replaced == 0} {
    error "no landing on a RAM supply bar was found"
  }
  puts "RAM supply bars: $replaced landings drawn 72 nm tall with one cut, $dropped vias at a bar's end left out"
}
replace_ram_landings $block

write_db $::env(RESULTS_DIR)/5_4_landings.odb
write_def $::env(RESULTS_DIR)/5_4_landings.def
