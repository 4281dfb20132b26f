# inputs from the environment
proc words { name } { return [string trim $::env($name)] }

set_thread_count [words SYNTH_THREADS]

# libraries, slow corner first, macros last
read_liberty -dont_use [words SYNTH_DONT_USE] {*}[words SYNTH_LIBS]
foreach lef [words SYNTH_LEFS] { read_lef $lef }
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# registers keep names and polarity for equivalence and sign-off, and equal ones stay apart because
# the top places copies at distant points (region and partition resets, error and symbol valids)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top [words SYNTH_TOP] {*}[words SYNTH_FILES]
link_design [words SYNTH_TOP]
read_sdc -read_dir /opt/signoff [words SYNTH_SDC]

# instantiated clock gates kept, always-enabled ones too
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if { [llength $gates] } { set_dont_touch $gates }

synthesize -effort [words SYNTH_EFFORT]

# reports and netlist
set reports [words SYNTH_REPORTS]
file mkdir $reports
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist [words SYNTH_NETLIST]
