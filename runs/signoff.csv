name,figure,value
fde_engine,bench_lanes,6
fde_engine,bench_latency_cycles,499
fde_engine,bench_window_cycles,376
fde_engine,cell_area_um2,8256.62
fde_engine,core_area_um2,22829
fde_engine,die_area_um2,24168.7
fde_engine,excepted_endpoints,22922
fde_engine,exceptions,9
fde_engine,hold_slack_ns,0.006405
fde_engine,max_delays_ns,11
fde_engine,period_ns,1
fde_engine,power_mw,38.1158
fde_engine,setup_slack_ns,0.048862
fde_engine,synth_cells,49281
fde_engine,timed_endpoints,47961
fde_engine,wire_length_um,354555
