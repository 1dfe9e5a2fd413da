set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
source [file join [file dirname [info script]] eco_restart_timing.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_db $results/1_patch.odb
source [file join [file dirname [info script]] clocked_timing.tcl]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill and decap go, so that the new cells and the buffers of repair find room; the final stage fills again
set fill_count 0
foreach inst [$block getInsts] {
  if {[regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} {
    incr fill_count
  }
}
remove_fillers

set new_insts {}
set start_insts {}
set start_status {}
set start_location {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    lappend start_insts $inst
    dict set start_status $inst [$inst getPlacementStatus]
    dict set start_location $inst [$inst getLocation]
  } else {
    lappend new_insts $inst
  }
}
puts "eco place: [llength $new_insts] new cells, $fill_count fill and decap cells removed"

# target of a new cell: the mean of the placed cells on its nets, leaving out the clock, the scan pins and
# nets of more than 16 pins. New cells that see only new cells wait for those to get a target.
set targets [dict create]
proc neighbour_target {inst targets} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set pins [$net getITerms]
    if {[llength $pins] > 16} continue
    foreach other $pins {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [[$other getMTerm] getName] in {SE SI}} continue
      if {[$neighbour isPlaced]} {
        set box [$neighbour getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      } elseif {[dict exists $targets [$neighbour getName]]} {
        lassign [dict get $targets [$neighbour getName]] x y
      } else {
        continue
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 20 && [dict size $targets] < [llength $new_insts]} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $targets [$inst getName]]} continue
    set target [neighbour_target $inst $targets]
    if {[llength $target]} {
      dict set targets [$inst getName] $target
    }
  }
}
if {[dict size $targets] < [llength $new_insts]} {
  error "eco place: [expr {[llength $new_insts] - [dict size $targets]}] new cells reach no placed cell"
}

# free room in each row between the start cells. Rows are cut at the macros, so a row here is every row
# segment at one height.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set first_row Inf
foreach row [$block getRows] {
  set first_row [expr {min($first_row, [[$row getBBox] yMin])}]
}
set first_row [expr {int($first_row)}]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set key [expr {([$box yMin] - $first_row) / $row_height}]
  dict set rows $key orient [$row getOrient]
  dict set rows $key y [$box yMin]
  dict lappend spans $key [list [$box xMin] [$box xMax]]
}
set row_count [expr {[tcl::mathfunc::max {*}[dict keys $rows]] + 1}]

