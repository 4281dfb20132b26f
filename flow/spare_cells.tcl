# spare cell groups for later metal-only changes, placed after global placement and ahead of the scan
# stitch, which this script sources at its end with the other scripts of the hook, so that the spare
# flops join the chains
# the flow sources this inside a procedure, so what the procedures share is global

set ::block [ord::get_db_block]
set block $::block
set db [ord::get_db]
set ::dbu [$block getDbUnitsPerMicron]
set radius [expr {$::env(SPARE_RADIUS) * $::dbu}]

proc micron { value } { return [expr {double($value) / $::dbu}] }

proc find_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    utl::error FLW 950 "no spare master $name"
  }
  return $master
}

# masters of a group: the gates, one scan flop and the group's own tie cells
set gate_masters [lmap name $::env(SPARE_GATES) { find_master $name }]
set flop_master [find_master $::env(SPARE_FLOP)]
set tie_low_master [find_master $::env(SPARE_TIE_LOW)]
set tie_high_master [find_master $::env(SPARE_TIE_HIGH)]
set group_masters [concat [list $tie_low_master] $gate_masters [list $tie_high_master $flop_master]]
set group_width 0
foreach master $group_masters {
  incr group_width [$master getWidth]
}
set group_size [llength $group_masters]

# nets the spare flops join
proc port_net { name } {
  set bterm [$::block findBTerm $name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    utl::error FLW 958 "no net on port $name for the spare flops"
  }
  return [$bterm getNet]
}
# scan enable as the design's scan flops have it, behind the port's buffer
set scan_enable NULL
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}
if { $scan_enable eq "NULL" } {
  utl::error FLW 951 "no scan flop with a scan enable for the spare flops"
}
set core_clock [port_net core_clk]
set cfg_regions [expr {[info exists ::env(SPARE_CFG_REGIONS)] ? $::env(SPARE_CFG_REGIONS) : {}}]
set cfg_sync_pattern [expr {[info exists ::env(SPARE_CFG_SYNC)] ? $::env(SPARE_CFG_SYNC) : {}}]
if { [llength $cfg_regions] || $cfg_sync_pattern ne {} } {
  set cfg_clock [port_net cfg_clk]
}

# areas that hold logic: each box of each region at the top, and in a partition the strip between the
# macro columns and their keep-outs
set areas {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend areas [list $region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set core [$block getCoreArea]
if { [llength $areas] == 0 } {
  set taken {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend taken [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend taken [list [[$blockage getBBox] xMin] [[$blockage getBBox] xMax]]
  }
  set taken [lsort -integer -index 0 $taken]
  set best_left [$core xMin]
  set best_right [$core xMin]
  set left [$core xMin]
  foreach span [concat $taken [list [list [$core xMax] [$core xMax]]]] {
    lassign $span span_left span_right
    if { $span_left - $left > $best_right - $best_left } {
      set best_left $left
      set best_right $span_left
    }
    set left [expr {max($left, $span_right)}]
  }
  lappend areas [list NULL $best_left [$core yMin] $best_right [$core yMax]]
}

# the grid of groups in a box with the fewest groups, at least count, that puts every point of the box within
# the limit of the middle of its cell of the grid; of equal counts the one of least reach
proc best_grid { width height count limit } {
  set best {}
  for { set columns 1 } { $columns <= 64 } { incr columns } {
    for { set rows 1 } { $rows <= 64 } { incr rows } {
      set reach [expr {($width / $columns + $height / $rows) / 2.0}]
      set groups [expr {$columns * $rows}]
      if { $groups < $count || $reach > $limit } { continue }
      if { $best eq {} || $groups < [lindex $best 3] || ($groups == [lindex $best 3] && $reach < [lindex $best 2]) } {
        set best [list $columns $rows $reach $groups]
      }
    }
  }
  if { $best eq {} } {
    utl::error FLW 955 "no grid of spare groups reaches a box of $width by $height"
  }
  return $best
}

# groups are planned inside the radius by half a group's width and a row, since a group stands in one run
# of sites that may lie a little off its point, and the radius holds for each of its cells
set limit [expr {$radius - $group_width / 2 - [[[lindex [$block getRows] 0] getSite] getHeight]}]

# groups that coverage needs
set cover {}
set covered 0
foreach area $areas {
  lassign $area region x0 y0 x1 y1
  set groups [lindex [best_grid [expr {$x1 - $x0}] [expr {$y1 - $y0}] 1 $limit] 3]
  lappend cover $groups
  incr covered $groups
}

# at least the fraction of the level's cells, added to the boxes with the most area a group
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isCore] && ![string match TAPCELL* [$master getName]] && [$master getType] ne "CORE_SPACER" } {
    incr cells
  }
}
set wanted [expr {int(ceil($::env(SPARE_FRACTION) * $cells / $group_size))}]
set total $covered
while { $total < $wanted } {
  set pick 0
  set pick_area 0.0
  for { set index 0 } { $index < [llength $areas] } { incr index } {
    lassign [lindex $areas $index] region x0 y0 x1 y1
    set share [expr {double($x1 - $x0) * ($y1 - $y0) / [lindex $cover $index]}]
    if { $share > $pick_area } {
      set pick $index
      set pick_area $share
    }
  }
  lassign [lindex $areas $pick] region x0 y0 x1 y1
  set groups [lindex [best_grid [expr {$x1 - $x0}] [expr {$y1 - $y0}] [expr {[lindex $cover $pick] + 1}] $limit] 3]
  incr total [expr {$groups - [lindex $cover $pick]}]
  lset cover $pick $groups
}

