# the flow legalizes straight after the tree builder and after each repair, with no hook in between, so
# every detailed placement of these stages first takes the new buffers into the regions they stand in
if { [info commands ::detailed_placement_unfenced] eq "" } {
  rename ::detailed_placement ::detailed_placement_unfenced
  proc ::detailed_placement { args } {
    source $::env(PROJECT_FLOW)/dogwood_dfe/region_cells.tcl
    ::detailed_placement_unfenced {*}$args
  }
}
