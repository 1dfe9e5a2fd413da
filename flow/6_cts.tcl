set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set corners {slow fast}
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_db $results/5_place.odb
read_sdc constraints/fde_engine.func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# a buffer at every port that meets logic, since placement repair left a few wired straight to gates.
# A scan enable pin and an inverter count as logic, as the sign-off counts them. A buffer that placement put
# on a port net is kept as it is, because a later repair removed one on rst_n and wired the pin to the
# reset bypass gate.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in {clk ring_clk}} continue
  set buffered 1
  set present {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set register_input [expr {[$master isSequential] && [[$iterm getMTerm] getName] in {D SI}}]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      lappend present [[$iterm getInst] getName]
    } elseif {!$register_input} {
      set buffered 0
    }
  }
  if {!$buffered} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer -net_name port_net]
    lappend port_buffers $buffer
  } else {
    foreach name $present {
      lappend port_buffers [$block findInst $name]
    }
  }
}

# repair would take hand-placed buffers out again
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}
puts "cts: [llength $port_buffers] port buffers held"

# CTS_ARGS carries the bounds on skew and slew, in the tree builder's own options
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -apply_ndr none {*}$::env(CTS_ARGS)

# nets of a clock's tree by depth, through buffers and inverters but not past clock gates
proc tree_levels {block port} {
  set levels {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    lappend levels $nets
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $levels
}

# double spacing on the top of each tree
# The wires keep the least width. The kit forbids an even multiple of it on M4 to M7, and a wider legal
# width needs cuts as wide as the metal, which the router does not make, so a double-width rule came out
# tapered on every layout.
create_ndr -name clock_root -spacing *2
set root_nets 0
foreach port {clk ring_clk} {
  foreach level [lrange [tree_levels $block $port] 0 [expr {$clock_root_levels - 1}]] {
    foreach net $level {
      assign_ndr -ndr clock_root -net [$net getName]
      incr root_nets
    }
  }
}
puts "cts: clock_root rule on $root_nets nets"

source [file join [file dirname [info script]] clocked_timing.tcl]
estimate_parasitics -placement

# every SRAM clock pin behind its own clock gate, whose net the tree buffers at the pin
set macro_pins [macro_clock_pins]
if {![llength $macro_pins]} {
  error "cts: no SRAM clock pin found"
}
foreach entry $macro_pins {
  lassign $entry pin gate slew
  puts [format "cts: %s behind %s, slew %.1f ps at SS" $pin $gate $slew]
  if {$gate eq "" || $slew > $clock_pin_slew} {
    error "cts: $pin is not behind a clock gate or its slew is over $clock_pin_slew ps"
  }
}

tree_report $reports/6_cts_tree.txt

# setup repair at the slow corner
repair_timing -setup

# register file clock cells into its region
# The region keeps out every cell that is not its own, so the file's clock gates and the tree's buffers
# stood on its edge and made its registers the latest leaves of clk. Each gate or buffer that clocks only
# members joins the group at the centre of its loads. Setup repair runs first, since this only brings the
# file's clocks earlier, and done ahead of it the move sent the repair on another course outside the file.
set file_group [$block findGroup regfile]
set members [dict create]
foreach inst [$file_group getInsts] {
  dict set members [$inst getName] 1
}
set file_gates 0
set file_buffers 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $members [$inst getName]] || ![regexp {^(BUF|ICG)} $master]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set loads {}
    set outside 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
        if {![dict exists $members [[$iterm getInst] getName]]} {
          set outside 1
        }
      }
    }
    if {![llength $loads] || $outside} continue
    set x 0
    set y 0
    foreach load $loads {
      lassign [$load getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    $inst setLocation [expr {round($x / [llength $loads])}] [expr {round($y / [llength $loads])}]
    $file_group addInst $inst
    dict set members [$inst getName] 1
    if {[string match ICG* $master]} {
      incr file_gates
    } else {
      incr file_buffers
    }
    set found 1
  }
}
detailed_placement
estimate_parasitics -placement
puts "cts: $file_gates clock gates and $file_buffers tree buffers moved among the register file's cells"

# hold repair with a margin at both corners
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    incr hold_buffers
  }
}
puts "cts: hold repair added $hold_buffers buffers"

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
tree_report $reports/6_cts_tree_repaired.txt

timing_summary $reports/6_cts_timing.txt
set channel [open $reports/6_cts_timing.txt a]
puts $channel "hold_buffers $hold_buffers"
close $channel
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/6_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/6_cts_hold.txt

write_db $results/6_cts.odb