# group centres, each at the middle of its cell of the grid
set centres {}
foreach area $areas count $cover {
  lassign $area region x0 y0 x1 y1
  lassign [best_grid [expr {$x1 - $x0}] [expr {$y1 - $y0}] $count $limit] columns rows
  set clock $core_clock
  if { $region ne "NULL" && [$region getName] in $cfg_regions } {
    set clock $cfg_clock
  }
  for { set column 0 } { $column < $columns } { incr column } {
    for { set row 0 } { $row < $rows } { incr row } {
      lappend centres [list $area [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
        [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}] $clock]
    }
  }
}

# a fence too full for a fixed run of sites gets its group beside it, in the nearest box of another region,
# at the point of that box nearest to the fence's middle
set beside_regions [expr {[info exists ::env(SPARE_BESIDE_REGIONS)] ? $::env(SPARE_BESIDE_REGIONS) : {}}]
set moved {}
foreach centre $centres {
  lassign $centre area x y clock
  lassign $area region x0 y0 x1 y1
  if { $region eq "NULL" || [$region getName] ni $beside_regions } {
    lappend moved $centre
    continue
  }
  set nearest {}
  foreach other $areas {
    lassign $other other_region other_x0 other_y0 other_x1 other_y1
    if { $other_region eq $region || ([$other_region getName] in $beside_regions) } { continue }
    set near_x [expr {max($other_x0, min($x, $other_x1))}]
    set near_y [expr {max($other_y0, min($y, $other_y1))}]
    set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
    if { $nearest eq {} || $distance < [lindex $nearest 3] } {
      set nearest [list $other $near_x $near_y $distance]
    }
  }
  lassign $nearest other near_x near_y
  lappend moved [list $other $near_x $near_y $clock]
  puts [format "spare cells: group of %s beside it in %s at %.2f %.2f" [$region getName] [[lindex $other 0] getName] \
    [micron $near_x] [micron $near_y]]
}
set centres $moved

