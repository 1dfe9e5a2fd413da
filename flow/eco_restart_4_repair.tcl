set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set corners {slow fast}
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_db $results/3_route.odb
source [file join [file dirname [info script]] clocked_timing.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

extracted_timing $results/4_repair_before.spef
timing_summary $reports/4_repair_before.txt

# the router's own repair on extracted wires, as on the routed block of release 1.1: sizes and buffers,
# the touched nets routed again
source $::env(ROUTED_REPAIR)

extracted_timing $results/4_repair.spef
timing_summary $reports/4_repair_timing.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_repair_hold.txt

write_db $results/4_repair.odb
