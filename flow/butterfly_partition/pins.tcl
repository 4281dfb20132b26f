set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# south edge to the top's middle channel, north edge to an outer one
set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} || $name eq "core_clk" } {
    continue
  }
  if { [string match butterfly_* $name] || [string match freq_error_* $name] } {
    lappend north $name
  } else {
    lappend south $name
  }
}

# clock pin mid-south on an M5 track
set track [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_x [lindex $track 0]
foreach x $track {
  if { abs($x - $middle) < abs($clock_x - $middle) } { set clock_x $x }
}
place_pin -pin_name core_clk -layer M5 -location [list [expr {double($clock_x) / $dbu}] 0] \
  -pin_size {0.024 0.192} -force_to_die_boundary
foreach pin [[$block findBTerm core_clk] getBPins] {
  $pin setPlacementStatus FIRM
}

set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
