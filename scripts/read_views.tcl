read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

set listing [open $::env(LISTING) w]
set master [[ord::get_db] findMaster fde_engine]
if {$master eq "NULL"} {
  error "no fde_engine in $::env(LEF)"
}
puts $listing "size [$master getWidth] [$master getHeight]"

# pins and obstructions in database units, as read back
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $listing "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach box [$master getObstructions] {
  puts $listing "obs [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# ports of each timing model as the timer reads them
foreach cell [get_lib_cells */fde_engine] {
  set library [get_name [get_property $cell library]]
  foreach port [get_lib_pins -of_objects $cell] {
    puts $listing "port $library [get_name $port] [get_property $port direction]"
  }
}
close $listing
