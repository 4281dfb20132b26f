read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(HOLD_ROUTED_DEF)
set block [ord::get_db_block]

# a DEF carries no dont_touch, so the unused spares and their tie nets get theirs back
set kept 0
set file [open $::env(HOLD_DONT_TOUCH)]
foreach line [split [string trim [read $file]] "\n"] {
  set kind [string range $line 0 [expr {[string first " " $line] - 1}]]
  set name [string range $line [expr {[string first " " $line] + 1}] end]
  set object [expr {$kind eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
  if { $object eq "NULL" } { utl::error FLW 1221 "no $kind $name in the routed DEF" }
  $object setDoNotTouch 1
  incr kept
}
close $file

# the touched nets are wired and no other net lost its wiring
set touched {}
set file [open $::env(HOLD_TOUCHED)]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if { $net eq "NULL" } { utl::error FLW 1222 "no touched net $name in the routed DEF" }
  if { [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    utl::error FLW 1222 "touched net $name has no wiring"
  }
  lappend touched $name
}
close $file
set unwired 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unwired
  }
}
if { $unwired } { utl::error FLW 1223 "$unwired nets have no wiring in the routed DEF" }

set report [open $::env(HOLD_REPORT) w]
puts $report "instances [llength [$block getInsts]], nets [llength [$block getNets]], dont_touch set again on $kept"
close $report
write_db $::env(HOLD_DB)
