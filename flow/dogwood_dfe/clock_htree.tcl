# the tree builder reaches the partitions of columns 2 and 3 about 100 ps after those of columns 0 and 1,
# because their branch also feeds the east region, so buffers at the early pins bring every pin toward
# the latest arrival, each chosen by trial as the one that leaves the smallest gap at either corner
# a buffer adds about twice as much at the slow corner as at the fast one, and the late branch only 1.4
# times as much, so the two corners cannot both close and the gaps are split between them

proc partition_clock_arrival { pin } {
  set arrivals {}
  foreach scene {slow fast} {
    with_output_to_variable report { report_arrival -scene $scene -digits 2 $pin }
    regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $report - early late
    lappend arrivals [expr {$scene eq "slow" ? $late : $early}]
  }
  return $arrivals
}

proc partition_clock_gap { latest pin } {
  lassign $latest latest_slow latest_fast
  lassign [partition_clock_arrival $pin] slow fast
  return [list [expr {$latest_slow - $slow}] [expr {$latest_fast - $fast}]]
}

proc worst_gap { gaps } {
  return [expr {max(abs([lindex $gaps 0]), abs([lindex $gaps 1]))}]
}

set balance_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL}
set balance_tolerance 2.0
set channel_middle [expr {[[[ord::get_db_block] getDieArea] yMax] / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]

set partition_pins {}
foreach pin [get_pins u_partition_*/core_clk] {
  lappend partition_pins [get_full_name $pin]
}
set partition_pins [lsort $partition_pins]

set latest {0 0}
foreach pin $partition_pins {
  lassign [partition_clock_arrival $pin] slow fast
  set latest [list [expr {max([lindex $latest 0], $slow)}] [expr {max([lindex $latest 1], $fast)}]]
}

foreach pin $partition_pins {
  set iterm [[ord::get_db_block] findITerm $pin]
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  set y [expr {$y > $channel_middle ? $y - 1.5 : $y + 1.5}]

  for {set step 0} {$step < 12} {incr step} {
    set best_cell {}
    set best_gap [worst_gap [partition_clock_gap $latest $pin]]
    if { $best_gap < $balance_tolerance } {
      break
    }
    foreach cell $balance_cells {
      begin_trial
      insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -location [list $x $y] -buffer_name clock_balance
      estimate_parasitics -placement
      set trial_gap [worst_gap [partition_clock_gap $latest $pin]]
      end_trial -undo
      if { $trial_gap < $best_gap } {
        set best_cell $cell
        set best_gap $trial_gap
      }
    }
    if { $best_cell eq {} } {
      break
    }
    insert_buffer -buffer_cell $best_cell -load_pins [get_pins $pin] -location [list $x $y] -buffer_name clock_balance
    estimate_parasitics -placement
  }
}
