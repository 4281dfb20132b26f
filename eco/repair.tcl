source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB_IN)
set block [ord::get_db_block]

# func alone, in a session of its own
set ::clock_tree_built 1
set sdc_mode func
source $::env(CONSTRAINTS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# start cells and the start nets that gained no new pin are left alone by repair
set start_file [open $::env(ECO_START_CELLS)]
set start_names [dict create]
foreach name [split [string trim [read $start_file]] "\n"] { dict set start_names $name 1 }
close $start_file
set new_cells {}
set locked {}
set before [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $start_names [$inst getName]] } {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    $inst setDoNotTouch 1
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend new_cells $inst
  }
}
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } { dict set touched [$net getName] 1 }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { ![dict exists $touched [$net getName]] && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

proc ::eco_slack { kind corner } {
  with_output_to_variable text { report_checks -path_delay $kind -corner $corner -format slack_only -digits 2 }
  set worst {}
  foreach line [split $text "\n"] {
    if { [regexp {^(cfg_clk|core_clk)\s+(-?[0-9.]+)$} [string trim $line] - group slack] } {
      if { $worst eq {} || $slack < $worst } { set worst $slack }
    }
  }
  if { $worst eq {} } { utl::error FLW 1131 "no $kind slack at $corner in: $text" }
  return $worst
}
proc ::eco_start_changes { label } {
  upvar #0 before before
  set block [ord::get_db_block]
  set moved 0
  set resized 0
  set removed 0
  dict for { name was } $before {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } { incr removed; continue }
    lassign $was x y master
    if { [lrange [$inst getLocation] 0 1] ne [list $x $y] } {
      incr moved
      puts "moved: $name from $x $y to [$inst getLocation]"
    }
    if { [[$inst getMaster] getName] ne $master } { incr resized }
  }
  puts "start cells after $label: $moved moved, $resized resized, $removed removed"
  return [list $moved $resized $removed]
}
proc ::eco_figures { report label } {
  set line "$label:"
  foreach corner $::env(CORNERS) {
    append line " $corner setup [eco_slack max $corner] ps hold [eco_slack min $corner] ps"
  }
  puts $report $line
  puts $line
}
set report [open $::env(ECO_REPORT) w]

# every net takes global routes, and the repair's changes are routed again incrementally
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
eco_figures $report "global route, before repair"
global_route -start_incremental

# slew, capacitance and fanout on the nets that miss a limit alone, since the repair would otherwise
# buffer every new net near the partitions against crosstalk, which no limit asks for
proc ::eco_limit_nets {} {
  set block [ord::get_db_block]
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set nets [dict create]
  foreach line [split $text "\n"] {
    if { ![regexp {^(\S+)/(\w+)\s.*VIOLATED} [string trim $line] - inst_name pin_name] } { continue }
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if { $inst eq "NULL" } { utl::error FLW 1132 "limit report names an unknown cell $inst_name" }
    set net [[$inst findITerm $pin_name] getNet]
    if { $net ne "NULL" } { dict set nets [$net getName] $net }
  }
  return $nets
}
set limit_nets [eco_limit_nets]
puts $report "nets over a limit before repair: [dict size $limit_nets]"
set narrowed {}
dict for { name dummy } $touched {
  set net [$block findNet $name]
  if { $net ne "NULL" && ![dict exists $limit_nets $name] } {
    $net setDoNotTouch 1
    lappend narrowed $net
  }
}
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
foreach net $narrowed { $net setDoNotTouch 0 }
eco_start_changes "repair_design"

# setup and hold on new cells and touched nets
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp
eco_start_changes "setup repair"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
eco_start_changes "hold repair"

# only new cells move
source $::env(PROJECT_FLOW)/dogwood_dfe/region_cells.tcl
detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT)
check_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
global_route -end_incremental
estimate_parasitics -global_routing
eco_figures $report "global route, after repair"
puts $report "nets over a limit after repair: [dict size [eco_limit_nets]]"
set changes [eco_start_changes {detailed placement}]
puts $report "start cells moved, resized, removed: $changes"
report_checks -path_delay max -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow

foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $start_names [$inst getName]] } { incr added }
}
puts $report "new cells $added"
close $report
if { $changes ne {0 0 0} } { utl::error FLW 1133 "start cells moved, resized or removed: $changes" }
write_db $::env(ECO_DB)
