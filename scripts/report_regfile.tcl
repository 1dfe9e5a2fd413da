set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

foreach name {DEF OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [concat $::env(DEF) $spef rtl/fde_pkg.sv] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}

source [file join [file dirname [info script]] .. flow platform.tcl]
read_def $::env(DEF)

# a placed block is timed on ideal clocks and estimated wires, a routed one as the flow times it after the tree
if {$spef ne ""} {
  set ::clock_tree_built 1
}
read_sdc constraints/fde_engine.func.sdc
if {$spef ne ""} {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# read ports from the package, and their data nets by name
set package [open rtl/fde_pkg.sv]
set text [read $package]
close $package
if {![regexp {parameter int RF_READ_PORTS = (\d+);} $text match ports] ||
    ![regexp {parameter int DATA_W = (\d+);} $text match data_width] ||
    ![regexp {parameter int RF_WORD_W = 2 \* DATA_W;} $text]} {
  puts "FAIL no RF_READ_PORTS, DATA_W or RF_WORD_W = 2 * DATA_W in rtl/fde_pkg.sv"
  exit 1
}
set width [expr {2 * $data_width}]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set read_nets {}
foreach net [$block getNets] {
  if {[regexp {^rf_read_data\\?\[(\d+)\\?\]$} [$net getName] match bit]} {
    dict set read_nets $bit $net
  }
}
set bits [dict size $read_nets]
if {$bits != $ports * $width} {
  fail "$bits rf_read_data nets for $ports read ports of $width bits"
  exit 1
}

proc worst_slack {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [expr {[$path slack] * 1e12}] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set report [open $::env(OUT) w]
puts $report "def $::env(DEF)"
puts $report "spef [expr {$spef eq "" ? "none, wires estimated from placement" : $spef}]"
puts $report ""
puts $report [format "%-20s %9s  %s" path slack_ps "start -> end"]
proc row {label found} {
  if {$found eq ""} {
    fail "no path for $label"
    return
  }
  lassign $found slack start end
  puts $::report [format "%-20s %9.1f  %s -> %s" $label $slack $start $end]
}

row rf_read [worst_slack -path_group rf_read]
for {set port 0} {$port < $ports} {incr port} {
  set nets {}
  for {set bit [expr {$port * $width}]} {$bit < ($port + 1) * $width} {incr bit} {
    lappend nets "rf_read_data\[$bit\]"
  }
  row "rf_read port $port" [worst_slack -through [get_nets $nets]]
}
row "coef from capture" [worst_slack -from [get_cells {u_coef_store.captured*}]]
row "coef to lanes" [worst_slack -from [get_cells {u_coef_store.distributed*}] -to [get_cells {g_lane*}]]

# read nets: half-perimeter of the pins of each net, by port
puts $report ""
puts $report [format "%-20s %12s %12s" nets hpwl_sum_um hpwl_max_um]
set total 0.0
set longest 0.0
for {set port 0} {$port < $ports} {incr port} {
  set sum 0.0
  set most 0.0
  for {set bit [expr {$port * $width}]} {$bit < ($port + 1) * $width} {incr bit} {
    set xs {}
    set ys {}
    foreach iterm [[dict get $read_nets $bit] getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / $dbu}]
    set sum [expr {$sum + $hpwl}]
    set most [expr {max($most, $hpwl)}]
  }
  puts $report [format "%-20s %12.1f %12.1f" "read port $port" $sum $most]
  set total [expr {$total + $sum}]
  set longest [expr {max($longest, $most)}]
}
puts $report [format "%-20s %12.1f %12.1f" "all $bits nets" $total $longest]

# routed length by layer: the read nets, and every net with a pin on a register of the file
proc layer_lengths {nets} {
  set lengths {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {![dict exists $lengths $layer]} {
          dict set lengths $layer 0.0
        }
        dict set lengths $layer [expr {[dict get $lengths $layer] + max([$shape getDX], [$shape getDY]) / $::dbu}]
      }
    }
  }
  return $lengths
}
set file_nets {}
foreach inst [$block getInsts] {
  if {![string match u_regfile.* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set file_nets [$net getName] $net
    }
  }
}
set routed [dict create "read nets" [layer_lengths [dict values $read_nets]] "register nets" [layer_lengths [dict values $file_nets]]]
if {[llength [dict get $routed "read nets"]]} {
  set layers [lsort -dictionary [lsort -unique [concat [dict keys [dict get $routed "read nets"]] [dict keys [dict get $routed "register nets"]]]]]
  puts $report ""
  puts $report [format "%-20s %s" "routed um" [join [lmap layer $layers {format %8s $layer}] ""]]
  dict for {label lengths} $routed {
    puts $report [format "%-20s %s" $label [join [lmap layer $layers {format %8.1f [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]}] ""]]
  }
  puts $report "register nets: [dict size $file_nets]"
}
close $report

set channel [open $::env(OUT)]
puts [read $channel]
close $channel
puts "report_regfile: $failures failures"
if {$failures} {
  exit 1
}
