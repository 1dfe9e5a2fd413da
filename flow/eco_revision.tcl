set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set corners {slow fast}
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] settings.tcl]

# revision of the patched RTL
set source $::env(REVISION_RTL)
set channel [open $source]
set constants [lsearch -all -inline -regexp [split [read $channel] \n] {^\s*localparam logic \[3:0\] REVISION = 4'd([0-9]+);}]
close $channel
if {[llength $constants] != 1} {
  error "revision: $source has [llength $constants] lines that set REVISION, one expected"
}
regexp {4'd([0-9]+);} [lindex $constants 0] -> revision
set revision [scan $revision %d]
if {$revision > 15} {
  error "revision: $source sets REVISION to $revision, which does not fit in 4 bits"
}
puts "revision: $revision in $source"

read_db $::env(START_DB)

# names without the escapes of the database, and coordinates in microns, for messages
proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# revision cells
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set trios [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_revision\.g_bit\\?\[([0-9]+)\\?\]\.u_(tie_low|tie_high|buffer)$} [$inst getName] -> bit role]} {
    if {[dict exists $trios $bit $role]} {
      error "revision: two cells for $role of bit $bit"
    }
    dict set trios $bit $role $inst
  }
}
set masters {tie_low TIELOx1_ASAP7_75t_L tie_high TIEHIx1_ASAP7_75t_L buffer BUFx2_ASAP7_75t_L}
for {set bit 0} {$bit < 4} {incr bit} {
  foreach {role master} $masters {
    if {![dict exists $trios $bit $role]} {
      error "revision: no cell for $role of bit $bit in the database"
    }
    set inst [dict get $trios $bit $role]
    if {[[$inst getMaster] getName] ne $master} {
      error "revision: [plain $inst] is a [[$inst getMaster] getName], not a $master"
    }
  }
}
if {[dict size $trios] != 4} {
  error "revision: [dict size $trios] bits in the database, four expected"
}

set m1 [$tech findLayer M1]
set via12 [$tech findVia VIA12]
foreach box [$via12 getBoxes] {
  if {[$box getTechLayer] eq $m1} {
    set via_m1 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# M1 shapes of a pin in the die's coordinates
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] ne "M1"} continue
      set xa [$shape xMin]
      set xb [$shape xMax]
      set ya [$shape yMin]
      set yb [$shape yMax]
      switch $orient {
        R0 { lappend shapes [list [expr {$x0 + $xa}] [expr {$y0 + $ya}] [expr {$x0 + $xb}] [expr {$y0 + $yb}]] }
        MX { lappend shapes [list [expr {$x0 + $xa}] [expr {$y0 + $height - $yb}] [expr {$x0 + $xb}] [expr {$y0 + $height - $ya}]] }
        MY { lappend shapes [list [expr {$x0 + $width - $xb}] [expr {$y0 + $ya}] [expr {$x0 + $width - $xa}] [expr {$y0 + $yb}]] }
        R180 { lappend shapes [list [expr {$x0 + $width - $xb}] [expr {$y0 + $height - $yb}] [expr {$x0 + $width - $xa}] [expr {$y0 + $height - $ya}]] }
        default { error "revision: [plain $inst] has orientation $orient" }
      }
    }
  }
  return $shapes
}

# whether a V1 via at x y lands on the pin, its M1 enclosure inside one of the pin's shapes
proc via_on_pin {x y shapes} {
  lassign $::via_m1 xa ya xb yb
  foreach shape $shapes {
    lassign $shape sxa sya sxb syb
    if {$x + $xa >= $sxa && $x + $xb <= $sxb && $y + $ya >= $sya && $y + $yb <= $syb} {
      return 1
    }
  }
  return 0
}

# the wire as M2 segments and vias; anything else is returned as other
proc wire_pieces {net} {
  set wire [$net getWire]
  set segments {}
  set vias {}
  set other {}
  if {$wire eq "NULL"} {
    return [list $segments $vias [list "no wire"]]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set layer [[$decoder getLayer] getName]
        set last {}
      } \
      $odb::dbWireDecoder_POINT {
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last] && $point ne $last} {
          lappend segments [list $layer {*}$last {*}$point]
        }
        set last $point
      } \
      $odb::dbWireDecoder_TECH_VIA {
        set via [$decoder getTechVia]
        lappend vias [list [$via getName] {*}$last]
        set layer [expr {$layer eq [[$via getBottomLayer] getName] ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
      } \
      $odb::dbWireDecoder_ITERM - \
      $odb::dbWireDecoder_BTERM - \
      $odb::dbWireDecoder_RULE {} \
      default {
        lappend other "opcode $op on $layer"
      }
  }
  return [list $segments $vias $other]
}

