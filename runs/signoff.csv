name,figure,value
fde_engine,bench_lanes,6
fde_engine,bench_latency_cycles,499
fde_engine,bench_window_cycles,376
fde_engine,cell_area_um2,7748.58
fde_engine,core_area_um2,21639.2
fde_engine,die_area_um2,22940.4
fde_engine,excepted_endpoints,23420
fde_engine,exceptions,9
fde_engine,hold_slack_ns,0.008594
fde_engine,max_delays_ns,11
fde_engine,period_ns,1
fde_engine,power_mw,37.5045
fde_engine,setup_slack_ns,0.037833
fde_engine,synth_cells,46468
fde_engine,timed_endpoints,43103
fde_engine,wire_length_um,337493
