set results $::env(RESULTS_DIR)
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_verilog $results/1_synth/netlist.v
link_design fde_engine
read_sdc constraints/fde_engine.func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# area to place: cells, macros, and what the scan swap adds to each flop
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set twin [$db findMaster SDFHx${drive}_$flavour]
    set scan_area [expr {$scan_area + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts "area: cells [format %.1f $cell_area] um2, scan swap [format %.1f $scan_area] um2, macros [format %.1f $macro_area] um2"

set tap [$db findMaster TAPCELL_ASAP7_75t_L]
set row_height [expr {double([$tap getHeight]) / $dbu}]

# die of the given aspect whose core holds the area at the target utilization
proc die_height {area aspect margin} {
  set b [expr {2.0 * $margin * ($aspect + 1.0)}]
  set c [expr {4.0 * $margin * $margin - $area}]
  return [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
}

# macros by query, at their places in the data flow
proc macro_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort $found]
}
set input_sram [macro_of $block fakeregfile_64x64]
set coef_sram [macro_of $block fakeram7_64x256]
set spectrum_srams [macro_of $block fakeram7_128x64]
if {[llength $input_sram] != 1 || [llength $coef_sram] != 1 || [llength $spectrum_srams] != 2} {
  error "expected one input, one coefficient and two spectrum SRAMs, found $input_sram / $coef_sram / $spectrum_srams"
}

proc macro_size {block name} {
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# the taps are counted after a first pass, which is then cleared
set tap_area 0.0
foreach pass {1 2} {
  set core_area [expr {($cell_area + $scan_area + $macro_area + $tap_area) / $core_utilization}]
  set core_h [expr {[die_height $core_area $die_aspect $core_margin] - 2.0 * $core_margin}]
  set core_h [expr {round($core_h / $row_height) * $row_height}]
  set die_h [expr {$core_h + 2.0 * $core_margin}]
  set die_w [expr {round($die_h * $die_aspect * 1000.0) / 1000.0}]
  if {[info exists frozen_die]} {
    lassign $frozen_die die_w die_h
  }
  set core_lx $core_margin
  set core_ly $core_margin
  set core_ux [expr {$die_w - $core_margin}]
  set core_uy [expr {$die_h - $core_margin}]

  foreach name [concat $input_sram $coef_sram $spectrum_srams] {
    [$block findInst $name] setPlacementStatus NONE
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
      odb::dbInst_destroy $inst
    }
  }
  initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list $core_lx $core_ly $core_ux $core_uy] -site asap7sc7p5t
  source $platform/openRoad/make_tracks.tcl
  set core_box [$block getCoreArea]
  set core_lx [expr {double([$core_box xMin]) / $dbu}]
  set core_ly [expr {double([$core_box yMin]) / $dbu}]
  set core_ux [expr {double([$core_box xMax]) / $dbu}]
  set core_uy [expr {double([$core_box yMax]) / $dbu}]

  # input buffer on the west edge at mid-height, pins facing east
  lassign [macro_size $block $input_sram] width height
  place_macro -macro_name $input_sram -location [list $core_lx [expr {($core_ly + $core_uy - $height) / 2.0}]] -orientation MY

  # coefficient SRAM in the north-east corner, pins facing west; its pins meet the M4 tracks at a y on the 48 nm grid, so it stands up to one step below the core's top
  lassign [macro_size $block $coef_sram] width height
  set coef_y [expr {floor(($core_uy - $height) / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name $coef_sram -location [list [expr {$core_ux - $width}] $coef_y] -orientation R0

  # spectrum SRAMs on the south edge below the centre, pins facing each other across a channel
  lassign [macro_size $block [lindex $spectrum_srams 0]] width height
  set centre [expr {($core_lx + $core_ux) / 2.0}]
  place_macro -macro_name [lindex $spectrum_srams 0] -location [list [expr {$centre - $spectrum_channel / 2.0 - $width}] $core_ly] -orientation MY
  place_macro -macro_name [lindex $spectrum_srams 1] -location [list [expr {$centre + $spectrum_channel / 2.0}] $core_ly] -orientation R0

  tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

  set taps 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
      set taps [expr {$taps + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set tap_area $taps
}
puts "die [format %.3f $die_w] x [format %.3f $die_h] um, taps [format %.1f $tap_area] um2"

# halos: keep-outs round the macros, inside the core
foreach name [concat $input_sram $coef_sram $spectrum_srams] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set lx [expr {max($core_lx, double([$box xMin]) / $dbu - $macro_halo)}]
  set ly [expr {max($core_ly, double([$box yMin]) / $dbu - $macro_halo)}]
  set ux [expr {min($core_ux, double([$box xMax]) / $dbu + $macro_halo)}]
  set uy [expr {min($core_uy, double([$box yMax]) / $dbu + $macro_halo)}]
  create_blockage -region [list $lx $ly $ux $uy] -inst $name
}

# register file at the centre of the core: its registers by name, the read select and decode behind the
# rf_read_data nets, and the read address registers where that logic starts
set file_cells {}
foreach inst [$block getInsts] {
  if {[string match u_regfile.* [$inst getName]]} {
    dict set file_cells [$inst getName] $inst
  }
}
set drivers {}
foreach net [$block getNets] {
  if {[string match {rf_read_data*} [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
  }
}
if {![llength $drivers]} {
  error "floorplan: no driver of an rf_read_data net"
}
set read_logic 0
set address_registers 0
while {[llength $drivers]} {
  set inst [lindex $drivers 0]
  set drivers [lrange $drivers 1 end]
  if {[dict exists $file_cells [$inst getName]]} continue
  dict set file_cells [$inst getName] $inst
  if {[[$inst getMaster] isSequential]} {
    incr address_registers
    continue
  }
  incr read_logic
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getBTerms]]} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
        lappend drivers [$driver getInst]
      }
    }
  }
}

