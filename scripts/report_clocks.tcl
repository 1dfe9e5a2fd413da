set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

foreach name {DEF SPEF OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/fde_engine.func.sdc"}]
foreach file [list $::env(DEF) $::env(SPEF) $sdc] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}

set corners {slow fast}
source [file join [file dirname [info script]] .. flow platform.tcl]
read_def $::env(DEF)

# constraints as the flow reads them once the tree stands, so that port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

# every driver that has a load must have its extracted wire
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation match unannotated]} {
  puts "FAIL no parasitic annotation report"
  exit 1
}
set bare 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr bare
  }
}
if {$bare} {
  puts "FAIL $bare loaded nets have no parasitics in $::env(SPEF)"
  exit 1
}

# clock arrival at a pin as {early late}, rising edge
proc arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text match early late]} {
    return {}
  }
  return [list $early $late]
}

# count, minimum, mean, maximum and spread of the midway arrivals, and the range from the earliest early
# to the latest late arrival
proc summary {pins clock corner} {
  set midway {}
  set early {}
  set late {}
  foreach pin $pins {
    set found [arrival $pin $clock $corner]
    if {![llength $found]} {
      fail "no arrival of $clock at [get_full_name $pin] ($corner)"
      continue
    }
    lassign $found low high
    lappend midway [expr {($low + $high) / 2.0}]
    lappend early $low
    lappend late $high
  }
  if {![llength $midway]} {
    return {}
  }
  set low [tcl::mathfunc::min {*}$midway]
  set high [tcl::mathfunc::max {*}$midway]
  return [list [llength $midway] $low [expr {[tcl::mathop::+ {*}$midway] / [llength $midway]}] $high \
    [expr {$high - $low}] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# register clock pins of each clock, SRAMs and clock gates apart
set sram_cells {}
foreach macro $macros {
  lappend sram_cells {*}[get_cells -quiet -filter "ref_name == $macro" *]
}
if {![llength $sram_cells]} {
  fail "no SRAM macro in $::env(DEF)"
}
set sram_names [lmap cell $sram_cells {get_full_name $cell}]
set sram_pins {}
foreach cell $sram_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend sram_pins $pin
    }
  }
}
if {[llength $sram_pins] != 5} {
  fail "[llength $sram_pins] SRAM clock pins found, 5 expected (one per fakeram7 macro, two on the input buffer)"
}

set registers {}
foreach clock {clk ring_clk} {
  if {![llength [get_clocks -quiet $clock]]} {
    fail "no clock $clock in $sdc"
    continue
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] in $sram_names} continue
    if {[string match ICG* [get_property $cell ref_name]]} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    fail "clock $clock has no register"
  }
  dict set registers $clock $pins
}

# registers behind an input port or ahead of an output port, clock gates left out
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
    lappend found $pin
  }
  return $found
}

set port_groups {}
foreach {pattern clock} {win_* clk sym_* clk ring_in_* ring_clk ring_out_* ring_clk} {
  set ports [get_ports -quiet $pattern]
  if {![llength $ports]} {
    fail "no port matches $pattern"
    continue
  }
  set pins {}
  foreach port $ports {
    set found [port_registers $port]
    if {![llength $found]} {
      fail "no register behind [get_full_name $port]"
    }
    lappend pins {*}$found
  }
  set unique {}
  foreach pin $pins {
    dict set unique [get_full_name $pin] $pin
  }
  dict set port_groups $pattern [list $clock [dict values $unique]]
}
if {$failures} {
  puts "report_clocks: $failures failures"
  exit 1
}

file mkdir $::env(OUT)
set report [open [file join $::env(OUT) clocks.txt] w]
puts $report "def $::env(DEF)"
puts $report "spef $::env(SPEF) ($unannotated unannotated drivers)"
puts $report "constraints $sdc"
puts $report ""
puts $report "clock insertion delay in ps, midway between early and late arrival; early and late span the derates"
set format "%-9s %-6s %-11s %6s %8s %8s %8s %8s %8s %8s"
puts $report [format $format clock corner pins count min mean max spread early late]

