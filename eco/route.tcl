source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
set sdc_mode func
source $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# nets that gained or lost a pin lose their wires: every net of a new cell, and those that the
# import took loads from
set start_file [open $::env(ECO_START_CELLS)]
set start_names [dict create]
foreach name [split [string trim [read $start_file]] "\n"] { dict set start_names $name 1 }
close $start_file
set touched [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $start_names [$inst getName]] } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } { dict set touched [$net getName] $net }
  }
}
set lost_file [open $::env(ECO_TOUCHED_NETS)]
foreach name [split [string trim [read $lost_file]] "\n"] {
  set net [$block findNet $name]
  if { $net ne "NULL" } { dict set touched $name $net }
}
close $lost_file
set destroyed 0
dict for { name net } $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
set unwired 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unwired
  }
}
set report [open $::env(ECO_REPORT) w]
puts $report "touched nets [dict size $touched], wires destroyed $destroyed, nets to route $unwired"

# global routes for the unwired nets, then the router keeps every sound wire and routes the rest
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_4_route_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_4_route_antennas.log

set unwired 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unwired
  }
}
puts $report "nets left without wires $unwired"
close $report
if { $unwired } { utl::error FLW 1141 "$unwired nets have no wires after the route" }
write_db $::env(ECO_DB)
