set platform $::env(FLOW_HOME)/platforms/asap7
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# stage: placed (the first placement, held to the starting utilization) or final (the routed and filled block)
set stage placed
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
if {$stage ni {placed final}} {
  error "STAGE is placed or final, not $stage"
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}
proc um {value} {
  return [expr {$value / $::dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# outline
set aspect [expr {$die_w / $die_h}]
verdict [expr {abs($aspect - 1.3) <= 0.002 * 1.3}] "outline [format %.3f $die_w] x [format %.3f $die_h] um, width over height [format %.4f $aspect] (1.3)"
verdict [expr {$die_aspect == 1.3 && $core_utilization == 0.46}] "flow settings: aspect $die_aspect (1.3), utilization $core_utilization (0.46)"

# utilization: standard cells, taps and macros over the core
set placed 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set placed [expr {$placed + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    verdict 0 "instance [$inst getName] is placed"
  }
}
set utilization [expr {100.0 * $placed / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]
if {[info exists frozen_die]} {
  # The outline was derived at 46% when the RTL was frozen and is locked since, so a later RTL
  # change moves the utilization and the figure is reported; the die must be the frozen one.
  lassign $frozen_die frozen_w frozen_h
  verdict [expr {abs($die_w - $frozen_w) < 0.001 && abs($die_h - $frozen_h) < 0.001}] \
    "outline [format %.3f $die_w] x [format %.3f $die_h] um, the frozen $frozen_w x $frozen_h um"
  puts "FIGURE utilization_${stage}_pct [format %.2f $utilization]"
} elseif {$stage eq "placed"} {
  verdict [expr {abs($utilization - 46.0) <= 1.0}] "utilization [format %.2f $utilization] % (46 +- 1 after placement repair)"
} else {
  puts "FIGURE utilization_final_pct [format %.2f $utilization]"
}

# threshold voltage: SLVT cells among all placed cells, taps and fill left out
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set slvt_share [expr {100.0 * $slvt / max(1, [llength $cells])}]
verdict [expr {[llength $cells] && $slvt_share <= 32.0}] "SLVT share [format %.2f $slvt_share] % of [llength $cells] cells (at most 32)"

# dont-use cells: only the scan twins and clock gates of the list may stand in the netlist
set banned {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  set listed 0
  foreach pattern $dont_use_cells {
    if {[string match $pattern $master]} {
      set listed 1
    }
  }
  foreach pattern $dont_use_placed {
    if {[string match $pattern $master]} {
      set listed 0
    }
  }
  if {$listed} {
    dict lappend banned $master [$inst getName]
  }
}
set banned_count [llength [concat {*}[dict values $banned]]]
verdict [expr {$banned_count == 0}] "dont-use cells in the netlist: $banned_count"
dict for {master names} $banned {
  puts "  [llength $names] $master, such as [lindex $names 0]"
}

# macros: roles by master, edges, orientation
proc macros_of {macros master} {
  return [lsort [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}}]]
}
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set flush 0.048
set input [macros_of $macros fakeregfile_64x64]
set coef [macros_of $macros fakeram7_64x256]
set spectrum [macros_of $macros fakeram7_128x64]
verdict [expr {[llength $macros] == 4 && [llength $input] == 1 && [llength $coef] == 1 && [llength $spectrum] == 2}] \
  "macros: [llength $macros], one input buffer, one coefficient and two spectrum SRAMs"
foreach inst $macros {
  set orient [$inst getOrient]
  verdict [expr {$orient in {R0 MY MX R180}}] "macro [$inst getName] orientation $orient, none turned by 90 degrees"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro [$inst getName] is fixed"
}
if {[llength $input] == 1} {
  lassign [box_of $input] lx ly ux uy
  set mid [expr {($ly + $uy) / 2.0 - ($core_ly + $core_uy) / 2.0}]
  verdict [expr {[$input getOrient] eq "MY"}] "macro [$input getName] orientation [$input getOrient] (MY, pins east)"
  verdict [expr {abs($lx - $core_lx) <= $flush && abs($mid) <= 1.0}] "macro [$input getName] on the west edge at mid-height (offset [format %.3f $mid] um)"
}
if {[llength $coef] == 1} {
  lassign [box_of $coef] lx ly ux uy
  verdict [expr {[$coef getOrient] eq "R0"}] "macro [$coef getName] orientation [$coef getOrient] (R0, pins west)"
  verdict [expr {abs($ux - $core_ux) <= $flush && abs($uy - $core_uy) <= $flush}] "macro [$coef getName] in the north-east corner"
}
if {[llength $spectrum] == 2} {
  lassign [lmap inst $spectrum {box_of $inst}] west east
  if {[lindex $west 0] > [lindex $east 0]} {
    set spectrum [lreverse $spectrum]
    lassign [list $east $west] west east
  }
  lassign $spectrum west_inst east_inst
  verdict [expr {[$west_inst getOrient] eq "MY" && [$east_inst getOrient] eq "R0"}] \
    "spectrum SRAMs [$west_inst getOrient] and [$east_inst getOrient] (MY west, R0 east, pins facing)"
  verdict [expr {abs([lindex $west 1] - $core_ly) <= $flush && abs([lindex $east 1] - $core_ly) <= $flush}] "spectrum SRAMs on the south edge"
  set channel [expr {[lindex $east 0] - [lindex $west 2]}]
  set centre [expr {([lindex $west 2] + [lindex $east 0]) / 2.0 - ($core_lx + $core_ux) / 2.0}]
  verdict [expr {abs($channel - $spectrum_channel) <= 0.1 && abs($centre) <= 1.0}] \
    "spectrum channel [format %.2f $channel] um ($spectrum_channel), off centre by [format %.2f $centre] um"
}

# keep-outs: a placement blockage round each macro, and no cell inside it
set halos {}
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] ne "NULL"} {
    dict set halos [[$blockage getInstance] getName] [$blockage getBBox]
  }
}
foreach inst $macros {
  set name [$inst getName]
  if {![dict exists $halos $name]} {
    verdict 0 "macro $name has a keep-out"
    continue
  }
  set halo [dict get $halos $name]
  lassign [box_of $inst] lx ly ux uy
  set wide 1
  foreach {edge inner reach} [list left [expr {$lx > $core_lx + $flush}] [expr {$lx - [um [$halo xMin]]}] \
                                   right [expr {$ux < $core_ux - $flush}] [expr {[um [$halo xMax]] - $ux}] \
                                   bottom [expr {$ly > $core_ly + $flush}] [expr {$ly - [um [$halo yMin]]}] \
                                   top [expr {$uy < $core_uy - $flush}] [expr {[um [$halo yMax]] - $uy}]] {
    if {$inner && $reach < $macro_halo - 0.001} {
      set wide 0
    }
  }
  set inside 0
  foreach cell $cells {
    set box [$cell getBBox]
    if {[$box xMax] > [$halo xMin] && [$box xMin] < [$halo xMax] && [$box yMax] > [$halo yMin] && [$box yMin] < [$halo yMax]} {
      incr inside
    }
  }
  verdict [expr {$wide && $inside == 0}] "macro $name keep-out of $macro_halo um holds $inside cells"
}

