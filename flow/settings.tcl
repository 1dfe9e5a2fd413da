# floorplan
set core_utilization 0.46
set die_aspect 1.3
set core_margin 2.16

# outline fixed at RTL freeze: the die that the frozen netlist gave at 1.3 : 1 and 46%
set frozen_die {177.255 136.350}
set macro_halo 2.16
set spectrum_channel 14.04
set regfile_density 0.55

# routing: a third of the M7 tracks stays free for the chip spine
set signal_layers M2-M7
set clock_layers M4-M7
set spine_band_pitch 9.6
set spine_band_width 3.2

# scan
set scan_chains 16
set ring_chain 15
set scan_enable_fanout 48
set scan_enable_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set sync_first_stage {*.stage1_q*}

# power grid analysis: the chip's M8 straps, SS supply, uniform activity until the workload's exists
# a seventh of the array's row pitch of 139.86 um, which feeds every row of engines at the same points
set chip_m8_pitch 19.98
set ir_supply 0.63
set ir_activity 0.1
set ir_macro_power 0.003

# cells that no stage may insert or size to
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# DFFHQx4 has no scan twin, and the scan swap and synthesis put in the scan flops and clock gates
# themselves, so only these members of the list may stand in a netlist
set dont_use_placed {SDFHx1_* SDFHx2_* SDFHx3_* ICGx1_*}

# clock tree and repair
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_root_levels 2
set clock_pin_slew 60
set hold_margin 5

