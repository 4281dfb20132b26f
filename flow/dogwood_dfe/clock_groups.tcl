set block [ord::get_db_block]

proc ::group_registers { net } {
  set registers {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { $master eq "butterfly_partition" } {
      continue
    } elseif { [string match ICG* $master] } {
      lappend registers {*}[group_registers [[$inst findITerm GCLK] getNet]]
    } elseif { [$inst findITerm CLK] ne "NULL" } {
      lappend registers [sta::db_to_sta_pin [$inst findITerm CLK]]
    } elseif { [$inst findITerm Y] ne "NULL" } {
      lappend registers {*}[group_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $registers
}

proc ::group_arrival { pin scene } {
  with_output_to_variable report { report_arrival -scene $scene -digits 2 $pin }
  if { ![regexp {\((core_clk|cfg_clk) \^\) r ([-0-9.]+):([-0-9.]+)} $report - clock early late] } {
    utl::error FLW 951 "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc ::group_mean { group scene } {
  set total 0.0
  foreach pin $::group_pins($group) {
    set arrival [group_arrival $pin $scene]
    if { $group eq "partitions" } {
      set arrival [expr {$arrival + [internal_latency $scene [get_property $pin slew_max_rise]]}]
    }
    set total [expr {$total + $arrival}]
  }
  return [expr {$total / [llength $::group_pins($group)]}]
}

proc ::group_gap { group } {
  set gaps {}
  foreach scene {slow fast} {
    lappend gaps [expr {[group_mean $group $scene] - $::group_target($scene)}]
  }
  return $gaps
}

proc ::worst_gap { gaps } {
  return [expr {max(abs([lindex $gaps 0]), abs([lindex $gaps 1]))}]
}

# one buffer ahead of each load pin of a group's branch, at the pin
proc ::insert_group_buffer { cell group } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach pin $::group_loads($group) {
    lassign [[[ord::get_db_block] findInst [lindex [split $pin /] 0]] getLocation] x y
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]] -buffer_name clock_group_balance
  }
}

# internal latency of the partition's timing view at a slew, mean of the early and late arcs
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

# groups and the pins their buffers go ahead of
array unset ::group_pins
array unset ::group_loads
set ::group_pins(west) [group_registers [[[$block findInst clock_trunk_west] findITerm Y] getNet]]
set ::group_loads(west) {clock_trunk_west/A}
set ::group_pins(east) [group_registers [[[$block findInst clock_trunk_east_region] findITerm Y] getNet]]
set ::group_loads(east) {clock_trunk_east_region/A}
foreach iterm [[[[$block findInst clock_trunk_east] findITerm Y] getNet] getITerms] {
  set inst [$iterm getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set ::group_pins([$inst getName]) [group_registers [[$inst findITerm GCLK] getNet]]
    set ::group_loads([$inst getName]) [list [$inst getName]/CLK]
  }
}
set ::group_pins(cfg) [group_registers [[[$block findInst clock_cfg_port] findITerm Y] getNet]]
set ::group_loads(cfg) {clock_cfg_port/A}
set ::group_pins(partitions) [get_pins u_partition_*/core_clk]
set ::group_loads(partitions) {clock_htree_leaf_0/A clock_htree_leaf_1/A clock_htree_leaf_2/A clock_htree_leaf_3/A}
foreach group [array names ::group_pins] {
  if { [llength $::group_pins($group)] == 0 } {
    unset ::group_pins($group)
    unset ::group_loads($group)
  }
}

# every group but the latest core_clk group gets buffers ahead of its branch until its mean arrival is
# nearest the latest one's at both corners; cfg_clk follows too, because the crossing is timed
set report [open $::env(REPORTS_DIR)/4_cts_groups.txt w]
set latest {}
foreach group [lsort [array names ::group_pins]] {
  set mean($group) [list [group_mean $group slow] [group_mean $group fast]]
  puts $report [format "%-36s %4d registers, slow %.1f ps, fast %.1f ps" $group [llength $::group_pins($group)] {*}$mean($group)]
  if { $group ne "cfg" && ($latest eq {} || [lindex $mean($group) 0] > [lindex $mean($latest) 0]) } {
    set latest $group
  }
}
set ::group_target(slow) [lindex $mean($latest) 0]
set ::group_target(fast) [lindex $mean($latest) 1]
puts $report "target: $latest"

set balance_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L}
foreach group [lsort [array names ::group_pins]] {
  if { $group eq $latest } {
    continue
  }
  set gaps [group_gap $group]
  for {set step 0} {$step < 16 && [worst_gap $gaps] > 2.0} {incr step} {
    set best_cell {}
    set best_gaps $gaps
    foreach cell $balance_cells {
      trial_begin
      insert_group_buffer $cell $group
      estimate_parasitics -placement
      set trial_gaps [group_gap $group]
      trial_undo
      if { [worst_gap $trial_gaps] < [worst_gap $best_gaps] - 1.0 } {
        set best_cell $cell
        set best_gaps $trial_gaps
      }
    }
    if { $best_cell eq {} } {
      break
    }
    insert_group_buffer $best_cell $group
    estimate_parasitics -placement
    set gaps [group_gap $group]
    puts $report [format "added %s ahead of %s: slow %.1f ps, fast %.1f ps from the target" $best_cell $group {*}$gaps]
  }
}
foreach group [lsort [array names ::group_pins]] {
  puts $report [format "%-36s slow %.1f ps, fast %.1f ps" $group [group_mean $group slow] [group_mean $group fast]]
}
close $report
