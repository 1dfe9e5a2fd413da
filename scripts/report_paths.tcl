package require json

set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

foreach name {DEF SPEF MODE OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set mode $::env(MODE)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/fde_engine.$mode.sdc"}]
foreach file [list $::env(DEF) $::env(SPEF) $sdc] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}

set corners {slow fast}
source [file join [file dirname [info script]] .. flow platform.tcl]
foreach corner $corners {
  if {$corner ni [sta::scenes]} {
    puts "FAIL corner $corner is not defined"
    exit 1
  }
}
read_def $::env(DEF)

# constraints as the flow reads them once the tree stands, so that port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# parasitics after the constraints, because a load set after them is timed wrongly until they are read again
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}

# every driver that has a load must have its extracted wire
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
set bare 0
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    fail "unannotated driver $name is not a pin"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr bare
  }
}
if {$bare} {
  fail "$bare loaded nets have no parasitics in $::env(SPEF)"
}

file mkdir $::env(OUT)

# groups that the constraints name, and one for each clock
set named [sta::group_path_names]
foreach clock [all_clocks] {
  lappend named [get_name $clock]
}

# report_checks read back from a file
proc report_text {args} {
  set file [file join $::env(OUT) $::env(MODE)_report.tmp]
  report_checks {*}$args > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  return $text
}

# worst path as a dict: ends, slack, arrival split into clock, external, cell and wire, and the largest stage
proc worst_path {check corner selection} {
  set checks [dict get [json::json2dict [report_text -path_delay $check -scenes $corner {*}$selection -format json]] checks]
  if {![llength $checks]} {
    return {}
  }
  set path [lindex $checks 0]
  set text [report_text -path_delay $check -scenes $corner {*}$selection -format full_clock_expanded -fields {slew cap fanout} -digits 1]

  # edges and the external delay from the text, the points from the json
  set edges [regexp -all -inline -line {^\s*\S+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
  # a port path under set_max_delay is reported without a clock edge and launches at 0
  set launch 0.0
  if {[llength $edges]} {
    set launch [lindex $edges 1]
  } elseif {[dict exists $path source_clock_path]} {
    error "no launching clock edge in the report of [dict get $path endpoint]"
  }
  set external 0.0
  regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]?\s*input external delay} $text match external

  set clock_points [expr {[dict exists $path source_clock_path] ? [dict get $path source_clock_path] : {}}]
  set data_points [dict get $path source_path]
  if {[llength $clock_points]} {
    set previous [lindex $clock_points end]
    set clock [expr {[dict get $previous arrival] * 1e12 - $launch}]
  } else {
    set previous [lindex $data_points 0]
    set data_points [lrange $data_points 1 end]
    set clock [expr {[dict get $previous arrival] * 1e12 - $launch - $external}]
  }

  set cell 0.0
  set wire 0.0
  set cells 0
  set wires 0
  set largest {0.0 ""}
  set longest_wire {0.0 "none"}
  foreach point $data_points {
    set delay [expr {([dict get $point arrival] - [dict get $previous arrival]) * 1e12}]
    set instance [dict get $point instance]
    if {$instance ne "" && $instance eq [dict get $previous instance]} {
      set cell [expr {$cell + $delay}]
      incr cells
      set stage [format "cell %s (%s) %s to %s" $instance [dict get $point cell] \
        [lindex [split [dict get $previous pin] /] end] [lindex [split [dict get $point pin] /] end]]
    } else {
      set wire [expr {$wire + $delay}]
      incr wires
      set length [expr {(abs([dict get $point x] - [dict get $previous x]) + abs([dict get $point y] - [dict get $previous y])) * 1e6}]
      set net [expr {[dict exists $point net] ? [dict get $point net] : [dict get $previous net]}]
      set stage [format "wire %s to %s, %.1f um apart" $net [dict get $point pin] $length]
      if {$delay > [lindex $longest_wire 0]} {
        set longest_wire [list $delay $stage]
      }
    }
    if {$delay > [lindex $largest 0]} {
      set largest [list $delay $stage]
    }
    set previous $point
  }

  set arrival [expr {[dict get $path data_arrival_time] * 1e12 - $launch}]
  if {abs($clock + $external + $cell + $wire - $arrival) > 1.0} {
    error "split of [dict get $path endpoint] does not add up to its arrival of $arrival ps"
  }
  # capturing clock from the clock pin of the block, none for a bound set by set_max_delay
  set capture_clock 0.0
  if {[dict exists $path target_clock_path]} {
    set capture_points [dict get $path target_clock_path]
    set capture_clock [expr {([dict get [lindex $capture_points end] arrival] - [dict get [lindex $capture_points 0] arrival]) * 1e12}]
  }
  return [dict create start [dict get $path startpoint] end [dict get $path endpoint] \
    slack [expr {[dict get $path slack] * 1e12}] arrival $arrival clock $clock external $external \
    cell $cell wire $wire cells $cells wires $wires capture $capture_clock \
    largest_delay [lindex $largest 0] largest [lindex $largest 1] \
    wire_delay [lindex $longest_wire 0] longest_wire [lindex $longest_wire 1] text $text]
}

