read_db $::env(ECO_DB_IN)
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_DB)
