# the flow sources this inside a procedure, so the procedures share globals

set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set core [$::block getCoreArea]
set ::core_left [expr {double([$core xMin]) / $::dbu}]
set ::core_right [expr {double([$core xMax]) / $::dbu}]
set ::core_bottom [expr {double([$core yMin]) / $::dbu}]
set ::core_top [expr {double([$core yMax]) / $::dbu}]

set site [[lindex [$::block getRows] 0] getSite]
set ::site_width [expr {double([$site getWidth]) / $::dbu}]
set ::row_height [expr {double([$site getHeight]) / $::dbu}]

proc micron { value } { return [expr {double($value) / $::dbu}] }

proc find_macro { pattern } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] isBlock] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# pin-side keep-out for hold buffers
# room for about five hold buffers per signal input, at half density
set hold_buffer [[ord::get_db] findMaster $::env(HOLD_BUF_CELL)]
set ::hold_buffer_area [expr {[micron [$hold_buffer getWidth]] * [micron [$hold_buffer getHeight]]}]

proc pin_halo { inst } {
  set inputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && ![string match *clk [$mterm getName]] } {
      incr inputs
    }
  }
  set height [micron [[$inst getMaster] getHeight]]
  set width [expr {5 * $inputs * $::hold_buffer_area / 0.5 / $height}]
  return [expr {ceil($width / $::site_width) * $::site_width}]
}

# macro and its keep-out
# pins lie on the west edge in R0 and on the east edge in MY
proc place_register_file { inst x y orientation } {
  set master [$inst getMaster]
  set width [micron [$master getWidth]]
  set height [micron [$master getHeight]]
  set halo [pin_halo $inst]
  set x [expr {$::core_left + floor(($x - $::core_left) / $::site_width + 1e-6) * $::site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation

  if { $orientation eq "MY" } {
    set keepout [list [expr {$x + $width}] $y [expr {$x + $width + $halo}] [expr {$y + $height}]]
  } else {
    set keepout [list [expr {$x - $halo}] $y $x [expr {$y + $height}]]
  }
  set blockage [odb::dbBlockage_create $::block {*}[lmap value $keepout { expr {round($value * $::dbu)} }]]
  $blockage setSoft
  puts [format "macro %s at %.3f %.3f %s, hold buffer keep-out %.3f um wide" [$inst getName] $x $y $orientation $halo]
}

proc height { inst } { return [micron [[$inst getMaster] getHeight]] }
proc width { inst } { return [micron [[$inst getMaster] getWidth]] }

set tap_a [list [find_macro *tap_a_low*] [find_macro *tap_a_high*]]
set tap_b [list [find_macro *tap_b_low*] [find_macro *tap_b_high*]]
set history [find_macro *history_memory*]
set error [find_macro *error_memory*]

# tap set A on the west edge and set B on the east, pins inwards, history and error above them
# the gaps between stacked macros stay inside the row halos to avoid short rows, and shrink to a
# few tracks where the core is short
set stacked [expr {2 * [height [lindex $tap_a 0]] + [height $history]}]
set core_height [expr {$::core_top - $::core_bottom}]
# place_macro may lift each macro by up to an M4 track to put its pins on tracks
set track [micron [[[ord::get_db_tech] findLayer M4] getPitch]]
set gap [expr {min(2 * $::env(MACRO_ROWS_HALO_Y), ($core_height - $stacked - 3 * $track) / 2)}]
set minimum_gap 0.096
set x_east [expr {$::core_right - [width [lindex $tap_b 0]]}]

if { $gap >= $minimum_gap } {
  set y [expr {$::core_bottom + ($core_height - $stacked - 2 * $gap - 3 * $track) / 2}]
  foreach west [concat $tap_a $history] east [concat $tap_b $error] {
    place_register_file $west $::core_left $y MY
    place_register_file $east $x_east $y R0
    set y [expr {double([[$west getBBox] yMax]) / $::dbu + $gap}]
  }
} else {
  # no room for three high, so history and error go back to back at the north edge
  set gap [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]
  set y [expr {$::core_bottom + ($core_height - 2 * [height [lindex $tap_a 0]] - $gap) / 2}]
  foreach west $tap_a east $tap_b {
    place_register_file $west $::core_left $y MY
    place_register_file $east $x_east $y R0
    set y [expr {double([[$west getBBox] yMax]) / $::dbu + $gap}]
  }
  set middle [expr {($::core_left + $::core_right) / 2}]
  place_register_file $history [expr {$middle - [width $history]}] [expr {$::core_top - [height $history]}] R0
  place_register_file $error $middle [expr {$::core_top - [height $error]}] MY
}
