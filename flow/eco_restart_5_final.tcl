set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
source [file join [file dirname [info script]] eco_restart_timing.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_db $results/4_repair.odb

# fill and decap in every free site, in both flavours because a gap beside an SLVT cell takes SLVT fill
set fill_cells {}
foreach flavour {L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set free [expr {($row_area - $cell_area) / $dbu / $dbu}]
puts [format "fill: %.3f um2 of the rows left empty" $free]
if {$free > 0.01} {
  error "fill: rows not filled"
}

# the database and DEF before extraction, which drops the router's patches
write_db $results/5_final.odb
write_def $results/5_final.def
write_verilog $results/5_final.v

source [file join [file dirname [info script]] clocked_timing.tcl]
extracted_timing $results/5_final.spef
read_spef -corner typical $results/5_final.spef
timing_summary $reports/5_final_timing.txt
tree_report $reports/5_final_tree.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_final_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_final_electrical.txt

# clock pins of the new registers and of every other sink on their leaves; one over the limit at the
# typical corner fails the stage, and its outputs go so that make runs it again
set channel [open $reports/5_final_clock_pins.txt w]
puts $channel [format "%-52s %-24s %8s %8s %8s" pin leaf typical slow fast]
set over {}
set pins_seen [dict create]
foreach inst [patch_registers] {
  set leaf [[$inst findITerm CLK] getNet]
  foreach pin [net_loads $leaf] {
    set name [get_full_name $pin]
    if {[dict exists $pins_seen $name]} continue
    dict set pins_seen $name 1
    set typical [pin_slew $pin typical]
    puts $channel [format "%-52s %-24s %8.1f %8.1f %8.1f" $name [$leaf getName] $typical [pin_slew $pin slow] [pin_slew $pin fast]]
    if {$typical > $clock_slew_limit} {
      lappend over $name
    }
  }
}
puts $channel "pins over $clock_slew_limit ps at the typical corner: [llength $over]"
close $channel
if {[llength $over]} {
  file delete $results/5_final.odb $results/5_final.def $results/5_final.v
  error "eco final: [llength $over] clock pins over $clock_slew_limit ps at the typical corner, such as [lindex $over 0]"
}
