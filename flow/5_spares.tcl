set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_db $results/5_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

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

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# areas kept free of spares: the M7 spine bands by their x, the macros with their halos, the register file
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set halos {}
foreach blockage [$block getBlockages] {
  lappend halos [box_list [$blockage getBBox]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend halos [box_list [$inst getBBox]]
  }
}
set keepouts $halos
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [box_list $box]
  }
}
if {![llength $bands] || ![llength [$block getBlockages]] || ![llength [$block getRegions]]} {
  error "spares: [llength $bands] M7 spine bands, [llength [$block getBlockages]] halos and [llength [$block getRegions]] regions found"
}
puts "spares: [llength $bands] spine bands, [llength $keepouts] halos, macros and regions kept free"

# rows, each with the x intervals closed to spares and those taken by taps and other fixed cells
set rows {}
set rows_at {}
foreach row [$block getRows] {
  lassign [box_list [$row getBBox]] lx ly ux uy
  lappend rows [list $lx $ly $ux $uy [$row getOrient] [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
  set index [expr {[llength $rows] - 1}]
  dict lappend rows_at $ly $index
  set closed $bands
  foreach keepout $keepouts {
    lassign $keepout kx1 ky1 kx2 ky2
    if {$ky1 < $uy && $ky2 > $ly} {
      lappend closed [list $kx1 $kx2]
    }
  }
  set row_closed($index) $closed
  set row_used($index) {}
}

proc occupy {index x width} {
  lappend ::row_used($index) [list $x [expr {$x + $width}]]
  unset -nocomplain ::row_free($index)
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} continue
  lassign [box_list [$inst getBBox]] x1 y1 x2 y2
  if {![dict exists $rows_at $y1]} continue
  foreach index [dict get $rows_at $y1] {
    if {$x1 < [lindex $rows $index 2] && $x2 > [lindex $rows $index 0]} {
      occupy $index $x1 [expr {$x2 - $x1}]
    }
  }
}

proc free_intervals {index} {
  if {[info exists ::row_free($index)]} {
    return $::row_free($index)
  }
  lassign [lindex $::rows $index] lx ly ux
  set free {}
  set start $lx
  foreach interval [lsort -integer -index 0 [concat $::row_closed($index) $::row_used($index)]] {
    lassign $interval a b
    if {$a > $start} {
      lappend free [list $start [expr {min($a, $ux)}]]
    }
    set start [expr {max($start, $b)}]
  }
  if {$start < $ux} {
    lappend free [list $start $ux]
  }
  set ::row_free($index) $free
  return $free
}

# nearest free legal place for a cell of the given width, by its centre: {row x distance}
proc free_spot {cx cy width} {
  set order {}
  set index 0
  foreach row $::rows {
    lappend order [list [expr {abs(([lindex $row 1] + [lindex $row 3]) / 2.0 - $cy)}] $index]
    incr index
  }
  set best {}
  set best_distance Inf
  foreach entry [lsort -real -index 0 $order] {
    lassign $entry dy index
    if {$dy >= $best_distance} break
    lassign [lindex $::rows $index] lx ly ux uy orient site origin
    foreach interval [free_intervals $index] {
      lassign $interval a b
      set low [expr {$origin + ($a - $origin + $site - 1) / $site * $site}]
      set high [expr {$origin + ($b - $width - $origin) / $site * $site}]
      if {$low > $high} continue
      set x [expr {$origin + round(($cx - $width / 2.0 - $origin) / $site) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      set distance [expr {hypot($x + $width / 2.0 - $cx, $dy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $index $x $distance]
      }
    }
  }
  return $best
}

proc fix_at {inst index x} {
  lassign [lindex $::rows $index] lx ly ux uy orient
  $inst setOrient $orient
  $inst setLocation $x $ly
  $inst setPlacementStatus FIRM
  occupy $index $x [[$inst getMaster] getWidth]
}

proc centre {inst} {
  lassign [box_list [$inst getBBox]] x1 y1 x2 y2
  list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

# spare centres by kind, in buckets for the nearest search
set bucket [expr {round($spare_site_distance * $dbu)}]
proc record_spare {kind inst} {
  lassign [centre $inst] x y
  lappend ::spare_bucket($kind,[expr {$x / $::bucket}],[expr {$y / $::bucket}]) [list $x $y]
  dict lappend ::spares $kind $inst
}

proc nearest {kind x y} {
  set bx [expr {$x / $::bucket}]
  set by [expr {$y / $::bucket}]
  set best Inf
  for {set ring 0} {$ring < 40} {incr ring} {
    if {$best <= ($ring - 1) * $::bucket} break
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring || ![info exists ::spare_bucket($kind,[expr {$bx + $i}],[expr {$by + $j}])]} continue
        foreach point $::spare_bucket($kind,[expr {$bx + $i}],[expr {$by + $j}]) {
          set best [expr {min($best, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
        }
      }
    }
  }
  return $best
}

# revision field: each trio in one row, low tie, high tie and buffer abutted from west to east, beside the
# register that captures its bit
set trios {}
set captures {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string first $revision_cells. $name] == 0 && [regexp {\.g_bit\[([0-9]+)\]\.(u_tie_low|u_tie_high|u_buffer)$} $name -> bit role]} {
    dict set trios $bit $role $inst
  } elseif {[string first "$revision_capture\[" $name] == 0 && [[$inst getMaster] isSequential]} {
    regexp {^[^\[]*\[([0-9]+)\]} $name -> bit
    dict lappend captures $bit $inst
  }
}
set revision_rows {}
set revision_insts {}
foreach bit {0 1 2 3} {
  foreach role {u_tie_low u_tie_high u_buffer} {
    if {![dict exists $trios $bit $role]} {
      error "revision: no cell $revision_cells.g_bit\[$bit\].$role"
    }
  }
  set capture_bit [expr {$revision_capture_lsb + $bit}]
  if {![dict exists $captures $capture_bit] || [llength [dict get $captures $capture_bit]] != 1} {
    error "revision: no single register $revision_capture\[$capture_bit\]"
  }
  set capture [lindex [dict get $captures $capture_bit] 0]
  set low [dict get $trios $bit u_tie_low]
  set high [dict get $trios $bit u_tie_high]
  set buffer [dict get $trios $bit u_buffer]

  # the buffer takes one tie of its own trio, and the other tie's output drives nothing
  set input [[$buffer findITerm A] getNet]
  set driver ""
  if {$input ne "NULL"} {
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne $low && $driver ne $high} {
    error "revision: the input of [$buffer getName] is not on a tie of its bit"
  }
  set open [expr {$driver eq $low ? $high : $low}]
  foreach iterm [$open getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          error "revision: [$open getName] drives [[$load getInst] getName]"
        }
      }
    }
  }

  set width 0
  foreach inst [list $low $high $buffer] {
    incr width [[$inst getMaster] getWidth]
  }
  lassign [centre $capture] cx cy
  set spot [free_spot $cx $cy $width]
  if {$spot eq ""} {
    error "revision: no free place for bit $bit"
  }
  lassign $spot index x
  foreach inst [list $low $high $buffer] {
    lappend revision_insts $inst
    fix_at $inst $index $x
    incr x [[$inst getMaster] getWidth]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && $inst ne $buffer} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  lassign [centre $buffer] bx by
  dict set revision_rows $bit [list [$capture getName] [um [lindex [lindex $rows $index] 1]] \
    [um [expr {hypot($bx - $cx, $by - $cy)}]]]
}
puts "spares: [dict size $revision_rows] revision trios placed beside [join [lmap {bit entry} $revision_rows {lindex $entry 0}] {, }]"

# a group of spares round a centre, with its inputs on the group's own ties
set clock_nets [dict create flop [[$block findBTerm clk] getNet] ring_flop [[$block findBTerm ring_clk] getNet]]
set scan_enable [[$block findBTerm scan_en] getNet]
set spares {}
set groups {}

proc add_group {name cx cy counts} {
  set cells {}
  dict for {kind count} $counts {
    set master [$::db findMaster [dict get $::spare_masters $kind]]
    for {set n 0} {$n < $count} {incr n} {
      set spot [free_spot $cx $cy [$master getWidth]]
      if {$spot eq ""} {
        error "spares: no free place for group $name"
      }
      set inst [odb::dbInst_create $::block $master spare_${name}_${kind}_$n]
      fix_at $inst {*}[lrange $spot 0 1]
      dict lappend cells $kind $inst
      record_spare $kind $inst
    }
  }

  set loads {low {} high {}}
  dict for {kind insts} $cells {
    foreach inst $insts {
      if {$kind in {flop ring_flop}} {
        [$inst findITerm CLK] connect [dict get $::clock_nets $kind]
        [$inst findITerm SE] connect $::scan_enable
        dict lappend loads low [$inst findITerm D]
        continue
      }
      if {$kind in {tiehi tielo}} continue
      set value [expr {$kind in $::spare_tied_high ? "high" : "low"}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          dict lappend loads $value $iterm
        }
      }
    }
  }

  # loads dealt out in turn over the ties of their value
  foreach {value kind} {low tielo high tiehi} {
    set pins [dict get $loads $value]
    set ties [expr {[dict exists $cells $kind] ? [dict get $cells $kind] : {}}]
    if {[llength $pins] > $::spare_tie_fanout * [llength $ties]} {
      error "spares: group $name has [llength $pins] $value inputs for [llength $ties] ties"
    }
    set count 0
    set nets [lmap tie $ties {
      set net [odb::dbNet_create $::block spare_${name}_${value}_$count]
      incr count
      [$tie findITerm [expr {$kind eq "tiehi" ? "H" : "L"}]] connect $net
      set net
    }]
    set turn 0
    foreach iterm $pins {
      $iterm connect [lindex $nets [expr {$turn % [llength $nets]}]]
      incr turn
    }
    foreach net $nets {
      $net setDoNotTouch 1
    }
  }

  # repair leaves the gates and ties alone; the flops stay free, because the tree builder stops on a held flop
  dict for {kind insts} $cells {
    if {$kind ni {flop ring_flop}} {
      foreach inst $insts {
        $inst setDoNotTouch 1
      }
    }
  }
  lappend ::groups [list $name [um $cx] [um $cy] [llength [concat {*}[dict values $cells]]] \
    [expr {[dict exists $cells ring_flop] ? [llength [dict get $cells ring_flop]] : 0}]]
}

