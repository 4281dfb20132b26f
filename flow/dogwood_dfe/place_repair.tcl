# setup repair at placement
# global placement leaves the netlist alone here (GPL_KEEP_OVERFLOW = 0), because the buffers that it
# adds belong to no region and are placed outside every fence, so the paths are sized and buffered
# after repair_design instead, and detailed placement takes the new cells into their regions
estimate_parasitics -placement

# the functional paths are repaired first with the test ports held low, as in the functional mode,
# because a far-missed path from a test port would otherwise end the repair early
set test_ports [get_ports {test_mode scan_en}]
set_case_analysis 0 $test_ports
repair_timing_helper -setup
unset_case_analysis $test_ports
repair_timing_helper -setup
