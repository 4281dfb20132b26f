set block [ord::get_db_block]
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)
extract_parasitics -ext_model_file $::env(RCX_RULES)

proc ::eco_slack { kind } {
  with_output_to_variable text { report_worst_slack -$kind -digits 2 }
  if { ![regexp {worst slack(?: max| min)? ([-0-9.]+)} $text - slack] } {
    utl::error FLW 971 "no $kind slack in: $text"
  }
  return $slack
}

# func alone, because constraints read after another mode's keep that mode's port delays, which
# count from another reference register; capture and shift hold are left to sign-off
set sdc_mode func
source $::env(CONSTRAINTS_SDC)
set eco_report [open $::env(REPORTS_DIR)/5_route_eco.txt w]
orfs_write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb
puts $eco_report "func, extracted, before repair: setup [eco_slack max] ps, hold [eco_slack min] ps"
with_output_to_variable paths { report_checks -path_delay min -group_path_count 10 -format end }
puts $eco_report $paths

# hold repair on the extracted routes, each round routed and extracted again
source $::env(ROUTED_REPAIR_TCL)
routed_hold_repair $::env(ECO_HOLD_MARGIN) $::env(RCX_RULES) $::env(DETAILED_ROUTE_END_ITERATION)

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts $eco_report "func, extracted, after repair: setup [eco_slack max] ps, hold [eco_slack min] ps"
close $eco_report