# lattice groups at the centres of equal cells of the core, each no larger than the pitch. A centre whose
# nearest free place is more than half a cell away lies deep in a macro, whose edges its neighbours cover.
lassign [box_list [$block getCoreArea]] core_lx core_ly core_ux core_uy
set pitch [expr {$spare_lattice_pitch * $dbu}]
set columns [expr {int(ceil(double($core_ux - $core_lx) / $pitch))}]
set lines [expr {int(ceil(double($core_uy - $core_ly) / $pitch))}]
set step_x [expr {double($core_ux - $core_lx) / $columns}]
set step_y [expr {double($core_uy - $core_ly) / $lines}]
set flop_width [[$db findMaster [dict get $spare_masters flop]] getWidth]
set dropped 0
set index 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set cx [expr {round($core_lx + ($column + 0.5) * $step_x)}]
    set cy [expr {round($core_ly + ($line + 0.5) * $step_y)}]
    set spot [free_spot $cx $cy $flop_width]
    if {$spot eq "" || [lindex $spot 2] > min($step_x, $step_y) / 2.0} {
      puts "spares: lattice point ([um $cx], [um $cy]) left out, [um [lindex $spot 2]] um from a free place"
      incr dropped
      continue
    }
    add_group g[format %02d $index] $cx $cy $spare_lattice_group
    incr index
  }
}
set lattice_groups $index
puts [format "spares: %d lattice groups at %.2f x %.2f um, %d points over macros left out" $lattice_groups \
  [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] $dropped]

