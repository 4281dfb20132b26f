# top pins from the derivative's pin table: release 1.0's places on the west, south and east edges,
# the east edge one bump pitch nearer, and the symbols pins over their fence in the north-east corner
# every pin is fixed here, so the pin placer has none left to move

set block [ord::get_db_block]
set table [open $::env(PIN_TABLE)]
set placed 0
while { [gets $table line] >= 0 } {
  if { [string match "#*" $line] } { continue }
  lassign $line edge name layer x y width height
  if { [$block findBTerm $name] eq "NULL" } {
    utl::error FLW 935 "pin table names $name, which the netlist lacks"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] -force_to_die_boundary
  foreach pin [[$block findBTerm $name] getBPins] {
    $pin setPlacementStatus FIRM
  }
  incr placed
}
close $table

set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } { incr signal_pins }
}
if { $placed != $signal_pins } {
  utl::error FLW 936 "pin table places $placed of $signal_pins pins"
}
puts "pins: $placed placed from the pin table"
