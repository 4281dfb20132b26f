set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ::iterm_point { iterm } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc ::clock_buffer { name cell x y input_net } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  return $output_net
}

# partition pins and the channels between them
for {set index 0} {$index < 8} {incr index} {
  set clock_pin($index) [[$block findInst u_partition_$index] findITerm core_clk]
  set pin_point($index) [iterm_point $clock_pin($index)]
}
set column_x {}
foreach column {0 1 2 3} {
  lappend column_x [lindex $pin_point($column) 0]
}
set middle_y [expr {([lindex $pin_point(0) 1] + [lindex $pin_point(4) 1]) / 2.0}]
set middle_x [expr {([lindex $column_x 1] + [lindex $column_x 2]) / 2.0}]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set partition_west [expr {[[[$block findInst u_partition_0] getBBox] xMin] / double($dbu)}]
set partition_east [expr {[[[$block findInst u_partition_3] getBBox] xMax] / double($dbu)}]

# partition clock pins leave core_clk, and the other sinks wait on the port net until the taps exist
set root_net [[$block findBTerm core_clk] getNet]
for {set index 0} {$index < 8} {incr index} {
  $clock_pin($index) disconnect
}
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set sinks [$root_net getITerms]

# trunk, root and arms, no wire longer than the repeater spacing
set trunk_net [clock_buffer clock_htree_port BUFx16f_ASAP7_75t_L $port_x [expr {$core_south + 1.0}] $root_net]
set trunk_net [clock_buffer clock_htree_trunk BUFx16f_ASAP7_75t_L $middle_x [expr {($core_south + $middle_y) / 2.0}] $trunk_net]
set arm_net [clock_buffer clock_htree_root BUFx16f_ASAP7_75t_L $middle_x $middle_y $trunk_net]
set arm(west) [clock_buffer clock_htree_west BUFx12f_ASAP7_75t_L $west_x $middle_y $arm_net]
set arm(east) [clock_buffer clock_htree_east BUFx12f_ASAP7_75t_L $east_x $middle_y $arm_net]

# one leaf over each column for its two partitions
foreach column {0 1 2 3} {
  set side [expr {$column < 2 ? "west" : "east"}]
  set leaf_net [clock_buffer clock_htree_leaf_$column BUFx6f_ASAP7_75t_L [lindex $column_x $column] $middle_y $arm($side)]
  $clock_pin($column) connect $leaf_net
  $clock_pin([expr {$column + 4}]) connect $leaf_net
}

# register trunks from the arms to a tap in each register region
set west_tap_x [expr {($core_west + $partition_west) / 2.0}]
set east_region_x [expr {($partition_east + $core_east) / 2.0}]
set net [clock_buffer clock_trunk_west BUFx12f_ASAP7_75t_L [expr {[lindex $column_x 0] - 4.0}] $middle_y $arm(west)]
set tap(west) [clock_buffer clock_tap_west BUFx12f_ASAP7_75t_L $west_tap_x $middle_y $net]
set trunk(east) [clock_buffer clock_trunk_east BUFx12f_ASAP7_75t_L [expr {$partition_east + 2.0}] $middle_y $arm(east)]
set net [clock_buffer clock_trunk_east_region BUFx12f_ASAP7_75t_L $east_region_x $middle_y $trunk(east)]
set quarter_x [expr {($core_east - $partition_east) / 4.0}]
foreach side {north south} {
  set side_y [expr {$side eq "north" ? ($middle_y + $core_north) / 2.0 : ($middle_y + $core_south) / 2.0}]
  set side_net [clock_buffer clock_trunk_$side BUFx12f_ASAP7_75t_L $east_region_x [expr {($middle_y + $side_y) / 2.0}] $net]
  set tap(${side}_west) [clock_buffer clock_tap_${side}_west BUFx12f_ASAP7_75t_L [expr {$east_region_x - $quarter_x}] $side_y $side_net]
  set tap(${side}_east) [clock_buffer clock_tap_${side}_east BUFx12f_ASAP7_75t_L [expr {$east_region_x + $quarter_x}] $side_y $side_net]
}