set blocked [dict create]
proc rows_under {box} {
  set low [expr {max(0, ([$box yMin] - $::first_row) / $::row_height)}]
  set high [expr {min($::row_count, ([$box yMax] - $::first_row + $::row_height - 1) / $::row_height)}]
  set keys {}
  for {set key $low} {$key < $high} {incr key} {
    lappend keys $key
  }
  return $keys
}
foreach inst $start_insts {
  set box [$inst getBBox]
  foreach key [rows_under $box] {
    dict lappend blocked $key [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach key [rows_under $box] {
    dict lappend blocked $key [list [$box xMin] [$box xMax]]
  }
}
set free [dict create]
dict for {key row} $rows {
  set runs {}
  set cells [expr {[dict exists $blocked $key] ? [lsort -integer -index 0 [dict get $blocked $key]] : {}}]
  foreach span [lsort -integer -index 0 [dict get $spans $key]] {
    lassign $span edge row_high
    foreach cell $cells {
      lassign $cell low high
      if {$high <= $edge || $low >= $row_high} continue
      if {$low > $edge} {
        lappend runs [list $edge $low]
      }
      set edge [expr {max($edge, $high)}]
    }
    if {$row_high > $edge} {
      lappend runs [list $edge $row_high]
    }
  }
  dict set free $key $runs
}

# each new cell takes the nearest free sites, widest cells first
set placed_order [lsort -decreasing -command {apply {{a b} {
  expr {[[$a getMaster] getWidth] - [[$b getMaster] getWidth]}
}}} $new_insts]
set distances {}
foreach inst $placed_order {
  set width [[$inst getMaster] getWidth]
  lassign [dict get $targets [$inst getName]] target_x target_y
  set best {}
  set best_cost Inf
  set target_row [expr {int(($target_y - $first_row) / $row_height)}]
  for {set reach 0} {$reach < 40 && $best_cost > $reach * $row_height} {incr reach} {
    foreach key [list [expr {$target_row - $reach}] [expr {$target_row + $reach}]] {
      if {![dict exists $free $key] || ($reach == 0 && [llength $best])} continue
      set row_y [dict get $rows $key y]
      set index 0
      foreach run [dict get $free $key] {
        lassign $run low high
        if {$high - $low >= $width} {
          set x [expr {min(max($target_x - $width / 2.0, $low), $high - $width)}]
          set x [expr {$low + int(round(($x - $low) / double($site_width))) * $site_width}]
          if {$x + $width > $high} {
            set x [expr {$x - $site_width}]
          }
          set cost [expr {abs($x + $width / 2.0 - $target_x) + abs($row_y + $row_height / 2.0 - $target_y)}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best [list $key $index $x]
          }
        }
        incr index
      }
    }
  }
  if {![llength $best]} {
    error "eco place: no free sites near [$inst getName]"
  }
  lassign $best key index x
  set row_y [dict get $rows $key y]
  $inst setOrient [dict get $rows $key orient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus PLACED
  lappend distances [expr {$best_cost / double($dbu)}]
  puts [format "eco place: %s at %.3f %.3f, %.2f um from its target" [$inst getName] [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}] [lindex $distances end]]

  lassign [lindex [dict get $free $key] $index] low high
  set runs [lreplace [dict get $free $key] $index $index]
  if {$x + $width < $high} {
    set runs [linsert $runs $index [list [expr {$x + $width}] $high]]
  }
  if {$x > $low} {
    set runs [linsert $runs $index [list $low $x]]
  }
  dict set free $key $runs
}

# legalization moves only new cells: the start cells are locked around it and get their status back after
proc lock_start_cells {start_status} {
  dict for {inst placement} $start_status {
    $inst setPlacementStatus LOCKED
  }
}
proc unlock_start_cells {start_status} {
  dict for {inst placement} $start_status {
    $inst setPlacementStatus $placement
  }
  check_placement -verbose
}
lock_start_cells $start_status
detailed_placement
unlock_start_cells $start_status
set displacement 0.0
foreach distance $distances {
  set displacement [expr {max($displacement, $distance)}]
}

# clock leaf of each new register. The leaves that carry the same clock and gating are those below the same
# clock gate, or below the clock port where no gate stands between, through buffers only. Of the eight
# nearest to the register's place, it takes the one whose worst pin slew at the typical corner, where
# sign-off judges clock slew, stays lowest with the register added. That slew is the start's extracted
# one plus the rise that the placement estimate gives for the new load, because the estimate alone read
# 20 to 40 ps above the extraction on a routed clock leaf.
set leaf_reach 8

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_source {net} {
  while 1 {
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc clock_leaves {source} {
  set leaves {}
  set nets [list $source]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} continue
      if {[regexp {^BUF} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![regexp {^ICG} [$master getName]]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc leaf_distance {inst net} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest Inf
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set pin_box [[$iterm getInst] getBBox]
    set distance [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2.0 - $x) + abs(([$pin_box yMin] + [$pin_box yMax]) / 2.0 - $y)}]
    set nearest [expr {min($nearest, $distance)}]
  }
  return [expr {$nearest / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# the new registers leave their stand-in clock nets, so that the leaves are timed as the start has them
set new_registers [patch_registers]
set candidates [dict create]
foreach inst $new_registers {
  set clock_pin [$inst findITerm CLK]
  set source [clock_source [$clock_pin getNet]]
  $clock_pin disconnect
  set nearest [lsort -real -index 1 [lmap net [clock_leaves $source] {list $net [leaf_distance $inst $net]}]]
  dict set candidates $inst [list $source [lrange $nearest 0 [expr {$leaf_reach - 1}]]]
}

read_spef $::env(START_SPEF)
set extracted [dict create]
dict for {inst choice} $candidates {
  foreach pair [lindex $choice 1] {
    set net [lindex $pair 0]
    dict set extracted $net [worst_slew $net typical]
  }
}

set leaf_trials {}
set clock_leaves_taken {}
foreach inst $new_registers {
  lassign [dict get $candidates $inst] source nearest
  set clock_pin [$inst findITerm CLK]
  set best {}
  foreach pair $nearest {
    lassign $pair net distance
    estimate_parasitics -placement
    set without [worst_slew $net typical]
    $clock_pin connect $net
    estimate_parasitics -placement
    set rise [expr {[worst_slew $net typical] - $without}]
    $clock_pin disconnect
    set predicted [expr {[dict get $extracted $net] + $rise}]
    lappend leaf_trials [format "%-48s %-24s %7.2f %8.1f %6.1f %8.1f" [$inst getName] [$net getName] $distance [dict get $extracted $net] $rise $predicted]
    if {![llength $best] || $predicted < [lindex $best 1]} {
      set best [list $net $predicted]
    }
  }
  lassign $best net predicted
  if {$predicted > $clock_slew_limit} {
    error "eco place: no clock leaf below [$source getName] near [$inst getName] stays within $clock_slew_limit ps at the typical corner, the best being [$net getName] at $predicted ps"
  }
  $clock_pin connect $net
  lappend clock_leaves_taken [$net getName]
  dict set extracted $net $predicted
  puts [format "eco place: %s on %s below %s, %.1f ps at the typical corner" [$inst getName] [$net getName] [$source getName] $predicted]
}

# nets whose pins changed lose their wires, and a pin of each is connected again so that the incremental
# global route, which needs every cell placed before it starts, takes the net up
global_route -start_incremental
set channel [open $results/1_patch_nets.txt]
set touched [split [string trim [read $channel]] "\n"]
close $channel
foreach name $clock_leaves_taken {
  if {$name ni $touched} {
    lappend touched $name
  }
}
set rewired 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
  set iterms [lsort -command {apply {{a b} {
    expr {[[$a getInst] isDoNotTouch] - [[$b getInst] isDoNotTouch]}
  }}} [$net getITerms]]
  set iterm [lindex $iterms 0]
  if {$iterm eq "" || [[$iterm getInst] isDoNotTouch]} {
    error "eco place: net $name has no pin that may be connected again"
  }
  $iterm disconnect
  $iterm connect $net
}
global_connect
with_output_to_variable route_log { global_route -end_incremental -congestion_report_file $reports/2_place_congestion.rpt -verbose }
puts $route_log
set overflow [regexp -all -inline -line {^.*GRT-9038.*$} $route_log]

# limits on the new nets: the start's nets meet them on these estimates, so repair_design buffers and sizes
# only what the patch added. The start cells stay locked through it, since it moves a driver that it makes
# larger into room nearby, and it moved two start cells by up to five sites on a trial patch.
estimate_parasitics -global_routing
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limit_pins [regexp -all {\(VIOLATED\)} $limits]
global_route -start_incremental
set before [llength [$block getInsts]]
lock_start_cells $start_status
repair_design
set design_cells [expr {[llength [$block getInsts]] - $before}]
detailed_placement
unlock_start_cells $start_status
global_route -end_incremental
estimate_parasitics -global_routing
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limit_pins_after [regexp -all {\(VIOLATED\)} $limits]

set moved 0
dict for {inst place} $start_location {
  if {[$inst getLocation] ne $place} {
    incr moved
    puts "eco place: start cell [$inst getName] moved from $place to [$inst getLocation]"
  }
}
set channel [open $results/2_place_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_status $inst]} {
    puts $channel [$inst getName]
  }
}
close $channel

timing_summary $reports/2_place_timing.txt
# the new cells drive the nets of the ECO's own names
set new_nets [get_nets -quiet eco_restart_net_*]
set worst {max "no path" min "no path"}
if {[llength $new_nets]} {
  foreach {scene check} {slow max fast min} {
    set paths [find_timing_paths -path_delay $check -through $new_nets -scenes $scene]
    if {[llength $paths]} {
      dict set worst $check [format "%.1f ps" [get_property [lindex $paths 0] slack]]
    }
  }
  report_checks -path_delay max -scenes slow -through $new_nets -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/2_place_setup_new.txt
  report_checks -path_delay min -scenes fast -through $new_nets -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/2_place_hold_new.txt
}

set channel [open $reports/2_place.txt w]
puts $channel "new cells placed: [llength $new_insts]"
puts $channel [format "largest distance from a target: %.2f um" $displacement]
puts $channel "fill and decap cells removed: $fill_count"
puts $channel "start cells moved by legalization: $moved"
puts $channel "nets whose wires were removed: $rewired"
puts $channel "global route overflow: [expr {[llength $overflow] ? [join $overflow "\n"] : "none reported"}]"
puts $channel "pins over slew, capacitance or fanout limits: $limit_pins, then $limit_pins_after after repair_design added $design_cells cells"
puts $channel "worst setup slack through the new cells, slow corner, global routes: [dict get $worst max]"
puts $channel "worst hold slack through the new cells, fast corner, global routes: [dict get $worst min]"
puts $channel "\nclock leaves tried for the new registers, nearest first (um, ps at the typical corner):"
puts $channel [format "%-48s %-24s %7s %8s %6s %8s" register leaf distance start rise with]
puts $channel [join $leaf_trials "\n"]
foreach {title file} [list "start, global routes" $reports/1_patch_start_timing.txt "patched and placed, global routes" $reports/2_place_timing.txt] {
  set summary [open $file]
  puts $channel "\n$title:\n[string trim [read $summary]]"
  close $summary
}
close $channel

write_db $results/2_place.odb
write_def $results/2_place.def
