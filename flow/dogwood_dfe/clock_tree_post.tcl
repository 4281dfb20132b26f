# constraints with the tree built
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

source $::env(TRIAL_TCL)
source $::env(PROJECT_FLOW)/dogwood_dfe/clock_groups.tcl
source $::env(PROJECT_FLOW)/dogwood_dfe/clock_port_balance.tcl

# latency at the partition pins and spread of the top's registers
set clock_report $::env(REPORTS_DIR)/4_cts_clock.txt
report_clock_latency -include_internal_latency -digits 1 > $clock_report
report_clock_skew -setup -digits 1 >> $clock_report
report_clock_skew -hold -digits 1 >> $clock_report
source $::env(PROJECT_FLOW)/dogwood_dfe/partition_latency.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
