source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(REPORT_SPEF)

# the parasitics come first, since the port budgets count from the register nearest the mean clock
# arrival, which the constraints choose as they are read
set ::clock_tree_built 1
set sdc_mode func
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
set corner $::env(CORNERS)

proc ::group_slack { kind args } {
  with_output_to_variable text { report_checks -path_delay $kind -format slack_only -digits 2 {*}$args }
  set worst {}
  foreach line [split $text "\n"] {
    if { [regexp {^(cfg_clk|core_clk)\s+(-?[0-9.]+)$} [string trim $line] - group slack] } {
      if { $worst eq {} || $slack < $worst } { set worst $slack }
    }
  }
  if { $worst eq {} } { utl::error FLW 1231 "no $kind slack for {$args} in: $text" }
  return $worst
}

set out [open $::env(REPORT_OUT) w]
puts $out "corner\t$corner"
puts $out "mode\t$sdc_mode"

# worst slacks, and at the top the time_error ports and the loop from registers to registers
set top_level [llength [get_ports -quiet time_error_valid]]
foreach kind { max min } {
  puts $out "worst\t$kind\t[group_slack $kind]"
  if { $top_level } {
    puts $out "time_error ports\t$kind\t[group_slack $kind -to [get_ports {time_error_valid time_error_data*}]]"
    puts $out "loop\t$kind\t[group_slack $kind -from [all_registers] -to [get_pins u_dfe.u_loop.*/D]]"
  }
}

# paths through each used spare: into a flop's data pin, out of a gate's output
if { [info exists ::env(HOLD_SPARE_PATHS)] } {
  set file [open $::env(HOLD_USED)]
  set used [split [string trim [read $file]] "\n"]
  close $file
  foreach name $used {
    set cell [get_cells $name]
    if { [llength [get_pins -quiet $name/CLK]] } {
      set where [list -to [get_pins $name/D]]
    } else {
      set where [list -through [get_pins -of_objects $cell -filter "direction == output"]]
    }
    foreach kind { max min } {
      puts $out "spare $name\t$kind\t[group_slack $kind {*}$where]"
    }
  }
}
close $out
