# floorplan
set core_utilization 0.46
set die_aspect 1.3
set core_margin 2.16
set macro_halo 2.16
set spectrum_channel 14.04

# routing: a third of the M7 tracks stays free for the chip spine
set signal_layers M2-M7
set clock_layers M4-M7
set spine_band_pitch 9.6
set spine_band_width 3.2

# scan
set scan_chains 16
set ring_chain 15
set sync_first_stage {*_sync.stage1_q*}