# each bit whose constant changes takes the other tie's output at its buffer, and its net's wire is
# cut back on the same M2 track to a new V1 via on that tie's pin
set changed {}
dict for {bit trio} $trios {
  set buffer [dict get $trio buffer]
  set input [$buffer findITerm A]
  set net [$input getNet]
  set low [[dict get $trio tie_low] findITerm L]
  set high [[dict get $trio tie_high] findITerm H]
  if {$net ne "NULL" && $net eq [$low getNet]} {
    set old 0
  } elseif {$net ne "NULL" && $net eq [$high getNet]} {
    set old 1
  } else {
    error "revision: the input of [plain $buffer] is on neither tie of bit $bit"
  }
  set new [expr {($revision >> $bit) & 1}]
  if {$new == $old} {
    puts "revision: bit $bit stays $old"
    continue
  }
  set from [expr {$old ? $high : $low}]
  set to [expr {$old ? $low : $high}]
  set from_name [plain [$from getInst]]
  set to_name [plain [$to getInst]]
  set expected "V1 on $from_name, M2 over $to_name, V1 on [plain $buffer]"

  # the drawn net: two V1 vias on one M2 track, joined by M2 alone
  lassign [wire_pieces $net] segments vias other
  if {[llength $other]} {
    error "revision: bit $bit, net [plain $net] has [join $other {, }], where $expected is expected"
  }
  if {[llength $vias] != 2} {
    error "revision: bit $bit, net [plain $net] has [llength $vias] vias, where $expected is expected"
  }
  set from_shapes [pin_shapes $from]
  set input_shapes [pin_shapes $input]
  set from_via {}
  set input_via {}
  foreach via $vias {
    lassign $via name x y
    if {$name ne "VIA12"} {
      error "revision: bit $bit, net [plain $net] has a $name at ([um $x], [um $y]) um, where $expected is expected"
    }
    if {[via_on_pin $x $y $from_shapes]} {
      set from_via [list $x $y]
    } elseif {[via_on_pin $x $y $input_shapes]} {
      set input_via [list $x $y]
    }
  }
  if {![llength $from_via] || ![llength $input_via]} {
    error "revision: bit $bit, the vias of net [plain $net] are not on the pins of $from_name and [plain $buffer], where $expected is expected"
  }
  lassign $from_via from_x track
  lassign $input_via input_x input_y
  if {$input_y != $track} {
    error "revision: bit $bit, the vias of net [plain $net] are on two M2 tracks (y = [um $track] and [um $input_y] um), where $expected is expected"
  }
  set west [expr {min($from_x, $input_x)}]
  set east [expr {max($from_x, $input_x)}]
  set reach $west
  foreach segment [lsort -integer -index 1 [lmap segment $segments {
    lassign $segment layer xa ya xb yb
    if {$layer ne "M2" || $ya != $track || $yb != $track} {
      error "revision: bit $bit, net [plain $net] has a $layer wire from ([um $xa], [um $ya]) to ([um $xb], [um $yb]) um, where $expected is expected"
    }
    list $layer [expr {min($xa, $xb)}] [expr {max($xa, $xb)}]
  }]] {
    lassign $segment layer xa xb
    if {$xa > $reach} break
    set reach [expr {max($reach, $xb)}]
  }
  if {$reach < $east} {
    error "revision: bit $bit, the M2 wire of net [plain $net] does not join its vias at x = [um $west] and [um $east] um on the track at y = [um $track] um"
  }

  # the new via: on the other tie's pin and on the track, between the two old vias
  set to_shapes [pin_shapes $to]
  set to_x {}
  foreach shape $to_shapes {
    lassign $shape xa ya xb yb
    set x [expr {($xa + $xb) / 2}]
    if {$x > $west && $x < $east && [via_on_pin $x $track $to_shapes]} {
      set to_x $x
    }
  }
  if {$to_x eq ""} {
    error "revision: bit $bit, the M2 wire of net [plain $net] on the track at y = [um $track] um passes over no place on the pin of $to_name for a V1 via, where $expected is expected"
  }

  # netlist
  set to_net [$to getNet]
  if {$to_net eq "NULL"} {
    set to_net [odb::dbNet_create $block [regsub {u_tie_(low|high)$} [[$to getInst] getName] {\1}]]
    $to connect $to_net
  }
  if {[$to_net getWire] ne "NULL" || [llength [$to_net getITerms]] != 1} {
    error "revision: bit $bit, net [plain $to_net] of $to_name is wired or has loads already"
  }
  # the trio and its nets are under dont_touch, which is lifted for the reconnection and put back after it
  set held {}
  foreach object [list $buffer $net $to_net] {
    lappend held [$object isDoNotTouch]
    $object setDoNotTouch 0
  }
  $input disconnect
  $input connect $to_net
  foreach object [list $buffer $net $to_net] state $held {
    $object setDoNotTouch $state
  }

  # wire: the old net keeps only its tie, and the new one gets the cut-back M2 and both vias
  odb::dbWire_destroy [$net getWire]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $to_net]
  $encoder newPath $m1 ROUTED
  $encoder addPoint $to_x $track
  $encoder addTechVia $via12
  $encoder addPoint $input_x $track
  $encoder addTechVia $via12
  $encoder end

  lassign [wire_pieces $to_net] segments vias other
  if {[llength $other] || [llength $vias] != 2 || [llength $segments] != 1} {
    error "revision: bit $bit, the new wire of net [plain $to_net] reads back as [llength $segments] segments, [llength $vias] vias and [llength $other] other pieces"
  }
  set shorter [um [expr {abs($from_x - $input_x) - abs($to_x - $input_x)}]]
  puts "revision: bit $bit from $old to $new, [plain $buffer] A from [plain $net] to [plain $to_net],\
    V1 from x = [um $from_x] to [um $to_x] um on the M2 track at y = [um $track] um, M2 $shorter um shorter"
  lappend changed $bit
}
puts "revision: [llength $changed] bits changed ([join $changed { }]), [expr {2 * [llength $changed]}] nets rewired"

write_db $results/revision.odb
write_def $results/revision.def
write_verilog $results/revision.v

source [file join [file dirname [info script]] clocked_timing.tcl]
extracted_timing $results/revision.spef
timing_summary $reports/revision_timing.txt