# pins by edge
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    verdict [expr {[llength $layers] && [lsort -unique $layers] eq "M7"}] "supply pin $name on M7 ([llength $layers] shapes)"
    continue
  }
  switch -glob -- $name {
    win_* { set want left }
    sym_* { set want right }
    default { set want top }
  }
  set boxes [lmap bpin [$bterm getBPins] {lindex [$bpin getBoxes] 0}]
  if {[llength $boxes] != 1} {
    verdict 0 "pin $name has one placed shape"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set edge ""
  if {[$box xMin] <= [$die xMin]} { set edge left }
  if {[$box xMax] >= [$die xMax]} { set edge right }
  if {[$box yMax] >= [$die yMax]} { set edge top }
  if {[$box yMin] <= [$die yMin]} { set edge bottom }
  verdict [expr {$edge eq $want && [[$box getTechLayer] getRoutingLevel] <= 7}] "pin $name on the $edge edge ($want), layer $layer"
}

# pin order: each bus of the west and east edges in index order along its edge, south to north or north to south
foreach {edge pattern} {west win_* east sym_*} {
  set along {}
  foreach bterm [$block getBTerms] {
    set boxes [lmap bpin [$bterm getBPins] {lindex [$bpin getBoxes] 0}]
    if {[string match $pattern [$bterm getName]] && [llength $boxes] == 1} {
      lappend along [list [[lindex $boxes 0] yMin] [$bterm getName]]
    }
  }
  set along [lmap item [lsort -integer -index 0 $along] {lindex $item 1}]
  set wanted [lsort -dictionary $along]
  set direction [expr {$along eq $wanted ? "south to north" : ($along eq [lreverse $wanted] ? "north to south" : "out of order")}]
  verdict [expr {[llength $along] && $direction ne "out of order"}] "pin order on the $edge edge: [llength $along] pins from [lindex $wanted 0] to [lindex $wanted end], $direction"
  if {$direction eq "out of order"} {
    puts "  placed from south to north: [lrange $along 0 7] ..."
  }
}

