read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the area of the change: the touched nets' wiring and pins with a margin, or the area that another run found
if { [info exists ::env(HOLD_DRC_BOX)] } {
  set file [open $::env(HOLD_DRC_BOX)]
  set box [string trim [read $file]]
  close $file
} else {
  set box {}
  set file [open $::env(HOLD_TOUCHED)]
  foreach name [split [string trim [read $file]] "\n"] {
    set net [$block findNet $name]
    if { $net eq "NULL" } { utl::error FLW 1241 "no touched net $name" }
    set parts {}
    if { [$net getWire] ne "NULL" } { lappend parts [[$net getWire] getBBox] }
    foreach iterm [$net getITerms] { lappend parts [[$iterm getInst] getBBox] }
    foreach part $parts {
      set corners [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
      if { $box eq {} } {
        set box $corners
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$part xMin])}] [expr {min($y0, [$part yMin])}] \
          [expr {max($x1, [$part xMax])}] [expr {max($y1, [$part yMax])}]]
      }
    }
  }
  close $file
  set margin [expr {round($::env(HOLD_DRC_MARGIN) * $dbu)}]
  lassign $box x0 y0 x1 y1
  set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  set out [open $::env(HOLD_DRC_BOX_OUT) w]
  puts $out $box
  close $out
}

drt::check_drc -box $box -output_file $::env(HOLD_DRC)
set violations 0
set drc [open $::env(HOLD_DRC)]
foreach line [split [read $drc] "\n"] {
  if { [string match "violation type:*" [string trim $line]] } { incr violations }
}
close $drc
set out [open $::env(REPORT_OUT) w]
puts $out "area\t[lmap value $box { format %.3f [expr {double($value) / $dbu}] }]"
puts $out "violations\t$violations"
close $out
