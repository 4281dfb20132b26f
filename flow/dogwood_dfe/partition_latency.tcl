# rising clock arrival at each partition pin, latest at the slow corner and earliest at the fast one
set latency_file [open $::env(REPORTS_DIR)/4_cts_partition_latency.txt w]
puts $latency_file [format "%-16s %10s %10s" instance slow_max_ps fast_min_ps]
set pin_names {}
foreach pin [get_pins u_partition_*/core_clk] {
  lappend pin_names [get_full_name $pin]
}
foreach pin [lsort $pin_names] {
  with_output_to_variable slow_arrival { report_arrival -scene slow -digits 1 $pin }
  with_output_to_variable fast_arrival { report_arrival -scene fast -digits 1 $pin }
  regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $slow_arrival - slow_min slow_max
  regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $fast_arrival - fast_min fast_max
  puts $latency_file [format "%-16s %10s %10s" [lindex [split $pin /] 0] $slow_max $fast_min]
}
close $latency_file
