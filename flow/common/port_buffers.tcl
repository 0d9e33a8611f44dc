# Port buffers
# A port that meets logic gets a buffer of its own next to it. An input that
# feeds only registers or buffers, and an output driven by a register or
# buffer that drives nothing else, are left as they are. The clock ports and
# scan_en, which get trees of their own, are left out.

proc port_meets_logic {net} {
  set iterms [$net getITerms]
  foreach iterm $iterms {
    set plain [regexp {^(BUF|SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
    if {!$plain || ([$iterm isOutputSignal] && [llength $iterms] > 1)} {
      return 1
    }
  }
  return 0
}

proc buffer_logic_ports {block buffer_cell} {
  set buffered 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || $name in {clk ring_clk scan_en}} {
      continue
    }
    if {![port_meets_logic $net]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
        -buffer_name port_buffer_$buffered -net_name port_net_$buffered
    } else {
      insert_buffer -load_pins [get_ports $name] -buffer_cell $buffer_cell \
        -buffer_name port_buffer_$buffered -net_name port_net_$buffered
    }
    incr buffered
  }
  return $buffered
}
