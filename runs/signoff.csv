name,figure,value
butterfly_partition,bench_bist_macros_passed,48
butterfly_partition,bench_butterfly_latency_cycles,8
butterfly_partition,bench_symbols_per_cycle,2
butterfly_partition,cell_area_um2,1950.19
butterfly_partition,core_area_um2,5051.97
butterfly_partition,die_area_um2,6030.29
butterfly_partition,excepted_endpoints,0
butterfly_partition,exceptions,6
butterfly_partition,hold_slack_ns,0.010827
butterfly_partition,period_ns,1.176
butterfly_partition,power_mw,16.8141
butterfly_partition,setup_slack_ns,0.069924
butterfly_partition,synth_cells,11734
butterfly_partition,timed_endpoints,11028
butterfly_partition,wire_length_um,93504.8
