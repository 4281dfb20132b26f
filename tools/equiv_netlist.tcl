read_db $::env(RESULTS_DIR)/$::env(EQUIV_STAGE).odb
write_verilog $::env(EQUIV_VERILOG)
