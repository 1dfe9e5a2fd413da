create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan shift: resets reach the flops past their synchronizers, scan_en stays free and is timed
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] fde_engine.sdc]

# scan enable
set_input_delay {*}$core_edge -max 1000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$ring_edge -max 1000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports scan_en]
