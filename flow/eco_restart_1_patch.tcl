set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set corners {slow fast}
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] settings.tcl]
read_db $::env(START_DB)
source [file join [file dirname [info script]] clocked_timing.tcl]

# the start's timing on its global routes, against which the placement of the patch is judged
estimate_parasitics -global_routing
timing_summary $reports/1_patch_start_timing.txt

set block [ord::get_db_block]
set db [ord::get_db]

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

# nets whose pins change, for the router
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

set channel [open $::env(PATCH)]
set lines [split [string trim [read $channel]] "\n"]
close $channel

# new gates, with their output nets
set new_insts {}
set added 0
foreach line $lines {
  if {[lindex $line 0] ne "cell"} continue
  lassign $line - name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot make $master $name"
  }
  dict for {pin net_name} $connections {
    set net [net_named $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  lappend new_insts $inst
  incr added
}

# the scan input or output that follows a flop in its chain, past the buffers and inverters that repair
# put on the way, and the net that reaches it
proc scan_successor {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next $iterm
      }
    }
    set port {}
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend port $bterm
      }
    }
    if {[llength $next] || [llength $port]} {
      return [list $net $next $port]
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return [list NULL {} {}]
}

# new registers take the clock of a start register with the same enable, and go into the chain of their
# clock behind a register of their unit; every hop of the chain inverts, as SDFH has QN only. The clock net
# stands in for the proof, and placement hangs the register on a leaf of that clock with room for it, so
# the clock net is not touched here.
set registers 0
foreach line $lines {
  if {[lindex $line 0] ne "register"} continue
  lassign $line - name master data output clock_like scan_after
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cannot make $master $name"
  }
  set clock [[[inst_named $clock_like] findITerm CLK] getNet]
  set previous [inst_named $scan_after]
  set enable [[$previous findITerm SE] getNet]
  lassign [scan_successor $previous] chain next port
  if {[llength $next] + [llength $port] != 1} {
    error "eco: $scan_after is followed by [llength $next] scan inputs and [llength $port] scan outputs"
  }
  set output [net_named $output]
  [$inst findITerm D] connect [net_named $data]
  [$inst findITerm CLK] connect $clock
  [$inst findITerm SE] connect $enable
  [$inst findITerm SI] connect $chain
  [$inst findITerm QN] connect $output
  if {[llength $next]} {
    [lindex $next 0] disconnect
    [lindex $next 0] connect $output
  } else {
    [lindex $port 0] disconnect
    [lindex $port 0] connect $output
  }
  foreach net [list [net_named $data] $enable $chain $output] {
    touch $net
  }
  lappend new_insts $inst
  puts "eco: register $name on [$clock getName], in the chain behind $scan_after"
  incr registers
}

# registers, macro pins and ports that take a new net
set reconnected 0
foreach line $lines {
  if {[lindex $line 0] ne "connect"} continue
  lassign $line - name pin net_name
  set net [net_named $net_name]
  if {$name eq "port"} {
    set term [$block findBTerm $pin]
  } else {
    set term [[inst_named $name] findITerm $pin]
  }
  if {$term eq "NULL"} {
    error "eco: no pin $name/$pin"
  }
  touch [$term getNet]
  $term disconnect
  $term connect $net
  touch $net
  incr reconnected
}

# registers that the patched design no longer has leave their chain, which closes over them: what followed
# a register takes its scan input, and the buffers or inverters between them go with the dead gates
set removed_registers 0
foreach line $lines {
  if {[lindex $line 0] ne "remove_register"} continue
  set inst [inst_named [lindex $line 1]]
  lassign [scan_successor $inst] chain next port
  if {[llength $next] + [llength $port] != 1} {
    error "eco: [lindex $line 1] is followed by [llength $next] scan inputs and [llength $port] scan outputs"
  }
  set scan_input [[$inst findITerm SI] getNet]
  if {[llength $next]} {
    set term [lindex $next 0]
  } else {
    set term [lindex $port 0]
  }
  touch $chain
  $term disconnect
  $term connect $scan_input
  touch $scan_input
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed_registers
}

# gates of the old cones that now drive nothing
set removed 0
foreach line $lines {
  if {[lindex $line 0] ne "remove"} continue
  set inst [inst_named [lindex $line 1]]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
}

# nets left without pins go, and are no longer touched
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched $name
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
    incr destroyed
  }
}

# every new pin is wired and every touched net has one driver
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "eco: net $name has $drivers drivers"
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      error "eco: pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
global_connect

puts "eco: $added gates and $registers registers added, $reconnected pins moved to new nets, $removed gates, $removed_registers registers and $destroyed nets removed"
puts "eco: [dict size $touched] nets change their pins"

set channel [open $results/1_patch_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
set channel [open $results/1_patch_cells.txt w]
puts $channel [join [lsort [lmap inst $new_insts {$inst getName}]] "\n"]
close $channel
write_db $results/1_patch.odb

# the netlist for the proof leaves out the scan outputs, as the reference of the RTL does, and the cells
# without signal pins (fill, decap and taps), which have no function
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $results/1_patch_proof.v