# the filter's fence straddles the quarters, so its decision loop gets a tap of its own rather than
# launching under one quarter's tree and capturing under another's
set filter_box {}
foreach region [$block getRegions] {
  if { [$region getName] eq "filter_region" } {
    set filter_box [lindex [$region getBoundaries] 0]
    set filter_boxes [$region getBoundaries]
  }
}
if { $filter_box eq {} } {
  utl::error FLW 981 "no filter_region for the filter's clock tap"
}
set filter_x [expr {([$filter_box xMin] + [$filter_box xMax]) / 2.0 / $dbu}]
set filter_y [expr {([$filter_box yMin] + [$filter_box yMax]) / 2.0 / $dbu}]

# a fence of several boxes gets its tap at the centroid of their whole area; the earlier releases keep
# the middle of the first box, so that their databases stay as they were
if { [info exists ::env(CLOCK_TAP_FENCE_CENTROID)] && $::env(CLOCK_TAP_FENCE_CENTROID) } {
  set area 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach box $filter_boxes {
    set box_area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    set area [expr {$area + $box_area}]
    set sum_x [expr {$sum_x + $box_area * ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + $box_area * ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set filter_x [expr {$sum_x / $area / $dbu}]
  set filter_y [expr {$sum_y / $area / $dbu}]
}
puts [format "clock distribution: filter tap at %.2f %.2f" $filter_x $filter_y]
set tap(filter) [clock_buffer clock_tap_filter BUFx12f_ASAP7_75t_L $filter_x $filter_y $net]

# clock gates hang on the east trunk, so that their trees start as early as the taps' trees; every
# other sink moves to the tap of its quarter
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { [string match clock_htree_* [$inst getName]] } {
    continue
  }
  lassign [iterm_point $iterm] x y
  if { [string match ICG* [[$inst getMaster] getName]] && $x > $middle_x } {
    set target $trunk(east)
  } elseif { $x < $middle_x } {
    set target $tap(west)
  } elseif { [$inst getGroup] ne "NULL" && [[[$inst getGroup] getRegion] getName] eq "filter_region" } {
    set target $tap(filter)
  } else {
    set target $tap([expr {$y > $middle_y ? "north" : "south"}]_[expr {$x > $east_region_x ? "east" : "west"}])
  }
  $iterm disconnect
  $iterm connect $target
}
global_connect

# cfg_clk runs from its port to the middle of its registers through repeaters at most 75 um apart
set cfg_net [[$block findBTerm cfg_clk] getNet]
set cfg_sinks [$cfg_net getITerms]
set cfg_box [[$block findBTerm cfg_clk] getBBox]
set cfg_port_x [expr {([$cfg_box xMin] + [$cfg_box xMax]) / 2.0 / $dbu}]
set cfg_x 0.0
set cfg_y 0.0
foreach iterm $cfg_sinks {
  lassign [iterm_point $iterm] x y
  set cfg_x [expr {$cfg_x + $x / [llength $cfg_sinks]}]
  set cfg_y [expr {$cfg_y + $y / [llength $cfg_sinks]}]
}
set start_y [expr {$core_south + 1.0}]
set distance [expr {abs($cfg_x - $cfg_port_x) + abs($cfg_y - $start_y)}]
set stages [expr {int(ceil($distance / 75.0))}]
set cfg_tree_net [clock_buffer clock_cfg_port BUFx12f_ASAP7_75t_L $cfg_port_x $start_y $cfg_net]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set fraction [expr {double($stage) / $stages}]
  set cfg_tree_net [clock_buffer clock_cfg_trunk_$stage BUFx12f_ASAP7_75t_L \
    [expr {$cfg_port_x + $fraction * ($cfg_x - $cfg_port_x)}] [expr {$start_y + $fraction * ($cfg_y - $start_y)}] $cfg_tree_net]
}
foreach iterm $cfg_sinks {
  $iterm disconnect
  $iterm connect $cfg_tree_net
}

# a tap whose quarter holds no sink leaves, since a buffer that drives nothing has no parasitics
foreach name [array names tap] {
  if { [llength [$tap($name) getITerms]] == 1 } {
    set driver [[$tap($name) getFirstOutput] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tap($name)
    unset tap($name)
  }
}

# the tree builder works below the taps, below every clock gate, and below the cfg_clk trunk
set tree_nets [list [$cfg_tree_net getName]]
foreach name [lsort [array names tap]] {
  lappend tree_nets [$tap($name) getName]
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
puts "clock distribution: tree nets $tree_nets"

# the buffers join the fence they stand in, since the tree builder moves any other cell out of a fence
source $::env(PROJECT_FLOW)/dogwood_dfe/region_cells.tcl
