# M5 track on the south edge next to x, clear of supply straps and other pins

proc south_track {block x {skip ""}} {
  set dbu [$block getDbUnitsPerMicron]
  set layer [[$block getTech] findLayer M5]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

  # A strap that stops just short of the edge still blocks the track above
  # the pin, so anything within a micron of the edge counts.
  set reach $dbu
  set taken [list]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && [$box yMin] < $reach} {
          lappend taken [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq $skip} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && [$box yMin] < $reach} {
          lappend taken [list [$box xMin] [$box xMax]]
        }
      }
    }
  }

  set target [expr {round($x * $dbu)}]
  set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]
  set ranked [lsort -integer -index 0 [lmap track $tracks {list [expr {abs($track - $target)}] $track}]]
  foreach item $ranked {
    set track [lindex $item 1]
    set clear 1
    foreach span $taken {
      if {$track + $clearance > [lindex $span 0] && $track - $clearance < [lindex $span 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [expr {double($track) / $dbu}]
    }
  }
  error "no free M5 track on the south edge"
}