set labels {slow SS fast FF}
foreach clock {clk ring_clk} {
  foreach corner $corners {
    set sets [list registers [dict get $registers $clock]]
    if {$clock eq "clk"} {
      lappend sets sram $sram_pins
    }
    dict for {pattern entry} $port_groups {
      lassign $entry group_clock pins
      if {$group_clock eq $clock} {
        lappend sets $pattern $pins
      }
    }
    foreach {name pins} $sets {
      set figures [summary $pins $clock $corner]
      if {![llength $figures]} {
        fail "$clock $corner: no arrival read at the $name clock pins"
        continue
      }
      set line [format "%-9s %-6s %-11s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" \
        $clock [dict get $labels $corner] $name {*}$figures]
      puts $report $line
      puts $line
    }
  }
}

# each SRAM clock pin
puts $report ""
puts $report "SRAM clock pins, midway arrival in ps"
foreach pin $sram_pins {
  set line [format "%-44s" [get_full_name $pin]]
  foreach corner $corners {
    set found [arrival $pin clk $corner]
    if {![llength $found]} {
      fail "no arrival of clk at [get_full_name $pin] ($corner)"
      continue
    }
    append line [format " %s %6.1f" [dict get $labels $corner] [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]]
  }
  puts $report $line
}

# the root nets of each tree, the port's net and the root buffer's, with the worst slew at their loads
proc worst_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 1 $pin]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if {![llength $values]} {
    return {}
  }
  return [tcl::mathfunc::max {*}$values]
}

puts $report ""
puts $report "clock root nets: routing rule and worst slew at the loads in ps, late at SS and FF"
set block [ord::get_db_block]
foreach port {clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  set roots [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend roots [$output getNet]
        }
      }
    }
  }
  if {[llength $roots] != 2} {
    fail "$port: [llength $roots] root nets found, the port's net and one root buffer's expected"
    continue
  }
  foreach net $roots {
    set rule [$net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "none" : [$rule getName]}]
    set line [format "%-22s %-11s" [$net getName] $rule_name]
    set loads 0
    foreach corner $corners {
      set worst {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set slew [worst_slew [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] $corner]
        if {$slew eq ""} {
          fail "no slew at a load of [$net getName] ($corner)"
          continue
        }
        lappend worst $slew
      }
      set loads [llength $worst]
      append line [format " %s %6.1f" [dict get $labels $corner] [tcl::mathfunc::max 0 {*}$worst]]
    }
    append line [format " loads %d" $loads]
    puts $report $line
    puts $line
  }
}

# worst path of a port group as {slack external uncertainty start end}
proc port_path {selection check corner} {
  set paths [find_timing_paths {*}$selection -path_delay $check -scenes $corner]
  if {![llength $paths]} {
    return {}
  }
  # the path's properties before the report, which clears the search and with it the path
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  with_output_to_variable text [list report_checks {*}$selection -path_delay $check -scenes $corner -digits 3]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(?:[v^]\s+)?(?:input|output) external delay} $text match external]} {
    fail "no external delay in the $check path of $selection ($corner)"
    return {}
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text match uncertainty]} {
    fail "no clock uncertainty in the $check path of $selection ($corner)"
    return {}
  }
  return [list $slack [expr {abs($external)}] [expr {abs($uncertainty)}] $start $end]
}

# the budget inside the block is the period less the external delay and the setup uncertainty
puts $report ""
puts $report "port paths in ps, setup at SS and hold at FF; used is the budget less the setup slack"
set format "%-11s %-9s %9s %8s %8s %9s %9s %8s"
puts $report [format $format ports clock external budget used setup_ss external hold_ff]
dict for {pattern entry} $port_groups {
  set clock [lindex $entry 0]
  set ports [get_ports $pattern]
  set selection [expr {[get_property [lindex $ports 0] direction] eq "input" ? [list -from $ports] : [list -to $ports]}]
  set setup [port_path $selection max slow]
  set hold [port_path $selection min fast]
  if {![llength $setup] || ![llength $hold]} {
    fail "$pattern: no port path timed"
    continue
  }
  lassign $setup setup_slack external_max uncertainty setup_start setup_end
  lassign $hold hold_slack external_min
  set period [get_property [get_clocks $clock] period]
  set budget [expr {$period - $external_max - $uncertainty}]
  set line [format "%-11s %-9s %9.1f %8.1f %8.1f %9.1f %9.1f %8.1f" $pattern $clock $external_max $budget \
    [expr {$budget - $setup_slack}] $setup_slack $external_min $hold_slack]
  append line "\n  setup $setup_start to $setup_end\n  hold  [lindex $hold 3] to [lindex $hold 4]"
  puts $report $line
  puts $line
}
close $report

puts "report_clocks: $failures failures"
if {$failures} {
  exit 1
}