# registers that the plan holds near spares: those of the control units, and every ring_clk register.
# The read address registers of the register file stand in its region, where global placement can put
# them deeper than the control distance from any place open to spares, so they are only reported.
set flop_of {clk flop ring_clk ring_flop}
set registers {}
set file_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match spare_* [$inst getName]]} continue
  set unit ""
  foreach {label pattern} $spare_control_units {
    if {[string match $pattern [$inst getName]]} {
      set unit $label
      break
    }
  }
  set clock_pin [$inst findITerm CLK]
  set domain [expr {$clock_pin eq "NULL" ? "" : [clock_port $clock_pin]}]
  if {$unit eq "" && $domain ne "ring_clk"} continue
  if {![dict exists $flop_of $domain]} {
    error "spares: register [$inst getName] reaches no clock port"
  }
  set needs [list [dict get $flop_of $domain]]
  if {$unit ne ""} {
    lappend needs {*}$spare_gate_kinds
  }
  lassign [centre $inst] x y
  if {[$inst getGroup] ne "NULL"} {
    lappend file_registers [list [$inst getName] $x $y $unit $domain $needs]
  } else {
    lappend registers [list [$inst getName] $x $y $unit $domain $needs]
  }
}

set limit [expr {($spare_control_distance - $spare_register_margin) * $dbu}]
proc uncovered {registers limit} {
  set open {}
  foreach register $registers {
    lassign $register name x y unit domain needs
    foreach kind $needs {
      if {[nearest $kind $x $y] > $limit} {
        lappend open $register
        break
      }
    }
  }
  return $open
}

