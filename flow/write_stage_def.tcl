source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DEF_STAGE).odb 2_floorplan.sdc
write_def $::env(RESULTS_DIR)/$::env(DEF_STAGE).def
