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

# tree figures at each corner
proc tree_report {file} {
  set channel [open $file w]
  foreach corner {slow fast} {
    foreach clock {clk ring_clk} {
      puts $channel [format "%s %s mean_latency_ps %.1f" $corner $clock [mean_clock_arrival $clock $corner]]
    }
  }
  close $channel
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 1 >> $file
    report_clock_skew -scenes $corner -digits 1 >> $file
    report_clock_skew -hold -scenes $corner -digits 1 >> $file
  }
}
