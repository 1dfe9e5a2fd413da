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

# scan inputs behind a net, past buffers and inverters, each with its count of inversions on the way
proc scan_loads {net out_port} {
  set found {}
  set ends ""
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inverted
    set queue [lrange $queue 1 end]
    if {$out_port in [$net getBTerms]} {
      set ends $inverted
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst $inverted]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inverted + 1}]]
      }
    }
  }
  return [list $found $ends]
}

set table [open $::env(CHAINS) w]
set failures 0
for {set index 0} {$index < $scan_chains} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    puts "FAIL chain $index has no scan ports"
    incr failures
    continue
  }

  # each hop is a scan flop, whose QN output inverts, and whatever buffers or inverters the repairs put between
  set net [$in_port getNet]
  set flops {}
  set inversions 0
  set seen {}
  set ends ""
  while {1} {
    lassign [scan_loads $net $out_port] next ends
    if {$ends ne "" || [llength $next] != 1} break
    lassign [lindex $next 0] inst inverted
    if {[dict exists $seen $inst]} {
      set ends ""
      break
    }
    dict set seen $inst 1
    lappend flops [$inst getName]
    incr inversions [expr {$inverted + 1}]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  if {$ends eq "" || [llength $next] != 0 || ![llength $flops]} {
    puts "FAIL chain $index breaks after [llength $flops] flops at [lindex $flops end] ([llength $next] scan inputs follow)"
    incr failures
    continue
  }
  incr inversions $ends
  puts $table "$index [llength $flops] $inversions [lindex $flops 0] [lindex $flops end]"
  puts "chain $index: [llength $flops] flops, [expr {$inversions - [llength $flops]}] inverters, from [lindex $flops 0] to [lindex $flops end]"
}
close $table

if {$failures} {
  puts "check_scan: $failures chains could not be traced"
  exit 1
}
