# top outline
# two rows of four partitions with channels of at most CHANNEL_WIDTH between them and to the north
# and south die edges, and the top's own regions west and east of them
# the die width is BUMP_PITCH times an even number plus 20 um, so the bump array centered on it has an
# odd number of columns with VDD on both outer ones, each 10 um from its die edge

set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] regions.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } { break }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set margin $row_height

set master [partition_master]
set partition_width [expr {double([$master getWidth]) / $dbu}]
set partition_height [expr {double([$master getHeight]) / $dbu}]

# three channels up the die, on whole pairs of rows
set pair [expr {2 * $row_height}]
set die_height [expr {floor((2 * $partition_height + 3 * $::env(CHANNEL_WIDTH)) / $pair) * $pair}]
set core_height [expr {$die_height - 2 * $margin}]

# regions wide enough for the top's own cells at REGION_UTILIZATION
array set area [region_areas $block [assign_regions $block]]
array set side [side_areas [array get area]]
set own_area [expr {$side(west) + $side(east) + $area(none)}]
set channel [expr {($die_height - 2 * $partition_height) / 3}]
set array_width [expr {4 * $partition_width + 3 * $channel}]
set region_width [expr {[region_width [expr {$side(west) + $area(none) / 2}] $core_height] + [region_width [expr {$side(east) + $area(none) / 2}] $core_height]}]
set bumps [expr {2 * int(ceil(($array_width + $region_width + 2 * $margin - 20) / $::env(BUMP_PITCH) / 2))}]
set die_width [expr {$bumps * $::env(BUMP_PITCH) + 20}]
set sites [expr {int(floor(($die_width - 2 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]

puts [format "outline: die %.3f x %.3f um, %d bump columns, channels %.3f um, own cells %.1f um2 (west %.1f, east %.1f, other %.1f)" \
  $die_width $die_height [expr {$bumps + 1}] $channel $own_area $side(west) $side(east) $area(none)]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
