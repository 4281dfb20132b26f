# top outline of the compact derivative
# the height and the channels are release 1.0's, and the width is fixed: DIE_WIDTH must be BUMP_PITCH
# times a whole number plus 20 um, so that the outer bump columns stand 10 um inside the die edges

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
set partition_height [expr {double([$master getHeight]) / $dbu}]

set pair [expr {2 * $row_height}]
set die_height [expr {floor((2 * $partition_height + 3 * $::env(CHANNEL_WIDTH)) / $pair) * $pair}]
set core_height [expr {$die_height - 2 * $margin}]
set channel [expr {($die_height - 2 * $partition_height) / 3}]

set die_width $::env(DIE_WIDTH)
set pitches [expr {($die_width - 20.0) / $::env(BUMP_PITCH)}]
if { abs($pitches - round($pitches)) > 1e-6 } {
  utl::error FLW 933 "die width $die_width um is no whole number of bump pitches plus 20 um"
}
set sites [expr {int(floor(($die_width - 2 * $margin) / $site_width))}]
set core_width [expr {$sites * $site_width}]

array set area [region_areas $block [assign_regions $block]]
array set side [side_areas [array get area]]
puts [format "outline: die %.3f x %.3f um, %d bump columns, channels %.3f um, own cells %.1f um2 (west %.1f, east %.1f, other %.1f)" \
  $die_width $die_height [expr {round($pitches) + 1}] $channel [expr {$side(west) + $side(east) + $area(none)}] \
  $side(west) $side(east) $area(none)]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
