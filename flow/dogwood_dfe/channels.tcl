# east-west wires in the three horizontal channels at each column boundary, after a trial global route
# run in the flow's environment with REPORT_STAGE set to the stage's file name (3_place, ...)
# a net counts in a channel when its guide on a horizontal layer runs across the boundary there, and in
# the total when it has pins on both sides; the outer boundaries lie in the row halos beside the array

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# columns and rows of the partitions
set lefts {}
set bottoms {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "butterfly_partition" } {
    set box [$inst getBBox]
    lappend lefts [$box xMin]
    lappend bottoms [$box yMin]
    set width [$box getDX]
    set height [$box getDY]
  }
}
set lefts [lsort -integer -unique $lefts]
set bottoms [lsort -integer -unique $bottoms]
if { [llength $lefts] != 4 || [llength $bottoms] != 2 } {
  utl::error FLW 940 "partitions stand in [llength $lefts] columns and [llength $bottoms] rows, not 4 and 2"
}
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu / 2)}]
set boundaries [list [expr {[lindex $lefts 0] - $halo}]]
for { set column 0 } { $column < 3 } { incr column } {
  lappend boundaries [expr {([lindex $lefts $column] + $width + [lindex $lefts [expr {$column + 1}]]) / 2}]
}
lappend boundaries [expr {[lindex $lefts 3] + $width + $halo}]
lassign $bottoms bottom_row top_row
set channels [dict create \
  south [list [$core yMin] $bottom_row] \
  middle [list [expr {$bottom_row + $height}] $top_row] \
  north [list [expr {$top_row + $height}] [$core yMax]]]

# free tracks of the horizontal layers in each channel at each boundary, less the supply wires
set layers {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"
       && [$layer getRoutingLevel] >= [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
       && [$layer getRoutingLevel] <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] } {
    lappend layers $layer
  }
}
set supply_boxes [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni { POWER GROUND } } { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } { continue }
      dict lappend supply_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set ::block $block
set ::supply_boxes $supply_boxes
proc free_tracks { layer low high x } {
  set grid [$::block findTrackGrid $layer]
  set clear [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set boxes [expr {[dict exists $::supply_boxes [$layer getName]] ? [dict get $::supply_boxes [$layer getName]] : {}}]
  set count 0
  foreach y [$grid getGridY] {
    if { $y < $low || $y > $high } { continue }
    set blocked 0
    foreach box $boxes {
      lassign $box box_left box_bottom box_right box_top
      if { $box_left <= $x && $x <= $box_right && $y > $box_bottom - $clear && $y < $box_top + $clear } {
        set blocked 1
        break
      }
    }
    if { !$blocked } { incr count }
  }
  return $count
}

# trial global route with guides
source $::env(FASTROUTE_TCL)
set guide_file $::env(REPORTS_DIR)/${stage}_channels.guide
global_route -allow_congestion -guide_file $guide_file

# guides on horizontal layers that run across a boundary, by net
set horizontal {}
foreach layer $layers { lappend horizontal [$layer getName] }
set crossings [dict create]
set guides [open $guide_file]
set net ""
while { [gets $guides line] >= 0 } {
  set fields [split [string trim $line]]
  if { [llength $fields] == 1 && $fields ni { ( ) } } {
    set net [lindex $fields 0]
    continue
  }
  if { [llength $fields] != 5 || [lindex $fields 4] ni $horizontal } { continue }
  lassign $fields left bottom right top
  set middle_y [expr {($bottom + $top) / 2}]
  for { set index 0 } { $index < 5 } { incr index } {
    set x [lindex $boundaries $index]
    if { $left >= $x || $right <= $x } { continue }
    dict for { channel span } $channels {
      lassign $span low high
      if { $middle_y >= $low && $middle_y <= $high } {
        dict set crossings $index $channel $net 1
      }
    }
  }
}
close $guides

# nets with pins on both sides of each boundary, routed or not
set spans [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" } { continue }
  set xs {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if { $found } { lappend xs $x }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  if { [llength $xs] < 2 } { continue }
  set xs [lsort -integer $xs]
  for { set index 0 } { $index < 5 } { incr index } {
    set x [lindex $boundaries $index]
    if { [lindex $xs 0] < $x && [lindex $xs end] > $x } {
      dict incr spans $index
    }
  }
}

set out [open $::env(REPORTS_DIR)/${stage}_channels.txt w]
puts $out [format "%-9s %8s %8s %15s %15s %15s" boundary x_um nets south middle north]
for { set index 0 } { $index < 5 } { incr index } {
  set x [lindex $boundaries $index]
  set row [list B$index [format %.1f [expr {double($x) / $dbu}]] [expr {[dict exists $spans $index] ? [dict get $spans $index] : 0}]]
  dict for { channel span } $channels {
    lassign $span low high
    set tracks 0
    foreach layer $layers { incr tracks [free_tracks $layer $low $high $x] }
    set used [expr {[dict exists $crossings $index $channel] ? [dict size [dict get $crossings $index $channel]] : 0}]
    lappend row "$used/$tracks"
  }
  puts $out [format "%-9s %8s %8s %15s %15s %15s" {*}$row]
}
puts $out "channels: south [format %.2f [expr {double([lindex [dict get $channels south] 1] - [lindex [dict get $channels south] 0]) / $dbu}]] um,\
 middle [format %.2f [expr {double([lindex [dict get $channels middle] 1] - [lindex [dict get $channels middle] 0]) / $dbu}]] um,\
 north [format %.2f [expr {double([lindex [dict get $channels north] 1] - [lindex [dict get $channels north] 0]) / $dbu}]] um high;\
 wires/tracks on [join $horizontal {, }], tracks before the router's reserve"
close $out
