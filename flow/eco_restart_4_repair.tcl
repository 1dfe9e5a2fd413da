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

# the router's own repair on extracted wires: sizes and buffers, the touched nets routed again. The start
# cells are locked, so a resized one keeps its origin and only the new cells and buffers move.
set block [ord::get_db_block]
set channel [open $results/2_place_cells.txt]
set new_names [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
  dict set new_names $name 1
}
close $channel
set status {}
set location {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  dict set status $inst [$inst getPlacementStatus]
  dict set location $inst [list [$inst getLocation] [[$inst getMaster] getName]]
  $inst setPlacementStatus LOCKED
}

source $::env(ECO_REPAIR)

set moved 0
set resized 0
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
  lassign [dict get $location $inst] place master
  if {[$inst getLocation] ne $place} {
    incr moved
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $status] - [dict size $new_names]}]
puts "eco repair: $added cells added, $resized start cells resized, $moved start cells moved"

extracted_timing $results/4_repair.spef
timing_summary $reports/4_repair_timing.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/4_repair_hold.txt
set channel [open $reports/4_repair_timing.txt a]
puts $channel "repair: $added cells added, $resized start cells resized, $moved start cells moved"
close $channel

write_db $results/4_repair.odb
