# the tree is routed on M5 and M6, not at the platform's 51 ohm/um for clock wires
set_wire_rc -clock -layer M5

source $::env(PROJECT_FLOW)/dogwood_dfe/fenced_placement.tcl

# partition clock pins leave core_clk here and get the H-tree after the tree builder is done
# as macro sinks the tree builder clocked the partitions up to 107 ps apart, on the branch that also
# fed the east region, and balanced the top's registers against their insertion delay only roughly
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "butterfly_partition" } {
    [$inst findITerm core_clk] disconnect
  }
}
