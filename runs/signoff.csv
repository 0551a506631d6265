name,figure,value
epdcch,bench_grant_latency,9
epdcch,bench_map_cycles,6048
epdcch,bench_map_cycles_distributed,6192
epdcch,bench_map_cycles_mixed,6370
epdcch,cell_area_um2,14359.5
epdcch,core_area_um2,46131.1
epdcch,die_area_um2,48020.7
epdcch,die_aspect_ratio,1.28492
epdcch,excepted_endpoints,2174
epdcch,exceptions,11
epdcch,hold_slack_ns,0.011182
epdcch,max_delays_ns,1.111
epdcch,period_ns,1.111
epdcch,power_mw,88.7305
epdcch,setup_slack_ns,0.059647
epdcch,synth_cells,78049
epdcch,timed_endpoints,84446
epdcch,wire_length_um,629495
epdcch_compact,bench_grant_latency,9
epdcch_compact,bench_map_cycles,6048
epdcch_compact,bench_map_cycles_distributed,6192
epdcch_compact,bench_map_cycles_mixed,6370
epdcch_compact,cell_area_um2,13433.1
epdcch_compact,core_area_um2,37595.4
epdcch_compact,die_area_um2,39303
epdcch_compact,die_aspect_ratio,1.28395
epdcch_compact,excepted_endpoints,3257
epdcch_compact,exceptions,13
epdcch_compact,hold_slack_ns,0.008699
epdcch_compact,max_delays_ns,1.111
epdcch_compact,period_ns,1.111
epdcch_compact,power_mw,89.0223
epdcch_compact,setup_slack_ns,0.083205
epdcch_compact,synth_cells,78049
epdcch_compact,timed_endpoints,84446
epdcch_compact,wire_length_um,604853
epdcch_eco,bench_grant_latency,9
epdcch_eco,bench_map_cycles,6048
epdcch_eco,bench_map_cycles_distributed,6192
epdcch_eco,bench_map_cycles_mixed,6370
epdcch_eco,cell_area_um2,14359.5
epdcch_eco,core_area_um2,46131.1
epdcch_eco,die_area_um2,48020.7
epdcch_eco,die_aspect_ratio,1.28492
epdcch_eco,excepted_endpoints,2174
epdcch_eco,exceptions,11
epdcch_eco,hold_slack_ns,0.011291
epdcch_eco,max_delays_ns,1.111
epdcch_eco,period_ns,1.111
epdcch_eco,power_mw,88.8621
epdcch_eco,setup_slack_ns,0.055751
epdcch_eco,synth_cells,78049
epdcch_eco,timed_endpoints,84446
epdcch_eco,wire_length_um,629495
epdcch_fast,bench_grant_latency,9
epdcch_fast,bench_map_cycles,6048
epdcch_fast,bench_map_cycles_distributed,6195
epdcch_fast,bench_map_cycles_mixed,6370
epdcch_fast,cell_area_um2,13446.7
epdcch_fast,core_area_um2,46131.1
epdcch_fast,die_area_um2,48020.7
epdcch_fast,die_aspect_ratio,1.28492
epdcch_fast,excepted_endpoints,4344
epdcch_fast,exceptions,17
epdcch_fast,hold_slack_ns,0.005144
epdcch_fast,max_delays_ns,1
epdcch_fast,period_ns,1
epdcch_fast,power_mw,98.4
epdcch_fast,setup_slack_ns,0.041082
epdcch_fast,synth_cells,78372
epdcch_fast,timed_endpoints,84446
epdcch_fast,wire_length_um,650150
