source flow/platform.tcl
source flow/settings.tcl
read_db $::env(DB)
read_sdc constraints/fde_engine.func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out $::env(OUT)
file mkdir $out

# uniform activity until the workload gives its own, and the specified power of each SRAM
set_power_activity -global -activity $ir_activity
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $ir_macro_power
  }
}

# the chip's M8 straps cross the block's M7 straps: VDD rows at a quarter pitch, VSS rows at three quarters
set die_h [expr {[[$block getDieArea] dy] / $dbu}]
set supply(VDD) $ir_supply
set supply(VSS) 0.0
set first_row(VDD) 0.25
set first_row(VSS) 0.75
set results {}
foreach name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box getDX] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  set straps [lsort -real -index 0 -unique $straps]
  if {![llength $straps]} {
    error "ir: no M7 straps on $name"
  }
  set file [open $out/$name.vsrc w]
  set points 0
  for {set y [expr {$first_row($name) * $chip_m8_pitch}]} {$y < $die_h} {set y [expr {$y + $chip_m8_pitch}]} {
    foreach strap $straps {
      lassign $strap x width bottom top
      if {$y < $bottom || $y > $top} continue
      puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $width $supply($name)]
      incr points
    }
  }
  close $file
  puts "ir: $name fed at $points points, [llength $straps] M7 straps and a chip M8 pitch of $chip_m8_pitch um"

  with_output_to_variable report { analyze_power_grid -net $name -vsrc $out/$name.vsrc -voltage_file $out/$name.voltage.csv }
  puts $report
  if {![regexp -line {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V} $report -> worst]} {
    error "ir: no worst drop in the report of $name"
  }
  set percent [expr {100.0 * $worst / $ir_supply}]
  lappend results [format "%-4s %8.2f mV %6.2f %%" $name [expr {1000.0 * $worst}] $percent]
}

set summary [open $out/ir_drop.txt w]
foreach line $results {
  puts $summary $line
  puts "ir: $line"
}
close $summary
