# partition placement and the top's regions of the compact derivative
# the partitions stand where release 1.0 has them (ARRAY_LEFT), R0 in the top row and MX in the bottom
# row, and the east region takes what is left of the core east of the array
# the flow sources this inside a procedure, so what the procedures share is global

source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {double([$die dy]) / $dbu}]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set master [partition_master]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]
set channel [expr {($die_height - 2 * $partition_height) / 3}]
set array_width [expr {4 * $partition_width + 3 * $channel}]
set array_left [expr {round($::env(ARRAY_LEFT) / $site_width) * $site_width}]
set halo $::env(MACRO_ROWS_HALO_X)
set east_left [expr {$array_left + $array_width + $halo}]
if { $east_left >= $core_right } {
  utl::error FLW 934 [format "the partition array ends at %.3f um, east of the core" $east_left]
}

set regions [assign_regions $block]
array set area [region_areas $block $regions]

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

proc fence { block name boxes } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  return [odb::dbGroup_create $region $name]
}

# a box less a hole, as boxes that tile the rest
proc subtract { boxes hole } {
  lassign $hole hole_left hole_bottom hole_right hole_top
  set rest {}
  foreach box $boxes {
    lassign $box left bottom right top
    if { $hole_left >= $right || $hole_right <= $left || $hole_bottom >= $top || $hole_top <= $bottom } {
      lappend rest $box
      continue
    }
    if { $hole_left > $left } { lappend rest [list $left $bottom $hole_left $top] }
    if { $hole_right < $right } { lappend rest [list $hole_right $bottom $right $top] }
    set middle_left [expr {max($left, $hole_left)}]
    set middle_right [expr {min($right, $hole_right)}]
    if { $hole_bottom > $bottom } { lappend rest [list $middle_left $bottom $middle_right $hole_bottom] }
    if { $hole_top < $top } { lappend rest [list $middle_left $hole_top $middle_right $top] }
  }
  return $rest
}

set west_box [list [$core xMin] [$core yMin] [expr {round(($array_left - $halo) * $dbu)}] [$core yMax]]
set east_box [list [expr {round($east_left * $dbu)}] [$core yMin] [$core xMax] [$core yMax]]
set middle [expr {($core_bottom + $core_top) / 2}]

# register access where the middle channel meets the east region
set access_area [expr {$area(access) / $::env(FENCE_UTILIZATION)}]
set access_width [expr {ceil(sqrt($access_area) / $site_width) * $site_width}]
set access_height [expr {ceil($access_area / $access_width / $row_height) * $row_height}]
set access_bottom [expr {$core_bottom + round(($middle - $access_height / 2 - $core_bottom) / $row_height) * $row_height}]
set access_box [list [expr {round($east_left * $dbu)}] [expr {round($access_bottom * $dbu)}] \
  [expr {round(($east_left + $access_width) * $dbu)}] [expr {round(($access_bottom + $access_height) * $dbu)}]]

# the feedback filter across the east region, centered on the middle channel between the samples and
# time_error pins, with the access fence as a notch in its west side; a fence only as wide as the room
# east of the access fence stretched the loop to 70 um in height and cost it 37 ps at global route
set east_width [expr {$core_right - $east_left}]
set filter_area [expr {$area(filter) / $::env(FENCE_UTILIZATION)}]
set filter_height [expr {ceil(($filter_area + $access_width * $access_height) / $east_width / $row_height) * $row_height}]
set filter_bottom [expr {$core_bottom + round(($middle - $filter_height / 2 - $core_bottom) / $row_height) * $row_height}]
set filter_outer [list [expr {round($east_left * $dbu)}] [expr {round($filter_bottom * $dbu)}] \
  [$core xMax] [expr {round(($filter_bottom + $filter_height) * $dbu)}]]
set filter_boxes [subtract [list $filter_outer] $access_box]

# symbol output registers in the north-east corner, in a strip three times as wide as high
set symbols_area [expr {$area(symbols) / $::env(FENCE_UTILIZATION)}]
set symbols_height [expr {ceil(sqrt($symbols_area / 3) / $row_height) * $row_height}]
set symbols_width [expr {ceil($symbols_area / $symbols_height / $site_width) * $site_width}]
set symbols_box [list [expr {round(($core_right - $symbols_width) * $dbu)}] [expr {round(($core_top - $symbols_height) * $dbu)}] \
  [$core xMax] [$core yMax]]

# AXI4-Lite slave in the north-west corner
set axi_height [expr {ceil($area(axi) / $::env(FENCE_UTILIZATION) / (double([lindex $west_box 2] - [$core xMin]) / $dbu) / $row_height) * $row_height}]
set axi_box [list [$core xMin] [expr {round(($core_top - $axi_height) * $dbu)}] [lindex $west_box 2] [$core yMax]]

set groups [dict create]
dict set groups west [fence $block west_region [subtract [list $west_box] $axi_box]]
dict set groups axi [fence $block axi_region [list $axi_box]]
dict set groups east [fence $block east_region [subtract [subtract [list $east_box] $filter_outer] $symbols_box]]
dict set groups access [fence $block access_region [list $access_box]]
dict set groups filter [fence $block filter_region $filter_boxes]
dict set groups symbols [fence $block symbols_region [list $symbols_box]]
set counts [dict create]
dict for { inst region } $regions {
  if { $region ne "none" } {
    [dict get $groups $region] addInst $inst
  }
  dict incr counts $region
}
set east_area [expr {($core_right - $east_left) * ($core_top - $core_bottom)}]
puts [format "regions: west to %.3f um with %d cells, east from %.3f um with %d cells, %.1f um2 of cells in %.1f um2 outside its fences" \
  [expr {$array_left - $halo}] [dict get $counts west] $east_left [dict get $counts east] $area(east) \
  [expr {$east_area - $east_width * $filter_height - $symbols_width * $symbols_height}]]
set filter_box $filter_outer
foreach region { axi access filter symbols } {
  lassign [set ${region}_box] left bottom right top
  puts [format "regions: %s %.3f %.3f to %.3f %.3f um, %d cells, %.1f um2 of cells, %.0f%% full" $region \
    [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($right) / $dbu}] [expr {double($top) / $dbu}] \
    [dict get $counts $region] $area($region) [expr {100 * $area($region) * $dbu * $dbu / (double($right - $left) * ($top - $bottom))}]]
}
