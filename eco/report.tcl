source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(REPORT_SPEF)

# the parasitics come first, since the port budgets count from the register nearest the mean clock
# arrival, which the constraints choose as they are read
set ::clock_tree_built 1
set sdc_mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)

# worst slack of the paths to some ends, or of all, over the clocked groups
proc ::group_slack { kind args } {
  with_output_to_variable text { report_checks -path_delay $kind -format slack_only -digits 2 {*}$args }
  set worst {}
  foreach line [split $text "\n"] {
    if { [regexp {^(cfg_clk|core_clk)\s+(-?[0-9.]+)$} [string trim $line] - group slack] } {
      if { $worst eq {} || $slack < $worst } { set worst $slack }
    }
  }
  if { $worst eq {} } { utl::error FLW 1151 "no $kind slack for {$args} in: $text" }
  return $worst
}

set out [open $::env(REPORT_OUT) w]
puts $out "corner\t$corner"
puts $out "mode\t$sdc_mode"
foreach chosen [array names ::clock_arrival::chosen] {
  puts $out "reference\t$chosen"
}

# clock pins over the clock slew target, which binds at the typical corner
if { [info exists ::env(REPORT_CLOCK_SLEW)] } {
  set_max_transition $::env(REPORT_CLOCK_SLEW) -clock_path [get_clocks core_clk]
  with_output_to_variable text { report_check_types -max_slew -violators }
  set over 0
  set new 0
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)/CLK\s.*VIOLATED} [string trim $line] - inst] } {
      incr over
      if { [string match $::env(REPORT_NEW) $inst] } { incr new }
    }
  }
  puts $out "clock pins over $::env(REPORT_CLOCK_SLEW) ps\t$over\t$new of them new"
  close $out
  exit
}

# the scan paths into the new flops, in shift
if { $sdc_mode eq "shift" } {
  puts $out "worst\tmin\t[group_slack min]"
  puts $out "new flops' scan inputs\tmin\t[group_slack min -to [get_pins $::env(REPORT_NEW)/SI]]"
  close $out
  exit
}

# worst slacks, the time_error ports, and the loop from registers to registers
foreach kind { max min } {
  puts $out "worst\t$kind\t[group_slack $kind]"
  puts $out "time_error ports\t$kind\t[group_slack $kind -to [get_ports {time_error_valid time_error_data*}]]"
  puts $out "loop\t$kind\t[group_slack $kind -from [all_registers] -to [get_pins u_dfe.u_loop.*/D]]"
}

# clock arrival at every register's clock pin, the mean of early and late
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell is_macro] } { continue }
  with_output_to_variable text { report_arrival -digits 3 $pin }
  set at [string first "(core_clk ^) r " $text]
  if { $at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2 } {
    utl::error FLW 1152 "no arrival of core_clk at [get_full_name $pin]"
  }
  puts $out "arrival\t[get_full_name $pin]\t[format %.3f [expr {($early + $late) / 2}]]"
}
close $out
