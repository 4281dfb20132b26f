# top pins by edge
# bins and AXI4-Lite on the west, the four east-neighbor buses on the east, symbols on the north,
# clocks, resets and test on the south, with core_clk at the foot of the middle vertical channel

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set edges { west {} east {} north {} south {} }
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} || $name eq "core_clk" } {
    continue
  }
  switch -glob -- $name {
    bins_* - s_axi_* { dict lappend edges west $name }
    butterfly_* - freq_error_* - samples_* - time_error_* { dict lappend edges east $name }
    symbols_* { dict lappend edges north $name }
    default { dict lappend edges south $name }
  }
}

# the middle vertical channel lies halfway between the west edges of columns 1 and 2
set columns {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "butterfly_partition" && [$inst isPlaced] } {
    lappend columns [lindex [$inst getLocation] 0]
  }
}
set columns [lsort -integer -unique $columns]
if { [llength $columns] == 4 } {
  set partition_width [[[ord::get_db] findMaster butterfly_partition] getWidth]
  set middle [expr {([lindex $columns 1] + $partition_width + [lindex $columns 2]) / 2}]
} else {
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
}
set track [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set clock_x [lindex $track 0]
foreach x $track {
  if { abs($x - $middle) < abs($clock_x - $middle) } { set clock_x $x }
}
place_pin -pin_name core_clk -layer M5 -location [list [expr {double($clock_x) / $dbu}] 0] \
  -pin_size {0.024 0.192} -force_to_die_boundary
foreach pin [[$block findBTerm core_clk] getBPins] {
  $pin setPlacementStatus FIRM
}

set_io_pin_constraint -pin_names [dict get $edges west] -region left:*
set_io_pin_constraint -pin_names [dict get $edges south] -region bottom:*

# samples in and error out face the feedback filter, and symbols leave above their registers
# these wait for the fences, because a pin keeps the first constraint that it is given
set filter [$block findRegion filter_region]
set symbols [$block findRegion symbols_region]
if { $filter ne "NULL" && $symbols ne "NULL" } {
  set filter_box [lindex [$filter getBoundaries] 0]
  set symbols_box [lindex [$symbols getBoundaries] 0]
  set filter_pins {}
  set other_pins {}
  foreach name [dict get $edges east] {
    if { [string match samples_* $name] || [string match time_error_* $name] } {
      lappend filter_pins $name
    } else {
      lappend other_pins $name
    }
  }
  set_io_pin_constraint -pin_names $filter_pins \
    -region [format "right:%.3f-%.3f" [expr {double([$filter_box yMin]) / $dbu}] [expr {double([$filter_box yMax]) / $dbu}]]
  set_io_pin_constraint -pin_names $other_pins -region right:*
  set_io_pin_constraint -pin_names [dict get $edges north] \
    -region [format "top:%.3f-%.3f" [expr {double([$symbols_box xMin]) / $dbu}] [expr {double([$symbols_box xMax]) / $dbu}]]
}