# control groups: each at the register that has the most uncovered registers within reach, until every
# register is covered; a group that serves a ring_clk register holds ring_clk flops as well
set reach [expr {round($spare_control_reach * $dbu)}]
set open [uncovered $registers $limit]
puts "spares: [llength $registers] registers of the control units and ring_clk, [llength $open] not covered by the lattice, [llength $file_registers] in the register file's region"
set index 0
while {[llength $open]} {
  array unset near
  foreach register $open {
    lassign $register name x y
    lappend near([expr {$x / $reach}],[expr {$y / $reach}]) $register
  }
  set best_count 0
  foreach register $open {
    lassign $register name x y
    set count 0
    set ring 0
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set key [expr {$x / $reach + $i}],[expr {$y / $reach + $j}]
        if {![info exists near($key)]} continue
        foreach other $near($key) {
          if {hypot([lindex $other 1] - $x, [lindex $other 2] - $y) <= $reach} {
            incr count
            if {[lindex $other 4] eq "ring_clk"} {
              set ring 1
            }
          }
        }
      }
    }
    if {$count > $best_count} {
      set best_count $count
      set best [list $x $y $ring]
    }
  }
  lassign $best cx cy ring
  set counts $spare_control_group
  if {$ring} {
    dict set counts ring_flop $spare_ring_flops
  }
  add_group c[format %02d $index] $cx $cy $counts
  incr index
  set still [uncovered $open $limit]
  if {[llength $still] >= [llength $open]} {
    error "spares: control group c[format %02d [expr {$index - 1}]] at ([um $cx], [um $cy]) covered no register"
  }
  set open $still
}
set control_groups $index
puts "spares: $control_groups control groups"

# result by query: counts, places, ties, clocks, distances
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

set expected {}
foreach group $groups {
  set counts [expr {[string index [lindex $group 0] 0] eq "g" ? $spare_lattice_group : $spare_control_group}]
  dict set counts ring_flop [lindex $group 4]
  dict for {kind count} $counts {
    dict incr expected $kind $count
  }
}
set found {}
set cells 0
set fixed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
  }
  if {[regexp {^spare_([gc][0-9]+)_([a-z_0-9]+)_([0-9]+)$} [$inst getName] -> group kind n]} {
    dict incr found $kind
    if {[dict get $spare_masters $kind] ne [$master getName]} {
      fail "[$inst getName] is a [$master getName]"
    }
    lappend fixed $inst
  } elseif {$inst in $revision_insts} {
    lappend fixed $inst
  } elseif {[$inst getPlacementStatus] in {LOCKED FIRM COVER}} {
    lappend fixed $inst
  }
}
dict for {kind count} $expected {
  if {![dict exists $found $kind] || [dict get $found $kind] != $count} {
    fail "spare $kind: [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}] placed, $count planned"
  }
}