# routing layers: signals up to M7, a third of M7 blocked in even vertical bands
verdict [expr {[lindex [split $signal_layers -] end] eq "M7" && [lindex [split $clock_layers -] end] eq "M7"}] "flow settings: signal layers $signal_layers, clock layers $clock_layers"
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend bands [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set bands [lsort -integer -index 0 $bands]
set covered 0
set even 1
set previous ""
foreach band $bands {
  lassign $band lx ux ly uy
  incr covered [expr {$ux - $lx}]
  if {$ly > [$die yMin] || $uy < [$die yMax]} {
    set even 0
  }
  if {$ux < [$die xMax] && abs(($ux - $lx) - round($spine_band_width * $dbu)) > 1} {
    set even 0
  }
  if {$previous ne "" && abs(($lx - $previous) - round($spine_band_pitch * $dbu)) > 1} {
    set even 0
  }
  set previous $lx
}
set share [expr {double($covered) / [$die dx]}]
verdict [expr {[llength $bands] >= 3 && $even}] "M7 spine bands: [llength $bands], full height, $spine_band_width um at a pitch of $spine_band_pitch um"
verdict [expr {abs($share - 1.0 / 3.0) <= 0.03}] "M7 spine share [format %.1f [expr {100.0 * $share}]] % of the width (a third)"
verdict [expr {[llength $bands] && [lindex $bands 0 0] - [$die xMin] <= round($spine_band_pitch * $dbu) && [$die xMax] - [lindex $bands end 1] <= round($spine_band_pitch * $dbu)}] \
  "M7 spine bands reach both the west and the east edge within one pitch"

# M7 metal of the block: supply straps and their vias, pins, and the routed wires and vias once routed
proc touches_m7 {via} {
  return [expr {$via ne "NULL" && "M7" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
}
set metal {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] ? [touches_m7 [$wire getTechVia]] || [touches_m7 [$wire getBlockVia]] : [[$wire getTechLayer] getName] eq "M7"} {
        lappend metal [list [$wire xMin] [$wire xMax] [$net getName]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend metal [list [$box xMin] [$box xMax] [$bterm getName]]
      }
    }
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] ? [touches_m7 [$shape getTechVia]] || [touches_m7 [$shape getVia]] : [[$shape getTechLayer] getName] eq "M7"} {
        lappend metal [list [$shape xMin] [$shape xMax] [$net getName]]
        incr routed
      }
    }
  }
}