# a square of the file's area at the density set for it, with the flops counted at their scan twins' size
set file_area 0.0
dict for {name inst} $file_cells {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_$flavour]
  }
  set file_area [expr {$file_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set side [expr {sqrt($file_area / $regfile_density)}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set file_lx [expr {round((($core_lx + $core_ux - $side) / 2.0 - $core_lx) / $site_width) * $site_width + $core_lx}]
set file_ly [expr {round((($core_ly + $core_uy - $side) / 2.0 - $core_ly) / $row_height) * $row_height + $core_ly}]
set file_ux [expr {$file_lx + round($side / $site_width) * $site_width}]
set file_uy [expr {$file_ly + round($side / $row_height) * $row_height}]

# an inclusive region: only its members may stand in it, so the clock tree stage adds the file's gates and tree
# buffers to the group itself
set region [odb::dbRegion_create $block regfile]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($file_lx * $dbu)}] [expr {round($file_ly * $dbu)}] [expr {round($file_ux * $dbu)}] [expr {round($file_uy * $dbu)}]
set group [odb::dbGroup_create $region regfile]
dict for {name inst} $file_cells {
  $group addInst $inst
}
puts [format "register file: %d cells (%d read logic, %d address registers), %.1f um2 in %.3f x %.3f um at (%.3f, %.3f)" \
  [dict size $file_cells] $read_logic $address_registers $file_area [expr {$file_ux - $file_lx}] [expr {$file_uy - $file_ly}] $file_lx $file_ly]

# pins where the released block has them, read from flow/pins_released.txt, so that the pins and the pin
# order that the chip was given stay as they are when the netlist changes
set released {}
set table [open [file join [file dirname [info script]] pins_released.txt]]
foreach line [split [read $table] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name layer x y width height
  dict set released $name [list $layer $x $y $width $height]
}
close $table

set west_pins {}
set east_pins {}
set north_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $released $name]} {
    error "floorplan: pin $name is not in the released pin table"
  }
  switch -glob -- $name {
    win_* { lappend west_pins $name }
    sym_* { lappend east_pins $name }
    default { lappend north_pins $name }
  }
}
if {[dict size $released] != [llength $west_pins] + [llength $east_pins] + [llength $north_pins]} {
  error "floorplan: the released pin table names [dict size $released] pins, the block has [expr {[llength $west_pins] + [llength $east_pins] + [llength $north_pins]}]"
}

# each edge's pins as the specification places them: window on the west, symbols on the east, the rest
# on the north in one fixed order, ring inputs beside ring outputs
set north_order {clk rst_n ring_clk ring_rst_n ring_in_data ring_in_cmd[0] ring_in_cmd[1] ring_out_data ring_out_cmd[0]
  ring_out_cmd[1] test_mode scan_en}
foreach bus {scan_in scan_out} {
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend north_order "$bus\[$bit\]"
  }
}
proc pin_position {released name axis} {
  lindex [dict get $released $name] [expr {$axis eq "x" ? 1 : 2}]
}
foreach {edge names axis bound} [list west $west_pins x 1.0 east $east_pins x [expr {$die_w - 1.0}] north $north_pins y [expr {$die_h - 1.0}]] {
  foreach name $names {
    set position [pin_position $released $name $axis]
    if {($edge eq "west" && $position > $bound) || ($edge ne "west" && $position < $bound)} {
      error "floorplan: released pin $name is not on the $edge edge"
    }
  }
}
set north_placed [lsort -command [list apply {{released a b} {
  set xa [lindex [dict get $released $a] 1]
  set xb [lindex [dict get $released $b] 1]
  expr {$xa < $xb ? -1 : ($xa > $xb ? 1 : 0)}
}} $released] $north_pins]
if {$north_placed ne $north_order} {
  error "floorplan: the released north pins do not stand in the north pin order"
}

dict for {name shape} $released {
  lassign $shape layer x y width height
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
}
puts "pins: [dict size $released] placed as released"

# chip spine: every third of M7 blocked in vertical bands
set m7 [[$db getTech] findLayer M7]
set bands 0
for {set x [expr {$spine_band_pitch / 3.0}]} {$x < $die_w} {set x [expr {$x + $spine_band_pitch}]} {
  set ux [expr {min($die_w, $x + $spine_band_width)}]
  odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] 0 [expr {round($ux * $dbu)}] [expr {round($die_h * $dbu)}]
  incr bands
}
puts "M7 spine bands: $bands of [format %.2f $spine_band_width] um at a pitch of [format %.2f $spine_band_pitch] um"

set placed [expr {$cell_area + $scan_area + $macro_area + $tap_area}]
set core [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
puts "utilization [format %.2f [expr {100.0 * $placed / $core}]] % of a [format %.1f $core] um2 core"

write_db $results/2_floorplan.odb