# one more group with a cfg_clk flop beside the cfg_clk reset synchronizer, in the box nearest to it
if { $cfg_sync_pattern ne {} } {
  set sync_x 0.0
  set sync_y 0.0
  set found 0
  foreach inst [$block getInsts] {
    if { [string match $cfg_sync_pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL" } {
      set box [$inst getBBox]
      set sync_x [expr {$sync_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sync_y [expr {$sync_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr found
    }
  }
  if { $found == 0 } {
    utl::error FLW 952 "no register matches $cfg_sync_pattern"
  }
  set sync_x [expr {$sync_x / $found}]
  set sync_y [expr {$sync_y / $found}]
  set nearest {}
  foreach area $areas {
    lassign $area region x0 y0 x1 y1
    set distance [expr {max($x0 - $sync_x, 0, $sync_x - $x1) + max($y0 - $sync_y, 0, $sync_y - $y1)}]
    if { $nearest eq {} || $distance < [lindex $nearest 1] } {
      set nearest [list $area $distance]
    }
  }
  lappend centres [list [lindex $nearest 0] $sync_x $sync_y $cfg_clock]
  puts [format "spare cells: cfg_clk reset synchronizer at %.2f %.2f" [micron $sync_x] [micron $sync_y]]
}

# occupied spans of each row: fixed cells, macros and blockages
array unset ::taken
set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list $row [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
proc occupy { x0 y0 x1 y1 } {
  for { set index 0 } { $index < [llength $::rows] } { incr index } {
    lassign [lindex $::rows $index] row row_bottom row_top
    if { $row_bottom < $y1 && $row_top > $y0 } {
      lappend ::taken($index) [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if { [$inst isFixed] || [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# the free run of sites nearest to a point, inside a box
proc free_run { x0 y0 x1 y1 x y width } {
  set best {}
  for { set index 0 } { $index < [llength $::rows] } { incr index } {
    lassign [lindex $::rows $index] row row_bottom row_top row_left row_right
    if { $row_bottom < $y0 || $row_top > $y1 } { continue }
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set spans [lsort -integer -index 0 [expr {[info exists ::taken($index)] ? $::taken($index) : {}}]]
    set left [expr {max($x0, $row_left)}]
    foreach span [concat $spans [list [list $row_right $row_right]]] {
      lassign $span span_left span_right
      set right [expr {min($span_left, $x1, $row_right)}]
      set first [expr {$origin + int(ceil(double($left - $origin) / $site_width)) * $site_width}]
      set last [expr {$origin + int(floor(double($right - $width - $origin) / $site_width)) * $site_width}]
      if { $last >= $first } {
        set want [expr {$x - $width / 2}]
        set at [expr {$origin + round(double($want - $origin) / $site_width) * $site_width}]
        set at [expr {max($first, min($last, $at))}]
        set cost [expr {abs($at + $width / 2 - $x) + abs(($row_bottom + $row_top) / 2 - $y)}]
        if { $best eq {} || $cost < [lindex $best 2] } {
          set best [list $index $at $cost]
        }
      }
      set left [expr {max($left, $span_right)}]
    }
  }
  return $best
}

# each group in one run of sites: tie-low, gates, tie-high, flop
set kinds [lmap master $group_masters { string tolower [lindex [split [$master getName] x_] 0] }]
set placed [dict create]
set group_index 0
foreach centre $centres {
  lassign $centre area x y clock
  lassign $area region x0 y0 x1 y1
  set run [free_run $x0 $y0 $x1 $y1 $x $y $group_width]
  if { $run eq {} } {
    utl::error FLW 953 [format "no free run of %.3f um for a spare group near %.2f %.2f" [micron $group_width] [micron $x] [micron $y]]
  }
  lassign $run row_index at
  lassign [lindex $::rows $row_index] row row_bottom
  set orient [$row getOrient]
  set area_name [expr {$region eq "NULL" ? "core" : [$region getName]}]
  set prefix spare_${group_index}
  set tie_low_net [odb::dbNet_create $block ${prefix}_tie_low]

  set left $at
  foreach master $group_masters kind $kinds {
    set inst [odb::dbInst_create $block $master ${prefix}_$kind]
    $inst setOrient $orient
    $inst setLocation $left $row_bottom
    $inst setPlacementStatus FIRM
    set left [expr {$left + [$master getWidth]}]
    if { $region ne "NULL" } {
      [lindex [$region getGroups] 0] addInst $inst
    }
    if { $master eq $tie_low_master } {
      [$inst getFirstOutput] connect $tie_low_net
    } elseif { $master eq $flop_master } {
      # the stitch connects SI and QN, and the clock distribution and tree take CLK on
      [$inst findITerm D] connect $tie_low_net
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $clock
    } else {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" } {
          $iterm connect $tie_low_net
        }
      }
    }
    if { $master ne $flop_master } {
      $inst setDoNotTouch 1
    }
  }
  $tie_low_net setDoNotTouch 1
  lappend ::taken($row_index) [list $at $left]
  dict incr placed "$area_name [$clock getName]"
  incr group_index
}
global_connect

foreach key [lsort [dict keys $placed]] {
  lassign $key area_name clock_name
  puts [format "spare cells: %-16s %2d groups, flops on %s" $area_name [dict get $placed $key] $clock_name]
}
utl::info FLW 954 [format "spare cells: %d groups of %d cells (%d for coverage at %.1f um, planned at %.1f um, %d for %.1f%% of %d cells)" \
  $group_index $group_size $covered $::env(SPARE_RADIUS) [micron $limit] $wanted [expr {100 * $::env(SPARE_FRACTION)}] $cells]

foreach script $::env(SPARE_NEXT_TCL) {
  source $script
}
