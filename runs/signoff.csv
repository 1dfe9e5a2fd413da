name,figure,value
fde_engine,bench_lanes,6
fde_engine,bench_latency_cycles,390
fde_engine,bench_window_cycles,312
fde_engine,cell_area_um2,9234.69
fde_engine,core_area_um2,22829
fde_engine,die_area_um2,24168.7
fde_engine,excepted_endpoints,22280
fde_engine,exceptions,9
fde_engine,hold_slack_ns,0.008211
fde_engine,max_delays_ns,11
fde_engine,period_ns,1
fde_engine,power_mw,27.9279
fde_engine,setup_slack_ns,0.037049
fde_engine,synth_cells,51640
fde_engine,timed_endpoints,49172
fde_engine,wire_length_um,417664
fde_engine_restart,bench_lanes,6
fde_engine_restart,bench_latency_cycles,390
fde_engine_restart,bench_window_cycles,312
fde_engine_restart,cell_area_um2,9043.89
fde_engine_restart,core_area_um2,22829
fde_engine_restart,die_area_um2,24168.7
fde_engine_restart,excepted_endpoints,23136
fde_engine_restart,exceptions,9
fde_engine_restart,hold_slack_ns,0.004956
fde_engine_restart,max_delays_ns,11
fde_engine_restart,period_ns,1
fde_engine_restart,power_mw,39.4468
fde_engine_restart,setup_slack_ns,0.030099
fde_engine_restart,synth_cells,52138
fde_engine_restart,timed_endpoints,48617
fde_engine_restart,wire_length_um,425913
