set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)
set block [ord::get_db_block]

# the input buffer turned by 90 degrees in place
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
  }
}

# a window pin moved to the north edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm {win_data[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [[[ord::get_db] getTech] findLayer M5]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$x - 12}] [expr {[$die yMax] - 100}] [expr {$x + 12}] [$die yMax]

# one inverter of the netlist on the smallest size, which the dont-use list bars
foreach inst [$block getInsts] {
  if {[string match INVx*_ASAP7_75t_L [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster INVxp33_ASAP7_75t_L]
    break
  }
}

file mkdir [file dirname $::env(OUT)]
write_def $::env(OUT)
