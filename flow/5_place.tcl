set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_db $results/5_spares.odb
read_sdc constraints/fde_engine.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# clock port behind a pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
          set next [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
          set next [$inst findITerm A]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# scan flops by clock domain
set domain {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set domain $inst [clock_port [$inst findITerm CLK]]
  }
}
set unclocked [dict keys [dict filter $domain value {}]]
if {[llength $unclocked]} {
  error "scan: [llength $unclocked] flops reach no clock port, such as [[lindex $unclocked 0] getName]"
}

# flops that a net reaches at D, past buffers and inverters
proc data_loads {net domain} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      if {[dict exists $domain $inst] && [[$load getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# a synchronizer's first stage is followed in its chain by the second stage, so that no chain ends on it
set second_of {}
dict for {inst clock} $domain {
  if {![string match $sync_first_stage [$inst getName]]} continue
  set stages [data_loads [[$inst findITerm QN] getNet] $domain]
  if {[llength $stages] != 1} {
    error "scan: synchronizer stage [$inst getName] feeds [llength $stages] flops"
  }
  dict set second_of $inst [lindex $stages 0]
}
set second_stages [dict values $second_of]
puts "scan: [dict size $second_of] synchronizer first stages kept ahead of their second stage"

# order by location: bands of 16 rows, walked in alternate directions
set band_height [expr {16 * 0.27}]
proc serpentine {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_height * [[ord::get_db_block] getDbUnitsPerMicron]))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $item 3}]
}

# units of one flop, or a synchronizer's two stages. Spare flops join the unit after them, or lead the last
# unit, so that no chain ends on a spare that a change may take as a synchronizer's first stage.
proc units_of {clock domain second_of second_stages band_height} {
  set heads {}
  dict for {inst flop_clock} $domain {
    if {$flop_clock eq $clock && $inst ni $second_stages} {
      lappend heads $inst
    }
  }
  set units {}
  set spares {}
  foreach inst [serpentine $heads $band_height] {
    if {[dict exists $second_of $inst]} {
      set unit [list $inst [dict get $second_of $inst]]
    } else {
      set unit [list $inst]
    }
    if {[string match spare_* [$inst getName]]} {
      lappend spares {*}$unit
    } else {
      lappend units [concat $spares $unit]
      set spares {}
    }
  }
  if {[llength $spares]} {
    lset units end [concat $spares [lindex $units end]]
  }
  return $units
}

# cut the units into chains of even length
proc split_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set filled 0
  set index 0
  foreach unit $units {
    lappend chain {*}$unit
    incr filled [llength $unit]
    if {$filled >= ($index + 1) * $total / double($count) && $index < $count - 1} {
      lappend chains $chain
      set chain {}
      incr index
    }
  }
  lappend chains $chain
  return $chains
}

set chains [split_chains [units_of clk $domain $second_of $second_stages $band_height] [expr {$scan_chains - 1}]]
lappend chains {*}[split_chains [units_of ring_clk $domain $second_of $second_stages $band_height] 1]
if {[llength $chains] != $scan_chains} {
  error "scan: [llength $chains] chains for $scan_chains scan ports"
}

# stitch: scan_in, each QN to the next SI, the last QN to scan_out; every hop inverts the data
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}
set dropped {}
set index 0
foreach chain $chains {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $net
  }
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {[$out_port getNet] ne "NULL"} {
    lappend dropped [[$out_port getNet] getName]
    $out_port disconnect
  }
  $out_port connect $net
  puts "scan: chain $index on [dict get $domain [lindex $chain 0]], [llength $chain] flops, ends at [[lindex $chain end] getName]"
  incr index
}

# the constants that stood on scan_out go with their ties and buffers
while {[llength $dropped]} {
  set net [$block findNet [lindex $dropped 0]]
  set dropped [lrange $dropped 1 end]
  if {$net eq "NULL"} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend dropped [[$input getNet] getName]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# scan_en tree: the enable pins are cut in halves by location, across the longer side, down to groups of at
# most scan_enable_fanout, and each group gets a buffer at its centre. The buffers are grouped the same way
# one level up, until one buffer is left to hang on the port. Left to repair, the net became a chain.
proc halves {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [halves [lrange $sorted 0 [expr {$half - 1}]] $limit] [halves [lrange $sorted $half end] $limit]]
}

set enable_port [$block findBTerm scan_en]
set items {}
set nets [list [$enable_port getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend items [list $x $y $iterm]
    }
  }
  if {$net ne [$enable_port getNet]} {
    odb::dbNet_destroy $net
  }
}

set level 0
set tree_buffers {}
while {[llength $items] > 1} {
  set master [$db findMaster [lindex $scan_enable_buffers [expr {min($level, [llength $scan_enable_buffers] - 1)}]]]
  set next {}
  set index 0
  foreach group [halves $items $scan_enable_fanout] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend tree_buffers $buffer
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  set items $next
  incr level
}
[lindex $items 0 2] connect [$enable_port getNet]
puts "scan_en: [llength $tree_buffers] buffers in $level levels"

# other limits, then legal places; later repairs keep the tree as built
repair_design -case_ports
set_dont_touch [lmap buffer $tree_buffers {$buffer getName}]
detailed_placement
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "power: $floating supply pins on no net"
}

# every endpoint constrained
with_output_to_variable setup_log { check_setup -verbose }
puts -nonewline $setup_log
if {[regexp -line {^Warning:.*$} $setup_log line]} {
  error "constraints: $line"
}

# placed timing at the slow corner, worst paths and slack by group
estimate_parasitics -placement
set summary [open $reports/5_place_timing.txt w]
puts $summary [format "%-12s %10s %12s %10s" group wns_ps tns_ps endpoints]
foreach group [lsort [sta::path_group_names]] {
  if {$group eq "unconstrained"} continue
  set label [string map {" " _} $group]
  with_output_to_variable ends { report_checks -path_group [list $group] -path_delay max -format end -group_path_count 1000000 -endpoint_path_count 1 }
  set wns ""
  set tns 0.0
  set count 0
  foreach {match slack} [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $ends] {
    if {$wns eq "" || $slack < $wns} {
      set wns $slack
    }
    if {$slack < 0} {
      set tns [expr {$tns + $slack}]
    }
    incr count
  }
  if {!$count} continue
  puts $summary [format "%-12s %10.1f %12.1f %10d" $label $wns $tns $count]
  report_checks -path_group [list $group] -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/5_place_$label.txt
}
close $summary

# placed cells: standard cells without taps or fill
set cells 0
set slvt 0
set flops 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[$master isSequential]} {
      incr flops
    }
  }
}
# scan_en buffer tree, with the most buffers between the port and a load
set tree_buffers 0
set tree_loads 0
set tree_depth 0
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $nets]} {
  lassign [lindex $nets 0] net depth
  set nets [lrange $nets 1 end]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr tree_buffers
      lappend nets [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    } else {
      incr tree_loads
      set tree_depth [expr {max($tree_depth, $depth)}]
    }
  }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set summary [open $reports/5_place_cells.txt w]
puts $summary "placed_cells $cells"
puts $summary "sequential_cells $flops"
puts $summary "scan_en_loads $tree_loads"
puts $summary "scan_en_buffers $tree_buffers"
puts $summary "scan_en_depth $tree_depth"
puts $summary "slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "tap_area_um2 [format %.1f $tap_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]"
close $summary

write_db $results/5_place.odb
write_def $results/5_place.def
write_verilog $results/5_place.v
