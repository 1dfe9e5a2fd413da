set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. flow settings.tcl]
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SLVT twins for LVT cells until 40% of the cells are SLVT
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
  lappend cells $inst
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
foreach inst $cells {
  if {$slvt >= 0.4 * [llength $cells]} break
  set name [[$inst getMaster] getName]
  if {![string match *_L $name]} continue
  set twin [$db findMaster "[string range $name 0 end-1]SL"]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}

# two window pins trade places
set shapes {}
foreach name {win_data[0] win_data[5]} {
  set bpin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  lappend shapes [list $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBox_destroy $box
}
lassign $shapes first second
odb::dbBox_create [lindex $first 0] {*}[lrange $second 1 end]
odb::dbBox_create [lindex $second 0] {*}[lrange $first 1 end]

# an M7 wire down the middle of the first spine band
set m7 [[$db getTech] findLayer M7]
set band [lindex [lsort -integer -index 0 [lmap obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  expr {[[$box getTechLayer] getName] eq "M7" ? [list [$box xMin] [$box xMax]] : [continue]}
}]] 0]
set x [expr {([lindex $band 0] + [lindex $band 1]) / 2}]
set net [$block findNet VSS]
set swire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $swire $m7 [expr {$x - 16}] 0 [expr {$x + 16}] [expr {20 * $dbu}] STRIPE

# win_data[3] drives nothing, so no register stands behind it
set net [[$block findBTerm {win_data[3]}] getNet]
foreach iterm [$net getITerms] {
  $iterm disconnect
}

file mkdir [file dirname $::env(OUT)]
write_def $::env(OUT)
puts "faults: [llength $cells] cells, $slvt SLVT; win_data\[0\] and win_data\[5\] swapped; M7 wire at x [expr {double($x) / $dbu}] um; win_data\[3\] unloaded"
