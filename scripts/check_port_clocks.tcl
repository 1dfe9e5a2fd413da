if {![file exists $::env(SPEF)]} {
  puts "FAIL no parasitics at $::env(SPEF)"
  exit 1
}
set corners {slow fast}
source [file join [file dirname [info script]] .. flow platform.tcl]
read_def $::env(DEF)

# Port delays play no part in a clock arrival, so the constraints are read without the tree's reference
# pins; those would time the whole block once more.
read_sdc constraints/fde_engine.func.sdc
set_propagated_clock [all_clocks]

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

# clock pins of the registers behind an input or ahead of an output, clock gates left out
proc port_registers {port} {
  if {[get_property $port direction] eq "input"} {
    set pins [lmap pin [get_fanout -from $port -endpoints_only -flat] {
      get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"
    }]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set found {}
  foreach pin $pins {
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    lappend found [get_full_name $pin]
  }
  return [lsort -unique $found]
}

# clock arrival midway between early and late, the reference that the port budgets count from
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
  set found [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text]
  if {[llength $found] != 4} {
    return ""
  }
  lassign $found match clock early late
  return [list $clock [expr {($early + $late) / 2.0}]]
}

# port registers by interface
set groups {}
foreach {group pattern} {window win_* symbol sym_* ring_in ring_in_* ring_out ring_out_*} {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    fail "$group: no port matches $pattern"
    continue
  }
  set registers {}
  foreach port $ports {
    set found [port_registers $port]
    if {![llength $found]} {
      fail "$group: no register behind [get_full_name $port]"
    }
    lappend registers {*}$found
  }
  dict set groups $group [lsort -unique $registers]
}
if {$failures} {
  puts "check_port_clocks: $failures failures"
  exit 1
}

read_spef $::env(SPEF)

# insertion delay and spread at each corner
set report [open $::env(REPORT) w]
puts $report [format "%-10s %-8s %-6s %9s %10s %10s %10s %10s" group clock corner registers min_ps mean_ps max_ps spread_ps]
dict for {group registers} $groups {
  foreach corner {slow fast} {
    set times {}
    set clocks {}
    foreach pin $registers {
      set measured [arrival $pin $corner]
      if {$measured eq ""} {
        fail "$group: no clock arrival read at $pin ($corner)"
        continue
      }
      lappend clocks [lindex $measured 0]
      lappend times [lindex $measured 1]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1 || ![llength $times]} {
      fail "$group: registers on clocks {$clocks} at the $corner corner"
      continue
    }
    set clock [lindex $clocks 0]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%-10s %-8s %-6s %9d %10.1f %10.1f %10.1f %10.1f" \
      $group $clock $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    puts $report $line
    puts $line
  }
}
close $report

puts "check_port_clocks: $failures failures"
if {$failures} {
  exit 1
}
