# the tree is routed on M5 and M6, not at the platform's 51 ohm/um for clock wires
set_wire_rc -clock -layer M5

source $::env(PROJECT_FLOW)/dogwood_dfe/fenced_placement.tcl
source $::env(PROJECT_FLOW)/dogwood_dfe/clock_distribution.tcl
