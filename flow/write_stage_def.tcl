# DEF of a saved stage, for the checks that read DEF
# run in the flow's environment with DEF_STAGE set to the stage's file name (3_3_place_gp, ...)

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(DEF_STAGE).odb 2_floorplan.sdc
write_def $::env(RESULTS_DIR)/$::env(DEF_STAGE).def
