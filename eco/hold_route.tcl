read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(HOLD_PATCHED_DEF)
set block [ord::get_db_block]
set_thread_count $::env(HOLD_THREADS)

set touched [dict create]
set file [open $::env(HOLD_ROUTED)]
foreach name [split [string trim [read $file]] "\n"] {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net isSpecial] } { utl::error FLW 1211 "routed net $name is missing or special in the patched DEF" }
  if { [$net getWire] ne "NULL" } { utl::error FLW 1212 "routed net $name still has wiring" }
  dict set touched $name $net
}
close $file

# every other net becomes special, its wiring turned shape by shape into special wires, which the router
# keeps as they are; a regular wire it would rip up and move whatever its wire type
set converted 0
set shapes 0
set itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $touched [$net getName]] } { continue }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while { [$itr next $shape] } {
      if { [$shape isVia] } {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if { $via eq "NULL" } { set via [$shape getVia] }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
    incr converted
  }
  $net setSpecial
}
set regular 0
foreach net [$block getNets] {
  if { ![$net isSpecial] } { incr regular }
}
if { $regular != [dict size $touched] } {
  utl::error FLW 1213 "$regular regular nets in the scratch session for [dict size $touched] touched nets"
}

# every special shape, to tell that the router left them where they were
proc special_shapes { block } {
  set count 0
  set sum 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] } { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        incr count
        set sum [expr {($sum * 31 + [$box xMin] + 7 * [$box yMin] + 13 * [$box xMax] + 17 * [$box yMax]) % 2305843009213693951}]
      }
    }
  }
  return [list $count $sum]
}
set shapes_before [special_shapes $block]

# the touched nets alone, up to the top layer of the change
set layers $::env(HOLD_BOTTOM_LAYER)-$::env(HOLD_TOP_LAYER)
set_routing_layers -signal $layers -clock $layers
global_route -verbose
detailed_route -bottom_routing_layer $::env(HOLD_BOTTOM_LAYER) -top_routing_layer $::env(HOLD_TOP_LAYER) \
  -output_drc $::env(HOLD_DRC) -droute_end_iter $::env(HOLD_ROUTE_ITERATIONS) -verbose 1

if { [special_shapes $block] ne $shapes_before } {
  utl::error FLW 1217 "the router changed special shapes ([special_shapes $block] against $shapes_before)"
}

# every touched net of two pins or more routed, the router's own count of violations, and antennas, which
# get no diode here
set unrouted {}
dict for { name net } $touched {
  if { [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } { lappend unrouted $name }
}
if { ![file exists $::env(HOLD_DRC)] } { utl::error FLW 1215 "the router wrote no violation report" }
set violations 0
set drc [open $::env(HOLD_DRC)]
foreach line [split [read $drc] "\n"] {
  if { [string match "violation type:*" [string trim $line]] } { incr violations }
}
close $drc
set antenna_report [file rootname $::env(HOLD_DRC)]_antennas.log
set antennas [check_antennas -report_file $antenna_report]

set report [open $::env(HOLD_REPORT) w]
puts $report "nets made special $converted with $shapes shapes, $regular touched nets routed on $layers"
puts $report "router violations $violations"
puts $report "antenna violations $antennas"
puts $report "touched nets left unrouted [llength $unrouted] $unrouted"
close $report

# a failed route is kept under another name, for a look, and the stage writes no DEF
if { [llength $unrouted] || $violations } {
  write_def [file rootname $::env(HOLD_ROUTED_DEF)]_failed.def
  if { [llength $unrouted] } { utl::error FLW 1214 "touched nets left unrouted: $unrouted" }
  utl::error FLW 1216 "$violations router violations, see $::env(HOLD_DRC)"
}
write_def $::env(HOLD_ROUTED_DEF)
