source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
set step [string index $stage 0]

# clocks and parasitics of the stage
if { $step >= 4 } {
  set_propagated_clock [all_clocks]
}
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
} elseif { $step == 5 } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(REPORTS_DIR)/${stage}_summary.txt w]

# timing
puts $out "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $out "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $out "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $out "hold_tns_ps [format %.1f [total_negative_slack -min]]"
if { $step >= 4 } {
  foreach corner $::env(CORNERS) {
    puts $out "setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]"
    puts $out "hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]"
  }
}

# cells by threshold, taps and fill apart
array set flavors { L 0 SL 0 R 0 }
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if { [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]] } {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if { [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor] } {
    incr flavors($flavor)
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $out "cells $cells"
puts $out "cell_area_um2 [format %.1f $cell_area]"
puts $out "macro_area_um2 [format %.1f $macro_area]"
puts $out "core_um [format {%.3f x %.3f} [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]"
puts $out "utilization_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
foreach flavor { L SL R } {
  puts $out "cells_$flavor $flavors($flavor) ([format %.1f [expr {100.0 * $flavors($flavor) / $cells}]]%)"
}

# worst paths and clock skew
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/${stage}_setup_ends.txt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $::env(REPORTS_DIR)/${stage}_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/${stage}_hold_ends.txt
if { $step >= 4 } {
  report_clock_latency -digits 1 > $::env(REPORTS_DIR)/${stage}_clock.txt
  report_clock_skew -setup -digits 1 >> $::env(REPORTS_DIR)/${stage}_clock.txt
  report_clock_skew -hold -digits 1 >> $::env(REPORTS_DIR)/${stage}_clock.txt
}

# congestion from a trial global route, not saved
if { $step == 3 } {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -verbose -congestion_report_file $::env(REPORTS_DIR)/${stage}_congestion.rpt
  set congested 0
  if { [file exists $::env(REPORTS_DIR)/${stage}_congestion.rpt] } {
    set congested [regexp -all {violation type} [read [set report [open $::env(REPORTS_DIR)/${stage}_congestion.rpt]]]]
    close $report
  }
  puts $out "congested_gcells $congested"
}
close $out

# the flow writes the final DEF itself
if { $step < 6 } {
  write_def $::env(RESULTS_DIR)/$stage.def
}
