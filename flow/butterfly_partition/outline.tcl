# the stage repairs timing before placement, with the later stages' cells
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# synthesized cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } { break }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
# core one row inside the die
set margin $row_height
set aspect $::env(PARTITION_ASPECT)

# die width W from (W - 2 margin) (aspect W - 2 margin) = core area
set core_area [expr {$cell_area / $::env(PARTITION_UTILIZATION)}]
set b [expr {2 * $margin * (1 + $aspect)}]
set die_width [expr {($b + sqrt($b * $b - 4 * $aspect * (4 * $margin * $margin - $core_area))) / (2 * $aspect)}]

# whole sites, and an even row count so that the top and bottom rails are one net
set sites [expr {round(($die_width - 2 * $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set rows [expr {2 * round(($aspect * $die_width - 2 * $margin) / $row_height / 2)}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]

puts [format "outline: cell area %.1f um2, die %.3f x %.3f um (1:%.3f), core %d sites by %d rows, utilization %.1f%%" \
  $cell_area $die_width $die_height [expr {$die_height / $die_width}] $sites $rows \
  [expr {100 * $cell_area / $core_width / $core_height}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
