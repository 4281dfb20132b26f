read_db $::env(SPARE_DONT_TOUCH_DB)
set block [ord::get_db_block]

set out [open $::env(SPARE_DONT_TOUCH_OUT) w]
puts $out "# database $::env(SPARE_DONT_TOUCH_DB)"
puts $out "kind\tname\tmaster\tdont_touch"

# spare cells and the signal nets on their pins
set cells 0
set nets [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^spare_[0-9]+_[a-z0-9]+$} [$inst getName]] } {
    continue
  }
  puts $out [join [list instance [$inst getName] [[$inst getMaster] getName] [$inst isDoNotTouch]] "\t"]
  incr cells
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    dict set nets [$net getName] [$net isDoNotTouch]
  }
}
foreach name [lsort [dict keys $nets]] {
  puts $out [join [list net $name - [dict get $nets $name]] "\t"]
}
close $out

if { $cells == 0 } {
  utl::error FLW 965 "no spare cells in $::env(SPARE_DONT_TOUCH_DB)"
}
puts "spare-dont-touch: $cells spare cells and [dict size $nets] nets written to $::env(SPARE_DONT_TOUCH_OUT)"
