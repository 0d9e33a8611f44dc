# Checks of a placed level: constraints, macros and supplies

source $::env(FLOW_DIR)/common/open.tcl

set faults [list]

# Constraints that match nothing
# The object queries are made strict while the SDC is read, so a name that
# matches nothing stops the stage instead of leaving a warning in the log.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query loose_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [loose_QUERY {*}$args]
    if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
set status [catch {read_sdc $::env(SDC_FILE)} message]
foreach query $queries {
  rename $query {}
  rename loose_$query $query
}
if {$status} {
  lappend faults "constraints: $message"
}

# Unconstrained endpoints and other setup faults
file mkdir $::env(REPORTS_DIR)
set setup_report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $setup_report
set report [open $setup_report]
set setup_lines [lsearch -all -inline -regexp [split [read $report] "\n"] {^Warning: There (is|are) [0-9]+ }]
close $report
foreach line $setup_lines {
  lappend faults "timing setup: $line (details in $setup_report)"
}

# Macros: placed, inside the die, on the grid, R0, apart
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [list]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ne "R0"} {
    lappend faults "macro $name is [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend faults "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Supplies: every supply pin on a net of its kind, each net in one piece
set loose_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr loose_supplies
      if {$loose_supplies <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$loose_supplies > 10} {
  lappend faults "[expr {$loose_supplies - 10}] more supply pins off their nets"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend faults "supply net [$net getName]: $message"
    }
  }
}

# Placement legality of the cells
if {[catch {check_placement} message]} {
  lappend faults "placement: $message"
}

if {[llength $faults] > 0} {
  puts "placed-level check found [llength $faults] faults:"
  foreach fault $faults {
    puts "  $fault"
  }
  exit 1
}
puts "placed-level check: constraints, [llength $macros] macros and supplies clean"