# on a row, on its sites and orientation, clear of the kept areas and of each other
set placed {}
foreach inst $fixed {
  lassign [box_list [$inst getBBox]] x1 y1 x2 y2
  set spare [expr {[string match spare_* [$inst getName]] || $inst in $revision_insts}]
  if {$spare} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      fail "[$inst getName] is [$inst getPlacementStatus]"
    }
    set legal 0
    if {[dict exists $rows_at $y1]} {
      foreach index [dict get $rows_at $y1] {
        lassign [lindex $rows $index] lx ly ux uy orient site origin
        if {$x1 >= $lx && $x2 <= $ux && ($x1 - $origin) % $site == 0 && [$inst getOrient] eq $orient} {
          set legal 1
        }
      }
    }
    if {!$legal} {
      fail "[$inst getName] at ([um $x1], [um $y1]) is off the rows' sites"
    }
    foreach band $bands {
      if {$x1 < [lindex $band 1] && $x2 > [lindex $band 0]} {
        fail "[$inst getName] at ([um $x1], [um $y1]) lies in a spine band"
      }
    }
    foreach keepout $keepouts {
      lassign $keepout kx1 ky1 kx2 ky2
      if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
        fail "[$inst getName] at ([um $x1], [um $y1]) lies in a halo, macro or region"
      }
    }
  }
  dict lappend placed $y1 [list $x1 $x2 [$inst getName]]
}
dict for {y cells_in_row} $placed {
  set last_end -1
  set last_name ""
  foreach cell [lsort -integer -index 0 $cells_in_row] {
    lassign $cell x1 x2 name
    if {$x1 < $last_end} {
      fail "$name overlaps $last_name at y [um $y]"
    }
    if {$x2 > $last_end} {
      set last_end $x2
      set last_name $name
    }
  }
}

# each trio abutted in one row, low tie, high tie, buffer
foreach {low high buffer} $revision_insts {
  lassign [box_list [$low getBBox]] x1 y1 x2
  lassign [box_list [$high getBBox]] x3 y3 x4
  lassign [box_list [$buffer getBBox]] x5 y5
  if {$y1 != $y3 || $y1 != $y5 || $x2 != $x3 || $x4 != $x5} {
    fail "revision trio of [$buffer getName] is not abutted in one row"
  }
}

# every gate input and flop data input on a tie of its group, gate outputs open, flops on their clock and scan_en
dict for {kind insts} $spares {
  foreach inst $insts {
    regexp {^spare_([gc][0-9]+)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {$kind in {flop ring_flop} && $pin eq "CLK"} {
        if {$net ne [dict get $clock_nets $kind]} {
          fail "[$inst getName]/CLK is not on the root net of its clock"
        }
      } elseif {$kind in {flop ring_flop} && $pin eq "SE"} {
        if {$net ne $scan_enable} {
          fail "[$inst getName]/SE is not on scan_en"
        }
      } elseif {$kind in {flop ring_flop} && $pin in {SI QN}} {
        continue
      } elseif {[$iterm isInputSignal]} {
        set tie ""
        if {$net ne "NULL"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
              set tie [[$other getInst] getName]
            }
          }
        }
        if {![regexp "^spare_${group}_tie(hi|lo)_\[0-9\]+\$" $tie]} {
          fail "[$inst getName]/$pin is not on a tie of its group"
        }
      } elseif {$kind in {tiehi tielo}} {
        if {$net ne "NULL" && [llength [$net getITerms]] - 1 > $spare_tie_fanout} {
          fail "[$inst getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
        }
      } elseif {$net ne "NULL"} {
        fail "[$inst getName]/$pin is on net [$net getName]"
      }
    }
  }
}

