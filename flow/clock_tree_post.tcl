# after the clock tree: constraints with the tree built, then repair at both corners

# port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# the register files show as the earliest clock pins
report_clock_latency -digits 1 > $::env(REPORTS_DIR)/4_cts_clock.txt
report_clock_skew -setup -digits 1 >> $::env(REPORTS_DIR)/4_cts_clock.txt
report_clock_skew -hold -digits 1 >> $::env(REPORTS_DIR)/4_cts_clock.txt

repair_timing_helper
detailed_placement
check_placement -verbose
