set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set corners {slow fast}
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_db $results/6_cts.odb
source [file join [file dirname [info script]] clocked_timing.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the M7 spine bands are obstructions from the floorplan, so the router keeps off them
global_route -congestion_report_file $reports/7_congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary $reports/7_global_route_before_repair.txt

# repair on the routed estimate, then route the changed nets again
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/7_congestion_incremental.rpt

estimate_parasitics -global_routing
timing_summary $reports/7_global_route_timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/7_global_route_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/7_global_route_hold.txt

write_db $results/7_global_route.odb
