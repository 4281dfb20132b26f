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
array set side [side_areas [array get area]]
set core_height [expr {$core_top - $core_bottom}]
set west_least [region_width $side(west) $core_height]
set east_least [region_width $side(east) $core_height]
set spare [expr {$core_right - $core_left - $array_width - $west_least - $east_least}]
if { $spare < 0 } {
  utl::error FLW 932 [format "the regions lack %.3f um of width" [expr {-$spare}]]
}
set west_width [expr {$west_least + $spare * $side(west) / ($side(west) + $side(east))}]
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
proc fence { block name boxes } {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  return [odb::dbGroup_create $region $name]
}

# a box less the holes in it, as boxes that tile the rest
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

set halo $::env(MACRO_ROWS_HALO_X)
set row_height [expr {double([$site getHeight]) / $dbu}]
set west_box [list [$core xMin] [$core yMin] [expr {round(($array_left - $halo) * $dbu)}] [$core yMax]]
set east_left [expr {$array_left + $array_width + $halo}]
set east_box [list [expr {round($east_left * $dbu)}] [$core yMin] [$core xMax] [$core yMax]]

# the feedback filter sits against the east edge, centered on the middle channel, in a box that holds
# its cells at FENCE_UTILIZATION, so that the loop and its port registers stay close
set filter_area [expr {$area(filter) / $::env(FENCE_UTILIZATION)}]
set filter_width [expr {min(sqrt($filter_area), $core_right - $east_left)}]
set filter_width [expr {ceil($filter_width / $site_width) * $site_width}]
set filter_height [expr {ceil($filter_area / $filter_width / $row_height) * $row_height}]
set middle [expr {($core_bottom + $core_top) / 2}]
set filter_bottom [expr {$core_bottom + round(($middle - $filter_height / 2 - $core_bottom) / $row_height) * $row_height}]
set filter_box [list [expr {round(($core_right - $filter_width) * $dbu)}] [expr {round($filter_bottom * $dbu)}] \
  [$core xMax] [expr {round(($filter_bottom + $filter_height) * $dbu)}]]

# the symbol output registers sit in the north-east corner, in a strip three times as wide as high
# under their pins
set symbols_area [expr {$area(symbols) / $::env(FENCE_UTILIZATION)}]
set symbols_height [expr {ceil(sqrt($symbols_area / 3) / $row_height) * $row_height}]
set symbols_width [expr {ceil($symbols_area / $symbols_height / $site_width) * $site_width}]
set symbols_box [list [expr {round(($core_right - $symbols_width) * $dbu)}] [expr {round(($core_top - $symbols_height) * $dbu)}] \
  [$core xMax] [$core yMax]]

# the AXI4-Lite slave sits in the north-west corner, so that the crossing's wires take the north
# channel and leave the west end of the middle channel to the bins
set axi_height [expr {ceil($area(axi) / $::env(FENCE_UTILIZATION) / (double([lindex $west_box 2] - [$core xMin]) / $dbu) / $row_height) * $row_height}]
set axi_box [list [$core xMin] [expr {round(($core_top - $axi_height) * $dbu)}] [lindex $west_box 2] [$core yMax]]

# the core side of the register access sits where the middle channel meets the east region, so that
# the register bus and the partitions' responses end there, beside the top registers
set access_area [expr {$area(access) / $::env(FENCE_UTILIZATION)}]
set access_width [expr {ceil(sqrt($access_area) / $site_width) * $site_width}]
set access_height [expr {ceil($access_area / $access_width / $row_height) * $row_height}]
set access_bottom [expr {$core_bottom + round(($middle - $access_height / 2 - $core_bottom) / $row_height) * $row_height}]
set access_box [list [expr {round($east_left * $dbu)}] [expr {round($access_bottom * $dbu)}] \
  [expr {round(($east_left + $access_width) * $dbu)}] [expr {round(($access_bottom + $access_height) * $dbu)}]]

set groups [dict create]
dict set groups west [fence $block west_region [subtract [list $west_box] $axi_box]]
dict set groups axi [fence $block axi_region [list $axi_box]]
dict set groups east [fence $block east_region [subtract [subtract [subtract [list $east_box] $filter_box] $symbols_box] $access_box]]
dict set groups access [fence $block access_region [list $access_box]]
dict set groups filter [fence $block filter_region [list $filter_box]]
dict set groups symbols [fence $block symbols_region [list $symbols_box]]
set counts [dict create]
dict for { inst region } $regions {
  if { $region ne "none" } {
    [dict get $groups $region] addInst $inst
  }
  dict incr counts $region
}
puts [format "regions: west to %.3f um with %d cells, east from %.3f um with %d cells" \
  [expr {$array_left - $halo}] [dict get $counts west] $east_left [dict get $counts east]]
foreach region { axi access filter symbols } {
  lassign [set ${region}_box] left bottom right top
  puts [format "regions: %s %.3f %.3f to %.3f %.3f um, %d cells, %.1f um2 of cells, %.0f%% full" $region \
    [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($right) / $dbu}] [expr {double($top) / $dbu}] \
    [dict get $counts $region] $area($region) [expr {100 * $area($region) * $dbu * $dbu / (double($right - $left) * ($top - $bottom))}]]
}