proc summary_line {label found} {
  return [format "%-22s %9.1f %10.1f %8.1f %9.1f %8.1f %8.1f %8.1f %6s" $label \
    [dict get $found slack] [dict get $found arrival] [dict get $found clock] [dict get $found external] \
    [dict get $found cell] [dict get $found wire] [dict get $found capture] \
    "[dict get $found cells]/[dict get $found wires]"]
}

proc detail {label found} {
  return [join [list "$label" \
    "  start    [dict get $found start]" \
    "  end      [dict get $found end]" \
    [format "  largest  %s, %.1f ps" [dict get $found largest] [dict get $found largest_delay]] \
    [format "  slowest  %s, %.1f ps" [dict get $found longest_wire] [dict get $found wire_delay]]] \n]
}

# the coefficient word after the read: from the capture register, and from its copy into the lanes
set coefficient_paths [list \
  "coef from capture" [list -from [get_cells -quiet {u_coef_store.captured*}]] \
  "coef to lanes" [list -from [get_cells -quiet {u_coef_store.distributed*}] -to [get_cells -quiet {g_lane*}]]]

foreach {corner check label} {slow max ss fast min ff} {
  set rows {}
  set details {}
  set texts {}
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set found [worst_path $check $corner [list -path_group [list $group]]]
    if {![dict size $found]} {
      if {$group in $named} {
        fail "$mode $label $check: no path in group $group"
      }
      continue
    }
    lappend rows [summary_line [string map {" " _} $group] $found]
    lappend details [detail "group $group" $found]
    lappend texts [dict get $found text]
  }
  foreach {name selection} $coefficient_paths {
    if {[lsearch -exact [lmap item $selection {llength $item}] 0] >= 0} {
      fail "no register matches $name"
      continue
    }
    set found [worst_path $check $corner $selection]
    if {![dict size $found]} {
      fail "$mode $label $check: no path from $name"
      continue
    }
    lappend rows [summary_line [string map {" " _} $name] $found]
    lappend details [detail $name $found]
    lappend texts [dict get $found text]
  }

  set report [open [file join $::env(OUT) ${mode}_$label.txt] w]
  puts $report "mode $mode, corner $corner ([string toupper $label]), [dict get {max setup min hold} $check]"
  puts $report "def $::env(DEF)"
  puts $report "spef $::env(SPEF)"
  puts $report "constraints $sdc"
  puts $report ""
  puts $report [format "%-22s %9s %10s %8s %9s %8s %8s %8s %6s" path slack_ps arrival_ps clock_ps external_ps cell_ps wire_ps capture_ps stages]
  puts $report [join $rows \n]
  puts $report ""
  puts $report [join $details \n\n]
  puts $report ""
  puts $report [join $texts \n]
  close $report
  puts "$mode $label:"
  puts [join $rows \n]
}

# scan_en tree in shift mode: buffers and depth behind the port, and the delay from the port to the enable
# pins at SS, the earliest and the latest arrival
if {$mode eq "shift"} {
  set block [ord::get_db_block]
  set buffers 0
  set depth 0
  set load_nets {}
  set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
      } else {
        dict set load_nets [$net getName] 1
        set depth [expr {max($depth, $level)}]
      }
    }
  }
  set pins {}
  foreach net [get_nets [dict keys $load_nets]] {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![regexp {^(BUF|HB)} [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]} {
        lappend pins $pin
      }
    }
  }
  set delays {}
  foreach check {max min} {
    set ends [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $check -scenes slow \
      -group_path_count [llength $pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
    # scan_en has an input delay on each clock, so a pin can have a path of each; the latest or earliest counts
    set by_pin {}
    foreach end $ends {
      set path [$end path]
      set delay [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
      set pin [get_full_name [$end pin]]
      if {![dict exists $by_pin $pin] || ($check eq "max" ? $delay > [dict get $by_pin $pin] : $delay < [dict get $by_pin $pin])} {
        dict set by_pin $pin $delay
      }
    }
    if {[dict size $by_pin] != [llength $pins]} {
      fail "shift ss $check: scan_en paths reach [dict size $by_pin] of [llength $pins] enable pins"
    }
    dict set delays $check [lsort -real [dict values $by_pin]]
  }
  set line [format "scan_en tree: %d buffers, depth %d, %d enable pins; port to pin at SS %.1f to %.1f ps (early), %.1f to %.1f ps (late)" \
    $buffers $depth [llength $pins] [lindex [dict get $delays min] 0] [lindex [dict get $delays min] end] \
    [lindex [dict get $delays max] 0] [lindex [dict get $delays max] end]]
  set report [open [file join $::env(OUT) shift_ss.txt] a]
  puts $report ""
  puts $report $line
  close $report
  puts $line
}

puts "report_paths: $failures failures"
if {$failures} {
  exit 1
}
