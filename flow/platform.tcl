set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# slow corner only until the clock tree; from there on a stage sets corners to {slow fast}
if {![info exists corners]} {
  set corners {slow}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set pvt [dict get {slow SS fast FF} $corner]
  set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {LVT SLVT} {
    foreach lib [list AO_${vt}_${pvt}_nldm_211120.lib.gz INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
                   OA_${vt}_${pvt}_nldm_211120.lib.gz SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz SEQ_${vt}_${pvt}_nldm_220123.lib] {
      read_liberty {*}$option $platform/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  # the macros have a typical view only, which stands in at both corners
  foreach macro $macros {
    read_liberty {*}$option $platform/lib/NLDM/$macro.lib
  }
}
