read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

# start cells by name, from the import
set start_file [open $::env(ECO_START_CELLS)]
set start_names [dict create]
foreach name [split [string trim [read $start_file]] "\n"] { dict set start_names $name 1 }
close $start_file
set new_cells {}
set before [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $start_names [$inst getName]] } {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  } else {
    lappend new_cells $inst
  }
}

# the free box of the east region above or below the filter's fence
proc ::region_boxes { name } {
  foreach region [[ord::get_db_block] getRegions] {
    if { [$region getName] eq $name } {
      return [lmap box [$region getBoundaries] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    }
  }
  utl::error FLW 1121 "no region $name"
}
lassign [lindex [region_boxes $::env(ECO_FENCE)] 0] fx0 fy0 fx1 fy1
set best {}
set best_free 0
foreach box [region_boxes $::env(ECO_REGION)] {
  lassign $box x0 y0 x1 y1
  if { min($x1, $fx1) - max($x0, $fx0) <= 0 || ($y1 != $fy0 && $y0 != $fy1) } { continue }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$inst isPlaced] } { continue }
    lassign [$inst getLocation] x y
    if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set free [expr {double($x1 - $x0) * ($y1 - $y0) - $used}]
  if { $free > $best_free } {
    set best $box
    set best_free $free
  }
}
if { $best eq {} } { utl::error FLW 1122 "no box of $::env(ECO_REGION) borders $::env(ECO_FENCE)" }
lassign $best bx0 by0 bx1 by1

