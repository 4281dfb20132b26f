# worst slack of the top's port and path groups at a stage, with the test ports held low as in the
# functional mode
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc
if { [string index $stage 0] >= 4 } {
  set_propagated_clock [all_clocks]
}
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
  }
} elseif { [string index $stage 0] == 5 } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_case_analysis 0 [get_ports {scan_en test_mode}]

# group: the points of report_checks, for the top or, with GROUP_TIMING_SET=partition, for the partition
set groups {
  "all core_clk" {-to core_clk}
  "all cfg_clk" {-to cfg_clk}
  "bins inputs" {-from bins_*}
  "samples inputs" {-from samples_*}
  "time_error outputs" {-to time_error_*}
  "symbols outputs" {-to symbols_*}
  "butterfly outputs" {-to butterfly_*}
  "freq_error inputs" {-from freq_error_*}
  "loop" {-to u_dfe.u_loop.*}
  "tap update" {-to u_dfe.u_update.*}
  "error power monitor" {-to u_error_power.*}
  "register access" {-to {u_master.* u_handshake.* u_registers.*}}
  "east hops, error input" {-to u_error_input.*}
  "east hops, butterfly output" {-to u_butterfly_output.*}
  "partition inputs" {-to u_partition_*}
}
if { [info exists ::env(GROUP_TIMING_SET)] && $::env(GROUP_TIMING_SET) eq "partition" } {
  set groups {
    "all core_clk" {-to core_clk}
    "bins inputs" {-from bins_*}
    "freq_error inputs" {-from freq_error_*}
    "register inputs" {-from reg_req_*}
    "butterfly outputs" {-to butterfly_*}
    "register outputs" {-to reg_rsp_*}
    "framing" {-to u_framing.*}
    "butterfly" {-to u_butterfly.*}
    "tap update" {-to {u_update_gradient.* u_update_control.*}}
    "tap memories" {-to u_tap_memory.*}
    "registers and readback" {-to {u_registers.* u_tap_readback.*}}
    "memory test" {-to u_bist.*}
  }
}

proc worst { corner kind points } {
  set arguments [list -corner $corner -path_delay $kind -group_path_count 1 -sort_by_slack]
  foreach { option names } $points {
    if { $option in { -to -from } && ![string match *_clk $names] } {
      set pins {}
      foreach name $names {
        set found [get_ports -quiet $name]
        if { [llength $found] == 0 } {
          set found [get_pins -quiet -hierarchical $name/D]
          if { [llength $found] == 0 } { set found [get_pins -quiet $name/D] }
          if { [llength $found] == 0 } { set found [get_pins -quiet -of_objects [get_cells -quiet $name] -filter "direction == input"] }
        }
        lappend pins {*}$found
      }
      if { [llength $pins] == 0 } { return [list none none] }
      lappend arguments $option $pins
    } else {
      lappend arguments $option [get_clocks $names]
    }
  }
  set paths [find_timing_paths {*}$arguments]
  if { [llength $paths] == 0 } { return [list none none] }
  set path [lindex $paths 0]
  return [list [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

set out [open $::env(GROUP_TIMING_OUT) w]
puts $out "group\tsetup_slow_ps\tsetup_endpoint\thold_fast_ps\thold_endpoint"
foreach { group points } $groups {
  lassign [worst slow max $points] setup setup_end
  lassign [worst fast min $points] hold hold_end
  puts $out "$group\t$setup\t$setup_end\t$hold\t$hold_end"
}
close $out
