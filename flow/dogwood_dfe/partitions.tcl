# partition placement and the top's regions
# the top row stands R0 and the bottom row MX, so the south edges of both, with the bins, register
# bus and clock pins, face the middle channel, and the north edges face the outer channels
# the columns sit between the west and east regions, whose widths follow their cell areas
# the flow sources this inside a procedure, so what the procedures share is global

source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]

set master [partition_master]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
set channel [expr {($die_height - 2 * $partition_height) / 3}]
set array_width [expr {4 * $partition_width + 3 * $channel}]

# each region gets its least width, and the rest of the core goes to them by their cell areas
set regions [assign_regions $block]
array set area [region_areas $block $regions]
set core_height [expr {$core_top - $core_bottom}]
set west_least [region_width $area(west) $core_height]
set east_least [region_width $area(east) $core_height]
set spare [expr {$core_right - $core_left - $array_width - $west_least - $east_least}]
if { $spare < 0 } {
  utl::error FLW 932 [format "the regions lack %.3f um of width" [expr {-$spare}]]
}
set west_width [expr {$west_least + $spare * $area(west) / ($area(west) + $area(east))}]
set array_left [expr {$core_left + round($west_width / $site_width) * $site_width}]

# partition p stands in row p / 4 (0 the top row) and column p % 4
set partitions {}
foreach inst [$block getInsts] {
  if { [$inst getMaster] eq $master } {
    lappend partitions $inst
  }
}
if { [llength $partitions] != 8 } {
  utl::error FLW 931 "[llength $partitions] partitions, not 8"
}
foreach inst $partitions {
  regexp {([0-9]+)$} [$inst getName] -> index
  set column [expr {$index % 4}]
  set x [expr {$array_left + $column * ($partition_width + $channel)}]
  if { $index < 4 } {
    set y [expr {2 * $channel + $partition_height}]
    set orientation R0
  } else {
    set y $channel
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "partition %s at %.3f %.3f %s" [$inst getName] $x $y $orientation]
}

# fences for the top's own logic, up to the row halo beside the array
proc fence { block name box } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  return $group
}
set halo $::env(MACRO_ROWS_HALO_X)
set west_box [list [$core xMin] [$core yMin] [expr {round(($array_left - $halo) * $dbu)}] [$core yMax]]
set east_left [expr {$array_left + $array_width + $halo}]
set east_box [list [expr {round($east_left * $dbu)}] [$core yMin] [$core xMax] [$core yMax]]
set west_group [fence $block west_region $west_box]
set east_group [fence $block east_region $east_box]
set counts { west 0 east 0 }
dict for { inst region } $regions {
  if { $region eq "west" } {
    $west_group addInst $inst
    dict incr counts west
  } elseif { $region eq "east" } {
    $east_group addInst $inst
    dict incr counts east
  }
}
puts [format "regions: west to %.3f um with %d cells, east from %.3f um with %d cells" \
  [expr {$array_left - $halo}] [dict get $counts west] $east_left [dict get $counts east]]
