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

proc ::net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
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
set before [dict create]
foreach net [$block getNets] {
  dict set before [$net getName] [net_pins $net]
}

# hold repair on the extracted routes, then the changed nets are routed again
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5
detailed_placement

# nets that repair changed lose their wires and are routed anew
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] } {
    continue
  }
  if { ![dict exists $before $name] || [dict get $before $name] ne [net_pins $net] } {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
global_route -end_incremental
puts $eco_report "$changed nets rerouted"
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
puts $eco_report "func, extracted, after repair: setup [eco_slack max] ps, hold [eco_slack min] ps"
close $eco_report
