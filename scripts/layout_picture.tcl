# Picture of a placed or routed level, from its DEF

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply straps would hide the cells: the picture leaves them out.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
