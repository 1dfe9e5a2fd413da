set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# supply grid, spine blockages, fill and tap cells, and names left out
set options {}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
lappend options -display_option {Blockages/Routing false}
lappend options -display_option {Instances/Physical/* false}
lappend options -display_option {Misc/Instances/Names false}

# M2 to M5 are hidden, because their wires would cover the cells. M1 stays for the macros' blockage, which
# fills them, and M6 and M7 show the long signal routes.
foreach layer {M2 M3 M4 M5} {
  lappend options -display_option [list Layers/$layer false]
}

save_image -width 800 {*}$options $::env(PNG)
