foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# supply wires out, so that cells and signal wires show
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
  }
}

# filler cells out, so that the layout after the ECO compares with the start, which has none
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(FILL_CELLS) } { odb::dbInst_destroy $inst }
}

# the box around the named regions
set area {}
foreach region [$block getRegions] {
  if { [$region getName] ni $::env(PICTURE_REGIONS) } { continue }
  foreach box [$region getBoundaries] {
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if { $area eq {} } {
      set area $corners
    } else {
      set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
        [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
    }
  }
}
if { $area eq {} } { error "no region of $::env(PICTURE_REGIONS) in $::env(PICTURE_DEF)" }
set dbu [$block getDbUnitsPerMicron]
save_image -area [lmap value $area { expr {double($value) / $dbu} }] -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
