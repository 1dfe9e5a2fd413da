set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set corners {slow fast}
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_db $results/2_place.odb
source [file join [file dirname [info script]] clocked_timing.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

# the router keeps the sound wires and connects the nets of the patch on their new guides
detailed_route -output_drc $reports/3_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set block [ord::get_db_block]
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  error "eco route: [llength $open_nets] nets without wires, such as [lindex $open_nets 0]"
}
check_antennas -report_file $reports/3_route_antenna.rpt

write_db $results/3_route.odb
