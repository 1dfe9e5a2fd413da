set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# slow corner only until the clock tree
foreach vt {LVT SLVT} {
  foreach lib [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