# spine tracks: M7 tracks inside a band with no metal of the block over them
set m7 [[[ord::get_db] getTech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set half [expr {[$m7 getWidth] / 2}]
set taken {}
set intruders {}
foreach item $metal {
  lassign $item lx ux name
  set first [expr {int(ceil(double($lx - $half - [lindex $tracks 0]) / $track_pitch))}]
  set last [expr {int(floor(double($ux + $half - [lindex $tracks 0]) / $track_pitch))}]
  for {set index [expr {max(0, $first)}]} {$index <= $last} {incr index} {
    dict set taken $index 1
    foreach band $bands {
      set x [expr {[lindex $tracks 0] + $index * $track_pitch}]
      if {$x - $half >= [lindex $band 0] && $x + $half <= [lindex $band 1]} {
        dict set intruders $name 1
      }
    }
  }
}
set needed [expr {round($spine_band_pitch * $dbu / $track_pitch) / 3}]
set free 0
set short {}
foreach band $bands {
  lassign $band lx ux
  set inside 0
  set open 0
  foreach x $tracks {
    if {$x - $half < $lx || $x + $half > $ux} continue
    incr inside
    if {![dict exists $taken [expr {($x - [lindex $tracks 0]) / $track_pitch}]]} {
      incr open
    }
  }
  incr free $open
  if {$ux < [$die xMax] && $open < $needed} {
    lappend short "[format %.2f [expr {$lx / $dbu}]] um: $open of $inside"
  }
}
verdict [expr {[llength $short] == 0}] "M7 spine bands with fewer than $needed free tracks of every [expr {3 * $needed}]: [llength $short] [lrange $short 0 3]"
verdict [expr {[dict size $intruders] == 0}] "M7 nets inside the spine bands: [dict size $intruders] [lrange [dict keys $intruders] 0 4]"
puts "FIGURE m7_spine_tracks_free $free of [llength $tracks] ([format %.1f [expr {100.0 * $free / [llength $tracks]}]] %), $routed routed M7 shapes"

# scan: every scan flop in one of the chains, chain 15 on ring_clk, none ending on a synchronizer's first stage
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
# scan inputs on a net, past buffers, and whether the scan output hangs on it
proc scan_loads {net out_port} {
  set found {}
  set ends 0
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$out_port in [$net getBTerms]} {
      set ends 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $found $ends]
}
set scan_flops {}
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match DFFHQN* $master]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $plain] == 0}] "flops without their scan twin: [llength $plain] [lrange $plain 0 4]"
for {set index 0} {$index < $scan_chains} {incr index} {
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    verdict 0 "scan ports of chain $index"
    continue
  }
  set net [$in_port getNet]
  set chain {}
  set ends 0
  while {$net ne "NULL"} {
    lassign [scan_loads $net $out_port] next ends
    if {$ends || [llength $next] != 1} break
    set inst [[lindex $next 0] getInst]
    lappend chain $inst
    set net [[$inst findITerm QN] getNet]
  }
  set clocks [lsort -unique [lmap inst $chain {clock_port [$inst findITerm CLK]}]]
  set want [expr {$index == $ring_chain ? "ring_clk" : "clk"}]
  verdict [expr {$ends && [llength $chain] > 0}] "chain $index runs from scan_in to scan_out through [llength $chain] flops"
  verdict [expr {$clocks eq $want}] "chain $index clocked by $clocks ($want)"
  if {[llength $chain]} {
    set last [[lindex $chain end] getName]
    verdict [expr {![string match $sync_first_stage $last]}] "chain $index ends at $last, no synchronizer first stage"
  }
  foreach inst $chain {
    dict incr scan_flops [$inst getName]
  }
}
set missing [dict size [dict filter $scan_flops value 0]]
set twice [dict size [dict filter $scan_flops script {name count} {expr {$count > 1}}]]
verdict [expr {$missing == 0 && $twice == 0}] "scan flops: [dict size $scan_flops], $missing in no chain, $twice in two"

# clock root rule: the port's net and the root buffer's net of each clock carry it, at twice the spacing
# of M4 to M7 and their least width, and the router keeps it on their wires, pin stubs aside
if {$stage eq "final"} {
  set tech [[ord::get_db] getTech]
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
    verdict [expr {[llength $roots] == 2}] "$port: [llength $roots] root nets, the port's and the root buffer's"
    foreach net $roots {
      set rule [$net getNonDefaultRule]
      set name [$net getName]
      if {$rule eq "NULL"} {
        verdict 0 "clock root $name carries no routing rule"
        continue
      }
      set doubled 1
      foreach layer {M4 M5 M6 M7} {
        set tech_layer [$tech findLayer $layer]
        set layer_rule [$rule getLayerRule $tech_layer]
        if {$layer_rule eq "NULL" || [$layer_rule getWidth] != [$tech_layer getWidth] \
              || [$layer_rule getSpacing] != 2 * [$tech_layer getSpacing]} {
          set doubled 0
        }
      }
      verdict $doubled "clock root $name: rule [$rule getName] at the least width and twice the spacing on M4 to M7"
      set ruled 0
      set tapered 0
      if {[$net getWire] ne "NULL"} {
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
          set layer_rule [$path cget -rule]
          while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} continue
            set length [expr {max([$shape getDX], [$shape getDY])}]
            if {$layer_rule eq "NULL"} {
              incr tapered $length
            } else {
              incr ruled $length
            }
          }
        }
      }
      verdict [expr {$ruled > 0 && $tapered <= 0.02 * ($ruled + $tapered)}] \
        [format "clock root %s: %.1f um of wire under the rule, %.1f um tapered (2%% at most)" $name [um $ruled] [um $tapered]]
    }
  }
}

puts "check_floorplan: $failures failures"
if {$failures} {
  exit 1
}
