# H-tree from the clock port to the partition clock pins
# the trunk climbs the middle vertical channel from the port to the middle channel, the arms run
# west and east to halfway between columns 0 and 1 and between columns 2 and 3, and a leaf buffer
# over each column feeds the clock pins of its top and bottom partition, so that every pin sits
# behind the same buffers and the same wire length
# the flow sources this inside a procedure, so what the procedures share is global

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

set root_net [[$block findBTerm core_clk] getNet]
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[[$block getCoreArea] yMin] / double($dbu) + 1.0}]

# trunk, arms and leaves
set trunk_net [clock_buffer clock_htree_port BUFx16f_ASAP7_75t_L $port_x $port_y $root_net]
set arm_net [clock_buffer clock_htree_root BUFx16f_ASAP7_75t_L $middle_x $middle_y $trunk_net]
set arm(west) [clock_buffer clock_htree_west BUFx12f_ASAP7_75t_L $west_x $middle_y $arm_net]
set arm(east) [clock_buffer clock_htree_east BUFx12f_ASAP7_75t_L $east_x $middle_y $arm_net]
foreach column {0 1 2 3} {
  set side [expr {$column < 2 ? "west" : "east"}]
  set leaf_net [clock_buffer clock_htree_leaf_$column BUFx6f_ASAP7_75t_L [lindex $column_x $column] $middle_y $arm($side)]
  $clock_pin($column) connect $leaf_net
  $clock_pin([expr {$column + 4}]) connect $leaf_net
}
global_connect
estimate_parasitics -placement

# balance of the partitions' flops against the top's registers
# a partition's flops see its pin's arrival plus the internal latency of its timing view, at the
# pin's slew; the partitions' mean is brought to the mean of the top's core_clk registers at both
# corners by buffers ahead of whichever side is early, each chosen by trial

proc ::internal_latency { corner slew } {
  if { ![info exists ::view_lines($corner)] } {
    set file [open $::env(PARTITION_VIEWS)/butterfly_partition_$corner.lib]
    set ::view_lines($corner) [split [read $file] \n]
    close $file
  }
  set lines $::view_lines($corner)
  set total 0.0
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [lsearch -glob $lines "*timing_type : $type;*"]
    if { $at < 0 } {
      utl::error FLW 943 "no $type in the $corner view of the partition"
    }
    set rise [lsearch -start $at -glob $lines "*cell_rise(*"]
    regexp {cell_rise\((\w+)\)} [lindex $lines $rise] - template
    regexp {values\("([^"]+)"} [lindex $lines [expr {$rise + 1}]] - values
    set table [lsearch -glob $lines "*lu_table_template($template)*"]
    set index_line [lsearch -start $table -glob $lines "*index_1(*"]
    regexp {index_1\("([^"]+)"} [lindex $lines $index_line] - index
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if { $slew <= [lindex $index $i] } {
        set low [lindex $index [expr {$i - 1}]]
        set fraction [expr {($slew - $low) / ([lindex $index $i] - $low)}]
        set before [lindex $values [expr {$i - 1}]]
        set value [expr {$before + $fraction * ([lindex $values $i] - $before)}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2.0}]
}

proc ::clock_arrival { pin scene } {
  with_output_to_variable report { report_arrival -scene $scene -digits 2 $pin }
  if { ![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report - early late] } {
    utl::error FLW 941 "no rising core_clk arrival at [get_full_name $pin]"
  }
  return [expr {$scene eq "slow" ? $late : $early}]
}

proc ::register_mean { scene } {
  set total 0.0
  foreach pin $::register_clock_pins {
    set total [expr {$total + [clock_arrival $pin $scene]}]
  }
  return [expr {$total / [llength $::register_clock_pins]}]
}

proc ::partition_mean { scene } {
  set total 0.0
  foreach pin $::partition_clock_pins {
    set slew [get_property $pin slew_max_rise]
    set total [expr {$total + [clock_arrival $pin $scene] + [internal_latency $scene $slew]}]
  }
  return [expr {$total / [llength $::partition_clock_pins]}]
}

proc ::balance_gaps {} {
  set gaps {}
  foreach scene {slow fast} {
    lappend gaps [expr {[register_mean $scene] - [partition_mean $scene]}]
  }
  return $gaps
}

proc ::worst_gap { gaps } {
  return [expr {max(abs([lindex $gaps 0]), abs([lindex $gaps 1]))}]
}

set ::register_clock_pins {}
set ::partition_clock_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  if { [string match u_partition_* [get_full_name $pin]] } {
    lappend ::partition_clock_pins $pin
  } else {
    lappend ::register_clock_pins $pin
  }
}
if { [llength $::partition_clock_pins] != 8 } {
  utl::error FLW 942 "[llength $::partition_clock_pins] partition clock pins on core_clk, not 8"
}

set balance_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set balance_report [open $::env(REPORTS_DIR)/4_cts_htree.txt w]
set gaps [balance_gaps]
puts $balance_report [format "registers minus partition flops before balance: slow %.1f ps, fast %.1f ps" {*}$gaps]

for {set step 0} {$step < 12 && [worst_gap $gaps] > 2.0} {incr step} {
  # the early side gets the buffer: the H-tree when the registers are later, else the register tree
  if { [lindex $gaps 0] + [lindex $gaps 1] > 0 } {
    set loads [get_pins clock_htree_port/A]
  } else {
    set loads {}
    foreach iterm [$root_net getITerms] {
      if { [[$iterm getInst] getName] ne "clock_htree_port" } {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set best_cell {}
  set best_gaps $gaps
  foreach cell $balance_cells {
    begin_trial
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $port_x $port_y] -buffer_name clock_balance
    estimate_parasitics -placement
    set trial_gaps [balance_gaps]
    end_trial -undo
    if { [worst_gap $trial_gaps] < [worst_gap $best_gaps] - 1.0 } {
      set best_cell $cell
      set best_gaps $trial_gaps
    }
  }
  if { $best_cell eq {} } {
    break
  }
  insert_buffer -buffer_cell $best_cell -load_pins $loads -location [list $port_x $port_y] -buffer_name clock_balance
  estimate_parasitics -placement
  set gaps [balance_gaps]
  puts $balance_report [format "added %s ahead of %d loads: slow %.1f ps, fast %.1f ps" $best_cell [llength $loads] {*}$gaps]
}

foreach scene {slow fast} {
  puts $balance_report [format "%s: registers %.1f ps, partition flops %.1f ps" $scene [register_mean $scene] [partition_mean $scene]]
}
foreach pin $::partition_clock_pins {
  puts $balance_report [format "%-22s slow %6.1f ps, fast %6.1f ps, slew %.1f ps" [get_full_name $pin] \
    [clock_arrival $pin slow] [clock_arrival $pin fast] [get_property $pin slew_max_rise]]
}
close $balance_report
