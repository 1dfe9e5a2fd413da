# constraints again once the tree stands, so that port budgets count from its mean arrival
set ::clock_tree_built 1
read_sdc constraints/fde_engine.func.sdc
set_propagated_clock [all_clocks]

# scan_en is left free here so that every scan hop gets hold repair. Shift mode times the enable itself at sign-off.
unset_case_analysis [get_ports scan_en]

# the enable itself gets the shift mode's minimum budget on both clocks, and no maximum, so that
# hold is repaired on it as well without a setup target at the functional period
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 -add_delay [get_ports scan_en]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# worst slack of each group at each corner, and the total negative slack
proc timing_summary {file} {
  set channel [open $file w]
  foreach corner {slow fast} {
    foreach check {max min} {
      with_output_to_variable slack { report_checks -scenes $corner -path_delay $check -format slack_only -digits 1 }
      puts $channel "corner $corner $check"
      puts $channel [string trim $slack]
    }
  }
  foreach check {max min} {
    with_output_to_variable tns { report_tns -$check -digits 1 }
    puts $channel "tns $check [string trim $tns]"
  }
  close $channel
}

# extracted wires for timing: the SPEF is read back at each corner
proc extracted_timing {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# each SRAM clock pin as {pin gate slew}, with the clock gate found back through the buffers of its
# gated net, or an empty gate where there is none
proc macro_clock_pins {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} continue
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![sta::is_clock $pin]} continue
      set gate ""
      while {$net ne "NULL"} {
        set driver ""
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            set driver [$load getInst]
          }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
          set gate [$driver getName]
          break
        }
        if {![regexp {^BUF} $master]} break
        set net [[$driver findITerm A] getNet]
      }
      lappend found [list [get_full_name $pin] $gate [expr {[get_property $pin slew_max_rise]}]]
    }
  }
  return $found
}

# clock arrival at the register file and the registers that meet its reads: latest at SS, earliest at FF
proc leaf_groups {} {
  set read_nets [get_nets {rf_read_data[*]}]
  set address {}
  foreach pin [get_fanin -to $read_nets -startpoints_only -flat] {
    if {![string match u_regfile.* [get_full_name [get_cells -of_objects $pin]]]} {
      lappend address $pin
    }
  }
  set capture {}
  foreach pin [get_fanout -from $read_nets -endpoints_only -flat] {
    lappend capture {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
  }
  set registers {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match ICG* $master] && $master ni $::macros} {
      lappend registers $pin
    }
  }
  return [list file [get_pins {u_regfile.*/CLK}] read_address $address read_capture $capture \
    lanes [get_pins {g_lane*/CLK}] operands [get_pins {u_operands.*/CLK}] all $registers]
}

# tree figures at each corner
proc tree_report {file} {
  set channel [open $file w]
  foreach corner {slow fast} {
    foreach clock {clk ring_clk} {
      puts $channel [format "%s %s mean_latency_ps %.1f" $corner $clock [mean_clock_arrival $clock $corner]]
    }
  }
  puts $channel [format "%-13s %6s %8s %8s %8s %8s %8s" group pins ss_min ss_mean ss_max ff_min ff_max]
  foreach {group pins} [leaf_groups] {
    set late [lmap pin $pins {get_property $pin arrival_max_rise}]
    set early [lmap pin $pins {get_property $pin arrival_min_rise}]
    puts $channel [format "%-13s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $group [llength $pins] [tcl::mathfunc::min {*}$late] \
      [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  }
  foreach entry [macro_clock_pins] {
    lassign $entry pin gate slew
    puts $channel [format "sram_clock %s gate %s slew_ps %.1f" $pin [expr {$gate eq "" ? "none" : $gate}] $slew]
  }
  close $channel
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1 >> $file
    report_clock_skew -scenes $corner -digits 1 >> $file
    report_clock_skew -hold -scenes $corner -digits 1 >> $file
  }
}