# largest distance from a standard-cell site to each kind, on every row at every 20th site and each row's
# last, and from every register that the plan names
set site_kinds [concat $spare_gate_kinds flop]
set samples 0
foreach row $rows {
  lassign $row lx ly ux uy orient site
  set y [expr {($ly + $uy) / 2}]
  set xs {}
  for {set x [expr {$lx + $site / 2}]} {$x < $ux} {incr x [expr {20 * $site}]} {
    lappend xs $x
  }
  lappend xs [expr {$ux - $site / 2}]
  foreach x $xs {
    set inside 0
    foreach halo $halos {
      lassign $halo kx1 ky1 kx2 ky2
      if {$x > $kx1 && $x < $kx2 && $y > $ky1 && $y < $ky2} {
        set inside 1
      }
    }
    if {$inside} continue
    incr samples
    foreach kind $site_kinds {
      set distance [nearest $kind $x $y]
      if {![info exists site_worst($kind)] || $distance > [lindex $site_worst($kind) 0]} {
        set site_worst($kind) [list $distance $x $y]
      }
    }
  }
}
foreach kind $site_kinds {
  lassign $site_worst($kind) distance x y
  if {$distance > $spare_site_distance * $dbu} {
    fail "site ([um $x], [um $y]) is [um $distance] um from the nearest spare $kind"
  }
}

set register_kinds [concat $spare_gate_kinds flop ring_flop]
foreach register $registers {
  lassign $register name x y unit domain needs
  foreach kind $needs {
    set distance [nearest $kind $x $y]
    if {![info exists register_worst($kind)] || $distance > [lindex $register_worst($kind) 0]} {
      set register_worst($kind) [list $distance $name]
    }
    if {$distance > $limit} {
      fail "register $name is [um $distance] um from the nearest spare $kind"
    }
  }
}
foreach register $file_registers {
  lassign $register name x y unit domain needs
  foreach kind $needs {
    set distance [nearest $kind $x $y]
    if {![info exists file_worst($kind)] || $distance > [lindex $file_worst($kind) 0]} {
      set file_worst($kind) [list $distance $name]
    }
  }
}

# report
set total [tcl::mathop::+ {*}[dict values $found]]
set summary [open $reports/5_spares.txt w]
puts $summary "spare_groups lattice $lattice_groups control $control_groups"
puts $summary "spare_cells $total"
puts $summary "standard_cells $cells"
puts $summary "spare_share_pct [format %.2f [expr {100.0 * $total / $cells}]]"
dict for {kind count} $found {
  puts $summary "spare_kind $kind [dict get $spare_masters $kind] $count"
}
puts $summary "site_samples $samples"
foreach kind $site_kinds {
  lassign $site_worst($kind) distance x y
  puts $summary [format "site_distance_um %-9s %6s at (%s, %s)" $kind [um $distance] [um $x] [um $y]]
}
foreach kind $register_kinds {
  if {![info exists register_worst($kind)]} continue
  lassign $register_worst($kind) distance name
  puts $summary [format "register_distance_um %-9s %6s at %s" $kind [um $distance] $name]
}
puts $summary "file_registers [llength $file_registers]"
foreach kind $register_kinds {
  if {![info exists file_worst($kind)]} continue
  lassign $file_worst($kind) distance name
  puts $summary [format "file_register_distance_um %-9s %6s at %s" $kind [um $distance] $name]
}
dict for {bit entry} $revision_rows {
  lassign $entry capture y distance
  puts $summary "revision_bit $bit row_y_um $y capture $capture distance_um $distance"
}
puts $summary [format "%-6s %9s %9s %6s %10s" group x_um y_um cells ring_flops]
foreach group $groups {
  puts $summary [format "%-6s %9s %9s %6d %10d" {*}$group]
}
close $summary

if {$failures} {
  error "spares: $failures failures"
}
puts "spares: $total cells in [llength $groups] groups, [format %.2f [expr {100.0 * $total / $cells}]] % of $cells standard cells"

write_db $results/5_spares.odb
