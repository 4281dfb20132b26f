source /opt/signoff/sdc.tcl

# read alone by the layout flow, scan_en and test_mode stay free so that shift paths get hold repair too
if {![info exists sdc_mode]} {
    set sdc_mode layout
}

# core_clk
set core_period [expr {$sdc_mode eq "shift" ? 10000 : 1176}]
create_clock -name core_clk -period $core_period [get_ports core_clk]

# cfg_clk is core_clk's source divided by 2 outside the block, and in phase with core_clk in shift
# with no path from core_clk, the timer counts cfg_clk's latency from its own port
set cfg_divide [expr {$sdc_mode eq "shift" ? 1 : 2}]
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by $cfg_divide [get_ports cfg_clk]

# uncertainty
set_clock_uncertainty -setup 35 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# 20 ps more between the clocks, by which their two ports may differ
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -setup 55
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -hold 28
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -setup 55
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -hold 28

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk cfg_clk}]
}

# test modes
if {$sdc_mode eq "func"} {
    # test ports held low
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$sdc_mode eq "capture"} {
    # at-speed capture, clock gates open, reset synchronizers bypassed
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} elseif {$sdc_mode eq "shift"} {
    # chains shifting, clock gates open, reset synchronizers bypassed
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

# port budgets in ps
# every port gets half the period in shift
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]
set shift [expr {$sdc_mode eq "shift"}]

# bins in
set bins [get_ports {bins_valid bins_block_start bins_data[*]}]
set_input_delay {*}$core_outside -max [expr {$shift ? $core_period / 2 : 530}] $bins
set_input_delay {*}$core_outside -min 0 $bins

# butterfly out
set butterfly [get_ports {butterfly_valid butterfly_block_start butterfly_data[*]}]
set_output_delay {*}$core_outside -max [expr {$shift ? $core_period / 2 : 590}] $butterfly
set_output_delay {*}$core_outside -min 0 $butterfly

# error block in
set freq_error [get_ports {freq_error_valid freq_error_block_start freq_error_data[*]}]
set_input_delay {*}$core_outside -max [expr {$shift ? $core_period / 2 : 590}] $freq_error
set_input_delay {*}$core_outside -min 0 $freq_error

# samples in
set samples [get_ports {samples_valid samples_data[*]}]
set_input_delay {*}$core_outside -max [expr {$shift ? $core_period / 2 : 765}] $samples
set_input_delay {*}$core_outside -min 0 $samples

# time-domain error out
set time_error [get_ports {time_error_valid time_error_data[*]}]
set_output_delay {*}$core_outside -max [expr {$shift ? $core_period / 2 : 765}] $time_error
set_output_delay {*}$core_outside -min 0 $time_error

# symbols out
set symbols [get_ports {symbols_valid symbols_data[*]}]
set_output_delay {*}$core_outside -max [expr {$shift ? $core_period / 2 : 470}] $symbols
set_output_delay {*}$core_outside -min 0 $symbols

# AXI4-Lite, half a cfg_clk period
set cfg_half [expr {$core_period * $cfg_divide / 2}]
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$cfg_outside -max $cfg_half $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max $cfg_half $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# scan and test
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets
# asynchronous resets, bounded by one period of their own clock, with no hold check
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency [expr {$core_period * $cfg_divide}] -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]
