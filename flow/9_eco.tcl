set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set corners {slow fast}
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_db $results/8_route.odb
source [file join [file dirname [info script]] clocked_timing.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

extracted_timing $results/9_eco_before.spef
timing_summary $reports/9_eco_before.txt

# the router's own repair on extracted wires: resize and buffer, reroute the touched nets, extract again
source $::env(ROUTED_REPAIR)

extracted_timing $results/9_eco.spef
timing_summary $reports/9_eco_timing.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/9_eco_hold.txt

write_db $results/9_eco.odb
