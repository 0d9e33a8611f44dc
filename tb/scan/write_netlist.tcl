# Netlist of a placed database, for gate-level simulation

read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# Well taps, fillers and other cells without logic have no simulation model
set physical [list]
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} $type] || [string match *DECAP* $master]} {
    lappend physical $master
  }
}
puts "left out: $physical"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
