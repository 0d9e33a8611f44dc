# ECO 1, corridor variant: existing wires kept, new cells and branches east of the west-edge input nets

# A margin of 1 um past the last input wire keeps the branches a few tracks clear of it.
set eco_corridor 1
set corridor_margin 1.0
source [file join [file dirname [info script]] last_error.tcl]
