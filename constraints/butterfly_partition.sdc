source /opt/signoff/sdc.tcl

# read alone by the layout flow, scan_en and test_mode stay free so that shift paths get hold repair too
if {![info exists sdc_mode]} {
    set sdc_mode layout
}

# core_clk
set core_period [expr {$sdc_mode eq "shift" ? 10000 : 1176}]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# test modes
if {$sdc_mode eq "func"} {
    # test ports held low
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "capture"} {
    # at-speed capture, clock gates open
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # chains shifting, clock gates open
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# register files have a typical view only, so their delays take 10%
set register_files [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $register_files
set_timing_derate -late 1.10 -cell_delay $register_files

# port budgets
# every port leaves 60% of the period outside, because the wire across the top's channels takes most of each hop's cycle
# the test ports run by wire alone to the top's ports, whose 50% budget fits in the same 60%
set outside [at_mean_arrival core_clk]
set outside_delay [expr {0.6 * $core_period}]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max $outside_delay $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $outside_delay [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
