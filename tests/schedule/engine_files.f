rtl/fde_pkg.sv
rtl/fde_control_pkg.sv
rtl/fde_program_pkg.sv
rtl/macros/fakeram7_128x64.sv
rtl/macros/fakeram7_64x256.sv
rtl/macros/fakeregfile_64x64.sv
rtl/fde_sram_1p_128x64.sv
rtl/fde_sram_1p_64x256.sv
rtl/fde_sram_2clk_64x64.sv
rtl/fde_reset_sync.sv
rtl/fde_sync.sv
rtl/fde_clock_gate.sv
rtl/fde_revision.sv
rtl/fde_ring.sv
rtl/fde_config_cdc.sv
rtl/fde_regfile.sv
rtl/fde_lane.sv
rtl/fde_butterfly.sv
rtl/fde_twiddle_rom.sv
rtl/fde_tap_energy.sv
rtl/fde_tail_store.sv
rtl/fde_job_first.sv
rtl/fde_job_transform.sv
rtl/fde_job_forward_bin.sv
rtl/fde_job_error.sv
rtl/fde_job_gradient.sv
rtl/fde_job_constraint.sv
rtl/fde_job_drain.sv
rtl/fde_job_energy_pass.sv
rtl/fde_job_round.sv
rtl/fde_sequencer.sv
rtl/fde_input_buffer.sv
rtl/fde_spectrum_store.sv
rtl/fde_coef_store.sv
rtl/fde_output.sv
rtl/fde_error.sv
rtl/fde_fold.sv
rtl/fde_operands.sv
rtl/fde_engine.sv
