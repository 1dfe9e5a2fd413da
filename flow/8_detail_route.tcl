set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set corners {slow fast}
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_db $results/7_global_route.odb
source [file join [file dirname [info script]] clocked_timing.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $reports/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

write_db $results/8_route.odb
