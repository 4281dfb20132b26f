foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# supply wires out, so that cells, macros and pins show
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    }
  }
}
save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
