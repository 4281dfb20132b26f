# trials of the clock balance, taken back whole by the layout tool
proc ::trial_begin {} {
  begin_trial
}

proc ::trial_undo {} {
  end_trial -undo
}
