name,figure,value
epdcch,bench_grant_latency,9
epdcch,bench_map_cycles,6113
epdcch,bench_map_cycles_distributed,6192
epdcch,cell_area_um2,14050.2
epdcch,core_area_um2,46131.1
epdcch,die_area_um2,48020.7
epdcch,excepted_endpoints,2174
epdcch,exceptions,11
epdcch,hold_slack_ns,-0.003734
epdcch,max_delays_ns,1.111
epdcch,period_ns,1.111
epdcch,power_mw,89.6085
epdcch,setup_slack_ns,0.07193
epdcch,synth_cells,77724
epdcch,timed_endpoints,84022
epdcch,wire_length_um,626089
