# drive and load at every port
# the timing models are written with timing_model set and leave the driver out, because OpenROAD's model writer counts the clock port's driver into every arc
if {![info exists timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# window input
set_input_delay {*}$core_edge -max 500 [get_ports {win_data[*] win_valid win_start}]
set_input_delay {*}$core_edge -min 0 [get_ports {win_data[*] win_valid win_start}]

# symbol output
set_output_delay {*}$core_edge -max 400 [get_ports {sym_data[*] sym_valid}]
set_output_delay {*}$core_edge -min 0 [get_ports {sym_data[*] sym_valid}]

# configuration ring
set_input_delay {*}$ring_edge -max 4000 [get_ports {ring_in_data ring_in_cmd[*]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_data ring_in_cmd[*]}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {ring_out_data ring_out_cmd[*]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_data ring_out_cmd[*]}]
# each ring output drives one hop of wire to the next engine in the array. With the ring pins side by side on
# the north edge a hop is about one array pitch, 180 um, 31.7 fF of M6 with 0.6 fF of the BUFx2 input at the
# far pin; 34 fF leaves 10 um for where the pins fall in their group.
set_load 34.0 [get_ports {ring_out_data ring_out_cmd[*]}]

# scan chains 0 to 14 on clk, chain 15 on ring_clk
set_input_delay {*}$core_edge -max 500 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$core_edge -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$ring_edge -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[15]}]

# resets
set core_period [get_property [get_clocks clk] period]
set_input_delay {*}$core_edge -max 0 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$ring_edge -max 0 [get_ports ring_rst_n]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_rst_n]
# rst_n and ring_rst_n are asynchronous and each enters only the first stage of its own two-flop synchronizer, so their delay is bounded to one core period and the hold check at that stage is dropped.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# asynchronous resets, hold dropped with the bound above
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clk and ring_clk are asynchronous. Each crossing is a two-flop synchronizer or data held stable under a synchronized handshake, so it is bounded to one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# crossing into the core clock, bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# crossings have no hold relation between the two clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# crossings have no hold relation between the two clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM macros have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_64x256 */fakeregfile_64x64}]

# register file reads, from the storage and the registered addresses through all eight read ports
group_path -name rf_read -through [get_nets {rf_read_data[*]}]

# synthesis reads the groups below as exceptions and would keep an enable multiplexer in place of a clock gate on every register they name
if {![info exists synthesis]} {
  # register file writes, into the data pins of the storage
  group_path -name rf_write -to [get_pins {u_regfile.entries*/D}]
  # SRAM reads, which rest on the macros' typical view
  group_path -name sram_read -from [get_cells {*.u_macro}]
}
