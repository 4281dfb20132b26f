# partition views for the top: the abstract LEF and the timing model of the one corner in CORNERS
# each corner runs in a session of its own, because with several loaded every view takes the slow
# clock-to-output, and the constraints lose set_driving_cell, whose delay would count in every arc

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_STAGE)
set corner $::env(CORNERS)

set source [open $::env(RESULTS_DIR)/$stage.sdc]
set target [open $::env(RESULTS_DIR)/${stage}_views_$corner.sdc w]
foreach line [split [read $source] \n] {
  if { ![string match set_driving_cell* [string trim $line]] } {
    puts $target $line
  }
}
close $source
close $target

load_design $stage.odb ${stage}_views_$corner.sdc
if { [string index $stage 0] >= 4 } {
  set_propagated_clock [all_clocks]
}
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# every corner's session writes the same abstract, renamed into place so that parallel sessions never
# leave a partial file
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lef
file rename -force $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
