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

# spare cells, by kind
set spare_masters {
  flop SDFHx1_ASAP7_75t_L ring_flop SDFHx1_ASAP7_75t_L nand2 NAND2x1_ASAP7_75t_L nor2 NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L aoi22 AOI22x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L oai22 OAI22x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L inv INVx1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L tielo TIELOx1_ASAP7_75t_L
}
set spare_gate_kinds {nand2 nor2 aoi21 aoi22 oai21 oai22 xor2 inv buf}
set spare_lattice_group {flop 1 nand2 2 nor2 2 aoi21 1 aoi22 1 oai21 1 oai22 1 xor2 1 inv 2 buf 2 tiehi 1 tielo 1}
set spare_control_group {flop 2 nand2 3 nor2 3 aoi21 1 aoi22 1 oai21 1 oai22 1 xor2 2 inv 3 buf 3 tiehi 1 tielo 2}
set spare_ring_flops 2
set spare_control_units {sequencer u_sequencer.* ring u_ring.* crossings u_config_cdc.* input u_input_buffer.* output u_output.*}
# the pitch is an upper bound: the core is cut into equal lattice cells no larger, whose centres are about
# 17 um from their corners, which leaves room within the 25 um for a group moved off a band or a halo
set spare_lattice_pitch 26
set spare_site_distance 25
set spare_control_distance 15
# registers still move in legalization and repair after the spares are placed, so they are covered here to
# this much inside the distance
set spare_register_margin 2
# a new control group is centred for the registers within this distance, 3 um short of the covered one,
# because its cells spread round the centre and step off the spine bands
set spare_control_reach 10
set spare_tie_fanout 16
# inputs of these kinds go to the tie-high cells and all others to tie-low, so that a group's ties share the load
set spare_tied_high {aoi21 aoi22 oai21 oai22}

# revision field: four trios beside the ring registers that capture bits 60 to 63
set revision_cells u_ring.u_revision
set revision_capture u_ring.shift_reg
set revision_capture_lsb 60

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

