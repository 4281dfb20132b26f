# balance of the top's port registers
# the tree builder reaches the west region about 110 ps before the east region, at both corners, while
# sign-off wants every register on a port path within 5% of the period of their mean; each subtree
# whose registers all arrive early gets buffers ahead of it, chosen by trial as those that leave the
# port registers nearest their mean at both corners
# the flow sources this inside a procedure, so what the procedures share is global

set block [ord::get_db_block]

proc ::sequential { inst } {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc ::single_stage { inst } {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ne "SIGNAL" } {
      continue
    }
    switch [$iterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![sequential $inst]}]
}

proc ::signal_iterm { inst direction } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] eq "SIGNAL" && [$iterm getIoType] eq $direction } {
      return $iterm
    }
  }
  return NULL
}

# registers that a data port reaches through buffers and inverters alone
proc ::port_registers {} {
  set registers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] ne "SIGNAL" || [string match *clk $name] || [string match *rst_n $name]
         || [string match scan_* $name] || $name eq "test_mode" } {
      continue
    }
    set nets [list [$bterm getNet]]
    while { [llength $nets] > 0 } {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if { $net eq "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set toward_port [expr {[$bterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
        if { [$iterm getIoType] ne $toward_port } {
          continue
        }
        if { [sequential $inst] } {
          lappend registers [$inst getName]
        } elseif { [single_stage $inst] } {
          set other [signal_iterm $inst [expr {$toward_port eq "INPUT" ? "OUTPUT" : "INPUT"}]]
          lappend nets [$other getNet]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

proc ::core_arrival { pin scene } {
  with_output_to_variable report { report_arrival -scene $scene -digits 2 $pin }
  if { ![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report - early late] } {
    return {}
  }
  return [expr {$scene eq "slow" ? $late : $early}]
}

# worst distance of a port register from the mean, at each corner
proc ::port_spread {} {
  set spread {}
  foreach scene {slow fast} {
    set arrivals {}
    foreach pin $::port_clock_pins {
      lappend arrivals [core_arrival $pin $scene]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set worst 0.0
    foreach arrival $arrivals {
      set worst [expr {max($worst, abs($arrival - $mean))}]
    }
    lappend spread $worst $mean
  }
  return $spread
}

proc ::port_worst { spread } {
  return [expr {max([lindex $spread 0], [lindex $spread 2])}]
}

# registers under each buffer of the core_clk tree, through clock gates
proc ::tree_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } elseif { [sequential $inst] } {
      lappend sinks [$inst getName]
    } elseif { [single_stage $inst] } {
      set below [tree_sinks [[signal_iterm $inst OUTPUT] getNet]]
      set ::subtree([$inst getName]) $below
      lappend sinks {*}$below
    }
  }
  return $sinks
}

proc ::register_arrival { name scene } {
  return [core_arrival [sta::db_to_sta_pin [[[ord::get_db_block] findInst $name] findITerm CLK]] $scene]
}

set ::port_clock_pins {}
foreach name [port_registers] {
  set pin [sta::db_to_sta_pin [[$block findInst $name] findITerm CLK]]
  if { [core_arrival $pin slow] ne {} } {
    lappend ::port_clock_pins $pin
  }
}
if { [llength $::port_clock_pins] < 1000 } {
  utl::error FLW 961 "[llength $::port_clock_pins] core_clk port registers, fewer than the ports have"
}

array unset ::subtree
set root_net [[$block findBTerm core_clk] getNet]
tree_sinks $root_net

# early subtrees: every register under them at least a quarter of the allowance before the mean,
# at both corners, and none of their parents so
set allowance [expr {0.05 * 1176}]
set spread [port_spread]
lassign $spread slow_worst slow_mean fast_worst fast_mean
set early {}
foreach buffer [array names ::subtree] {
  if { [string match clock_htree_* $buffer] } {
    continue
  }
  set all_early [expr {[llength $::subtree($buffer)] > 0}]
  foreach name $::subtree($buffer) {
    if { [register_arrival $name slow] > $slow_mean - $allowance / 4 || [register_arrival $name fast] > $fast_mean - $allowance / 4 } {
      set all_early 0
      break
    }
  }
  if { $all_early } {
    lappend early $buffer
  }
}
set early_roots {}
foreach buffer $early {
  set driver [[[[$block findInst $buffer] findITerm A] getNet] getFirstOutput]
  if { $driver eq "NULL" || [lsearch -exact $early [[$driver getInst] getName]] < 0 } {
    lappend early_roots $buffer
  }
}

set balance_report [open $::env(REPORTS_DIR)/4_cts_port_balance.txt w]
puts $balance_report [format "%d port registers, worst from the mean: slow %.1f ps of %.1f, fast %.1f ps of %.1f" \
  [llength $::port_clock_pins] $slow_worst $slow_mean $fast_worst $fast_mean]
puts $balance_report "early subtrees: [lsort $early_roots]"

set balance_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L}
foreach root [lsort $early_roots] {
  set loads [sta::db_to_sta_pin [[$block findInst $root] findITerm A]]
  set location [[$block findInst $root] getLocation]
  set location [list [expr {[lindex $location 0] / double([$block getDbUnitsPerMicron])}] \
    [expr {[lindex $location 1] / double([$block getDbUnitsPerMicron])}]]
  for {set step 0} {$step < 8} {incr step} {
    set best_cell {}
    set best_spread $spread
    foreach cell $balance_cells {
      trial_begin
      insert_buffer -buffer_cell $cell -load_pins $loads -location $location -buffer_name clock_port_balance
      estimate_parasitics -placement
      set trial_spread [port_spread]
      trial_undo
      if { [port_worst $trial_spread] < [port_worst $best_spread] - 0.5 } {
        set best_cell $cell
        set best_spread $trial_spread
      }
    }
    if { $best_cell eq {} } {
      break
    }
    insert_buffer -buffer_cell $best_cell -load_pins $loads -location $location -buffer_name clock_port_balance
    estimate_parasitics -placement
    set spread [port_spread]
    puts $balance_report [format "added %s ahead of %s: slow %.1f ps of %.1f, fast %.1f ps of %.1f" $best_cell $root {*}$spread]
  }
}
close $balance_report