# the monitor's area lies along the fence, as wide as the box's edge on it and deep enough for the
# target density
set movable {}
set area 0.0
foreach inst $new_cells {
  if { [string match ${prefix}tap_* [$inst getName]] } { continue }
  lappend movable $inst
  set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set x0 [expr {max($bx0, $fx0)}]
set x1 [expr {min($bx1, $fx1)}]
set depth [expr {round($area / $::env(ECO_DENSITY) / ($x1 - $x0))}]
if { $by1 <= $fy0 } {
  set y1 $by1
  set y0 [expr {max($by0, $by1 - $depth)}]
} else {
  set y0 $by0
  set y1 [expr {min($by1, $by0 + $depth)}]
}
puts "monitor area: [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] um, [format %.0f [expr {$area / $dbu / $dbu}]] um2 of new cells"

# tap buffers stay at their registers; every other new cell moves to the mean of its neighbours,
# the start cells holding it, over nets of a few pins
set position [dict create]
foreach inst $movable {
  dict set position $inst [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
proc ::anchor { inst } {
  upvar #0 position position
  if { [dict exists $position $inst] } { return [dict get $position $inst] }
  lassign [$inst getLocation] x y
  return [list $x $y]
}
for { set round 0 } { $round < 40 } { incr round } {
  foreach inst $movable {
    set sx 0.0
    set sy 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
      set others [$net getITerms]
      if { [llength $others] > 24 } { continue }
      foreach other $others {
        set neighbour [$other getInst]
        if { $neighbour eq $inst } { continue }
        lassign [anchor $neighbour] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
        incr count
      }
    }
    if { $count } {
      dict set position $inst [list [expr {min(max($sx / $count, $x0), $x1)}] [expr {min(max($sy / $count, $y0), $y1)}]]
    }
  }
}

# spread in columns of equal area, each filled upwards in the order of the relaxed positions
set columns [expr {max(1, int(($x1 - $x0) / ($::env(ECO_COLUMN_WIDTH) * $dbu)))}]
set order [lsort -real -index 1 [lmap inst $movable { list $inst [lindex [dict get $position $inst] 0] [lindex [dict get $position $inst] 1] }]]
set column_area [expr {$area / $columns}]
set column_width [expr {double($x1 - $x0) / $columns}]
set column 0
set filled 0.0
set members($column) {}
foreach item $order {
  set inst [lindex $item 0]
  set cell_area [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  if { $filled + $cell_area / 2 > $column_area * ($column + 1) && $column < $columns - 1 } {
    incr column
    set members($column) {}
  }
  lappend members($column) $item
  set filled [expr {$filled + $cell_area}]
}
set flops {}
for { set column 0 } { $column < $columns } { incr column } {
  if { ![info exists members($column)] } { continue }
  set column_filled 0.0
  set left [expr {$x0 + $column * $column_width}]
  foreach item [lsort -real -index 2 $members($column)] {
    set inst [lindex $item 0]
    set master [$inst getMaster]
    set y [expr {$y0 + ($y1 - $y0) * $column_filled / $column_area}]
    set x [expr {$left + $column_width / 2.0 - [$master getWidth] / 2.0}]
    $inst setLocation [expr {round($x)}] [expr {round(min($y, $y1 - [$master getHeight]))}]
    $inst setPlacementStatus PLACED
    set column_filled [expr {$column_filled + double([$master getWidth]) * [$master getHeight]}]
    if { [string match SDFH* [$master getName]] } { lappend flops [list $inst $column [$inst getLocation]] }
  }
}
foreach inst $new_cells {
  if { [string match ${prefix}tap_* [$inst getName]] } { $inst setPlacementStatus PLACED }
}

# clock: leaves over groups of flops in each column, under branch buffers on the tap net, so that the
# flops stand as deep below the tap as the tree's own; each branch takes a run of neighbouring leaves
# and stands at their middle or beside the tap
set tap_net [$block findNet $::env(ECO_CLOCK_TAP)]
if { $tap_net eq "NULL" } { utl::error FLW 1123 "no clock tap net $::env(ECO_CLOCK_TAP)" }
set tap_driver {}
foreach iterm [$tap_net getITerms] {
  if { [$iterm isOutputSignal] } { set tap_driver [$iterm getInst] }
}
set leaves {}
set group_size $::env(ECO_CLOCK_LEAF_SINKS)
for { set column 0 } { $column < $columns } { incr column } {
  set column_flops [lsort -integer -index 1 [lmap flop [lsearch -all -inline -index 1 $flops $column] { list [lindex $flop 0] [lindex $flop 2 1] [lindex $flop 2 0] }]]
  set groups [expr {int(ceil([llength $column_flops] / double($group_size)))}]
  for { set group 0 } { $group < $groups } { incr group } {
    set members_of_group [lrange $column_flops [expr {$group * [llength $column_flops] / $groups}] [expr {($group + 1) * [llength $column_flops] / $groups - 1}]]
    set name ${prefix}clock_leaf_[llength $leaves]
    set leaf [odb::dbInst_create $block [$db findMaster $::env(ECO_CLOCK_LEAF_CELL)] $name]
    set leaf_net [odb::dbNet_create $block ${name}_out]
    $leaf_net setSigType CLOCK
    [$leaf findITerm Y] connect $leaf_net
    set sx 0.0
    set sy 0.0
    foreach member $members_of_group {
      [[lindex $member 0] findITerm CLK] connect $leaf_net
      set sx [expr {$sx + [lindex $member 2]}]
      set sy [expr {$sy + [lindex $member 1]}]
    }
    $leaf setLocation [expr {round($sx / [llength $members_of_group])}] [expr {round($sy / [llength $members_of_group])}]
    $leaf setPlacementStatus PLACED
    lappend leaves [list $name [llength $members_of_group]]
  }
}
set branches $::env(ECO_CLOCK_BRANCHES)
lassign [$tap_driver getLocation] tx ty
for { set index 0 } { $index < $branches } { incr index } {
  set branch [odb::dbInst_create $block [$db findMaster $::env(ECO_CLOCK_BRANCH_CELL)] ${prefix}clock_branch_$index]
  set branch_net [odb::dbNet_create $block ${prefix}clock_branch_${index}_out]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $tap_net
  [$branch findITerm Y] connect $branch_net
  set run [lrange $leaves [expr {$index * [llength $leaves] / $branches}] [expr {($index + 1) * [llength $leaves] / $branches - 1}]]
  set sx 0.0
  set sy 0.0
  foreach leaf $run {
    set inst [$block findInst [lindex $leaf 0]]
    [$inst findITerm A] connect $branch_net
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  if { $::env(ECO_CLOCK_BRANCH_PLACE) eq "leaves" } {
    $branch setLocation [expr {round($sx / [llength $run])}] [expr {round($sy / [llength $run])}]
  } else {
    $branch setLocation $tx [expr {$ty - ($index + 1) * [[$tap_driver getMaster] getHeight]}]
  }
  $branch setPlacementStatus PLACED
}

# scan enable: each group of flops takes a buffer of its own from the enable net of the nearest start
# flop, since the swap tied them to the port's net, which the region step reads as a port buffer's
set start_flops {}
foreach inst [$block getInsts] {
  if { [dict exists $start_names [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]] } {
    set net [[$inst findITerm SE] getNet]
    if { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
      lappend start_flops [list {*}[$inst getLocation] $net]
    }
  }
}
set enable_index 0
foreach leaf $leaves {
  set leaf_net [$block findNet [lindex $leaf 0]_out]
  set group {}
  foreach iterm [$leaf_net getITerms] {
    if { [$iterm isInputSignal] } { lappend group [$iterm getInst] }
  }
  lassign [[$block findInst [lindex $leaf 0]] getLocation] lx ly
  set best {}
  set nearest {}
  set nearest_distance {}
  foreach flop $start_flops {
    lassign $flop x y net
    set distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if { $nearest_distance eq {} || $distance < $nearest_distance } {
      set nearest $net
      set nearest_distance $distance
    }
  }
  set name ${prefix}scan_enable_$enable_index
  set buffer [odb::dbInst_create $block [$db findMaster $::env(ECO_SCAN_ENABLE_CELL)] $name]
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect [odb::dbNet_create $block ${name}_out]
  foreach inst $group {
    [$inst findITerm SE] disconnect
    [$inst findITerm SE] connect [$block findNet ${name}_out]
  }
  $buffer setLocation $lx [expr {$ly + [[$buffer getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  incr enable_index
}
foreach inst $new_cells {
  if { [string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL" } {
    utl::error FLW 1124 "flop [$inst getName] has no clock"
  }
}

# scan: the new flops in a snake over the columns, cut into one piece a chain, each piece behind
# the chain's last flop and ahead of its scan_out buffer
set snake {}
for { set column 0 } { $column < $columns } { incr column } {
  set column_flops [lsort -integer -index 1 [lmap flop [lsearch -all -inline -index 1 $flops $column] { list [lindex $flop 0] [lindex $flop 2 1] }]]
  if { $column % 2 } { set column_flops [lreverse $column_flops] }
  lappend snake {*}[lmap flop $column_flops { lindex $flop 0 }]
}
set chains $::env(SCAN_CHAINS)
set lengths {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  set piece [lrange $snake [expr {$chain * [llength $snake] / $chains}] [expr {($chain + 1) * [llength $snake] / $chains - 1}]]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } { set port_buffer [$iterm getInst] }
  }
  if { $port_buffer eq {} } { utl::error FLW 1125 "scan_out\[$chain\] has no buffer" }
  set end_net [[$port_buffer findITerm A] getNet]
  [[lindex $piece 0] findITerm SI] connect $end_net
  for { set index 1 } { $index < [llength $piece] } { incr index } {
    set previous [[lindex $piece [expr {$index - 1}]] findITerm QN]
    if { [$previous getNet] eq "NULL" } { $previous connect [odb::dbNet_create $block [[$previous getInst] getName]_scan] }
    [[lindex $piece $index] findITerm SI] connect [$previous getNet]
  }
  set last [[lindex $piece end] findITerm QN]
  if { [$last getNet] eq "NULL" } { $last connect [odb::dbNet_create $block [[$last getInst] getName]_scan] }
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect [$last getNet]
  lappend lengths [llength $piece]
}

# only new cells move: every placed start cell is held through legalization
set held {}
foreach inst [$block getInsts] {
  if { [dict exists $start_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
source $::env(PROJECT_FLOW)/dogwood_dfe/region_cells.tcl
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
check_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# the stitch report of the top's chains, with the pieces added
set stitch [open $::env(ECO_START_STITCH)]
set fields [dict create]
foreach line [split [read $stitch] "\n"] {
  if { [llength $line] } { dict set fields [lindex $line 0] [lrange $line 1 end] }
}
close $stitch
if { ![dict exists $fields lengths] || [llength [dict get $fields lengths]] != $chains } {
  utl::error FLW 1128 "no lengths of $chains chains in $::env(ECO_START_STITCH)"
}
set total_lengths [lmap old [dict get $fields lengths] piece $lengths { expr {$old + $piece} }]
set stitch [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $stitch "chains $chains"
puts $stitch "lengths $total_lengths"
puts $stitch "release 1.0 lengths [dict get $fields lengths], flops appended $lengths"
close $stitch

# how far each tap buffer stands from its register after legalization, in um
set taps_file [open $::env(ECO_TAPS)]
set tap_distance 0.0
foreach line [split [string trim [read $taps_file]] "\n"] {
  lassign $line tap register
  set tap_box [[$block findInst $tap] getBBox]
  set register_box [[$block findInst $register] getBBox]
  set dx [expr {max([$tap_box xMin] - [$register_box xMax], [$register_box xMin] - [$tap_box xMax], 0)}]
  set dy [expr {max([$tap_box yMin] - [$register_box yMax], [$register_box yMin] - [$tap_box yMax], 0)}]
  set tap_distance [expr {max($tap_distance, ($dx + $dy) / double($dbu))}]
}
close $taps_file

set moved 0
set resized 0
dict for { name was } $before {
  set inst [$block findInst $name]
  lassign $was x y master
  if { [lrange [$inst getLocation] 0 1] ne [list $x $y] } { incr moved }
  if { [[$inst getMaster] getName] ne $master } { incr resized }
}
set report [open $::env(ECO_REPORT) w]
puts $report "new cells [expr {[llength $new_cells] + $branches + [llength $leaves] + $enable_index}]"
puts $report "start cells moved $moved"
puts $report "largest gap between a tap buffer and its register [format %.2f $tap_distance] um"
puts $report "start cells resized $resized"
puts $report "clock branches $branches, leaves [llength $leaves]: $leaves"
puts $report "scan pieces $lengths, chain lengths $total_lengths"
close $report
utl::info FLW 1126 "placement: [llength $movable] cells in the monitor area, [llength $leaves] clock leaves, scan pieces $lengths, $moved start cells moved"
if { $moved } { utl::error FLW 1127 "$moved start cells moved" }
write_db $::env(ECO_DB)
