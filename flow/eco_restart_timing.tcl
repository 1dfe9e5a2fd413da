set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# the ECO times the typical corner beside the slow and fast ones, because sign-off judges clock-pin slew there
set corners {slow fast typical}
define_corners {*}$corners
foreach corner $corners {
  set pvt [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {LVT SLVT} {
    foreach lib [list AO_${vt}_${pvt}_nldm_211120.lib.gz INVBUF_${vt}_${pvt}_nldm_220122.lib.gz \
                   OA_${vt}_${pvt}_nldm_211120.lib.gz SIMPLE_${vt}_${pvt}_nldm_211120.lib.gz SEQ_${vt}_${pvt}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}

# sign-off's limit on clock-pin slew at the typical corner
set clock_slew_limit 60.0

proc pin_slew {pin scene} {
  set vertex [lindex [$pin vertices] 0]
  set scenes [list [sta::find_scene $scene]]
  expr {max([$vertex slew_scenes_string rise $scenes max 0 3], [$vertex slew_scenes_string fall $scenes max 0 3])}
}

proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

proc worst_slew {net scene} {
  set worst 0.0
  foreach pin [net_loads $net] {
    set worst [expr {max($worst, [pin_slew $pin $scene])}]
  }
  return $worst
}

proc patch_registers {} {
  set channel [open $::env(PATCH)]
  set registers {}
  foreach line [split [string trim [read $channel]] "\n"] {
    if {[lindex $line 0] eq "register"} {
      lappend registers [[ord::get_db_block] findInst [lindex $line 1]]
    }
  }
  close $channel
  return $registers
}
