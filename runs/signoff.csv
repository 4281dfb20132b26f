name,figure,value
butterfly_partition,cell_area_um2,1950.19
butterfly_partition,core_area_um2,5051.97
butterfly_partition,die_area_um2,6030.29
butterfly_partition,excepted_endpoints,0
butterfly_partition,exceptions,6
butterfly_partition,hold_slack_ns,0.010827
butterfly_partition,period_ns,1.176
butterfly_partition,power_mw,20.1483
butterfly_partition,setup_slack_ns,0.069924
butterfly_partition,synth_cells,11734
butterfly_partition,timed_endpoints,11028
butterfly_partition,wire_length_um,93504.8
butterfly_partition_eco3,cell_area_um2,1953.85
butterfly_partition_eco3,core_area_um2,5051.97
butterfly_partition_eco3,die_area_um2,6030.29
butterfly_partition_eco3,excepted_endpoints,0
butterfly_partition_eco3,exceptions,6
butterfly_partition_eco3,hold_slack_ns,0.008232
butterfly_partition_eco3,period_ns,1.176
butterfly_partition_eco3,power_mw,20.1077
butterfly_partition_eco3,setup_slack_ns,0.045813
butterfly_partition_eco3,synth_cells,11793
butterfly_partition_eco3,timed_endpoints,11064
butterfly_partition_eco3,wire_length_um,92065.2
butterfly_partition_spares,cell_area_um2,1953.85
butterfly_partition_spares,core_area_um2,5051.97
butterfly_partition_spares,die_area_um2,6030.29
butterfly_partition_spares,excepted_endpoints,0
butterfly_partition_spares,exceptions,6
butterfly_partition_spares,hold_slack_ns,0.008039
butterfly_partition_spares,period_ns,1.176
butterfly_partition_spares,power_mw,20.1076
butterfly_partition_spares,setup_slack_ns,0.04581
butterfly_partition_spares,synth_cells,11734
butterfly_partition_spares,timed_endpoints,11064
butterfly_partition_spares,wire_length_um,91983.1
dogwood_dfe,bench_bist_macros_passed,48
dogwood_dfe,bench_butterfly_latency_cycles,8
dogwood_dfe,bench_symbols_per_cycle,2
dogwood_dfe,cell_area_um2,4112.52
dogwood_dfe,core_area_um2,94444.5
dogwood_dfe,die_area_um2,94802.4
dogwood_dfe,excepted_endpoints,256
dogwood_dfe,exceptions,10
dogwood_dfe,hold_slack_ns,0.01418
dogwood_dfe,max_delays_ns,13.528
dogwood_dfe,period_ns,1.176
dogwood_dfe,power_mw,169.715
dogwood_dfe,setup_slack_ns,0.01463
dogwood_dfe,symbol_rate_gbd,1.70068
dogwood_dfe,synth_cells,19809
dogwood_dfe,timed_endpoints,20146
dogwood_dfe,wire_length_um,504315
dogwood_dfe_compact,bench_bist_macros_passed,48
dogwood_dfe_compact,bench_butterfly_latency_cycles,8
dogwood_dfe_compact,bench_error_power_large_window_beats,32768
dogwood_dfe_compact,bench_symbols_per_cycle,2
dogwood_dfe_compact,cell_area_um2,4503.24
dogwood_dfe_compact,core_area_um2,83184.6
dogwood_dfe_compact,die_area_um2,83516.4
dogwood_dfe_compact,excepted_endpoints,260
dogwood_dfe_compact,exceptions,10
dogwood_dfe_compact,hold_slack_ns,0.010771
dogwood_dfe_compact,max_delays_ns,13.528
dogwood_dfe_compact,period_ns,1.176
dogwood_dfe_compact,power_mw,170.432
dogwood_dfe_compact,setup_slack_ns,0.015597
dogwood_dfe_compact,symbol_rate_gbd,1.70068
dogwood_dfe_compact,synth_cells,22533
dogwood_dfe_compact,timed_endpoints,22444
dogwood_dfe_compact,wire_length_um,483596
dogwood_dfe_eco1,bench_bist_macros_passed,48
dogwood_dfe_eco1,bench_butterfly_latency_cycles,8
dogwood_dfe_eco1,bench_error_power_large_window_beats,32768
dogwood_dfe_eco1,bench_symbols_per_cycle,2
dogwood_dfe_eco1,cell_area_um2,4601.39
dogwood_dfe_eco1,core_area_um2,94444.5
dogwood_dfe_eco1,die_area_um2,94802.4
dogwood_dfe_eco1,excepted_endpoints,260
dogwood_dfe_eco1,exceptions,10
dogwood_dfe_eco1,hold_slack_ns,0.013868
dogwood_dfe_eco1,max_delays_ns,13.528
dogwood_dfe_eco1,period_ns,1.176
dogwood_dfe_eco1,power_mw,170.663
dogwood_dfe_eco1,setup_slack_ns,0.027867
dogwood_dfe_eco1,symbol_rate_gbd,1.70068
dogwood_dfe_eco1,synth_cells,22533
dogwood_dfe_eco1,timed_endpoints,22444
dogwood_dfe_eco1,wire_length_um,541457
dogwood_dfe_eco2,bench_bist_macros_passed,48
dogwood_dfe_eco2,bench_butterfly_latency_cycles,8
dogwood_dfe_eco2,bench_error_power_large_window_beats,32768
dogwood_dfe_eco2,bench_symbols_per_cycle,2
dogwood_dfe_eco2,cell_area_um2,4583.18
dogwood_dfe_eco2,core_area_um2,83184.6
dogwood_dfe_eco2,die_area_um2,83516.4
dogwood_dfe_eco2,excepted_endpoints,264
dogwood_dfe_eco2,exceptions,10
dogwood_dfe_eco2,hold_slack_ns,0.011145
dogwood_dfe_eco2,max_delays_ns,13.528
dogwood_dfe_eco2,period_ns,1.176
dogwood_dfe_eco2,power_mw,169.992
dogwood_dfe_eco2,setup_slack_ns,0.043273
dogwood_dfe_eco2,symbol_rate_gbd,1.70068
dogwood_dfe_eco2,synth_cells,22351
dogwood_dfe_eco2,timed_endpoints,22584
dogwood_dfe_eco2,wire_length_um,473649
dogwood_dfe_eco3,bench_bist_macros_passed,48
dogwood_dfe_eco3,bench_butterfly_latency_cycles,8
dogwood_dfe_eco3,bench_error_power_large_window_beats,32768
dogwood_dfe_eco3,bench_symbols_per_cycle,2
dogwood_dfe_eco3,cell_area_um2,4583.18
dogwood_dfe_eco3,core_area_um2,83184.6
dogwood_dfe_eco3,die_area_um2,83516.4
dogwood_dfe_eco3,excepted_endpoints,264
dogwood_dfe_eco3,exceptions,10
dogwood_dfe_eco3,hold_slack_ns,0.011145
dogwood_dfe_eco3,max_delays_ns,13.528
dogwood_dfe_eco3,period_ns,1.176
dogwood_dfe_eco3,power_mw,169.994
dogwood_dfe_eco3,setup_slack_ns,0.043273
dogwood_dfe_eco3,symbol_rate_gbd,1.70068
dogwood_dfe_eco3,synth_cells,22351
dogwood_dfe_eco3,timed_endpoints,22584
dogwood_dfe_eco3,wire_length_um,473649
dogwood_dfe_spares,bench_bist_macros_passed,48
dogwood_dfe_spares,bench_butterfly_latency_cycles,8
dogwood_dfe_spares,bench_error_power_large_window_beats,32768
dogwood_dfe_spares,bench_symbols_per_cycle,2
dogwood_dfe_spares,cell_area_um2,4583.18
dogwood_dfe_spares,core_area_um2,83184.6
dogwood_dfe_spares,die_area_um2,83516.4
dogwood_dfe_spares,excepted_endpoints,264
dogwood_dfe_spares,exceptions,10
dogwood_dfe_spares,hold_slack_ns,0.011162
dogwood_dfe_spares,max_delays_ns,13.528
dogwood_dfe_spares,period_ns,1.176
dogwood_dfe_spares,power_mw,169.991
dogwood_dfe_spares,setup_slack_ns,0.043392
dogwood_dfe_spares,symbol_rate_gbd,1.70068
dogwood_dfe_spares,synth_cells,22533
dogwood_dfe_spares,timed_endpoints,22581
dogwood_dfe_spares,wire_length_um,472980
