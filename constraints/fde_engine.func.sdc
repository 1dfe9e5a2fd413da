create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# functional mode: scan shift and test bypasses held off
set_case_analysis 0 [get_ports scan_en]
# functional mode: reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] fde_engine.sdc]
