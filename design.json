{
  "top": "fde_engine",
  "files": [
    "rtl/fde_pkg.sv",
    "rtl/fde_control_pkg.sv",
    "rtl/fde_program_pkg.sv",
    "rtl/fde_sram_1p_128x64.sv",
    "rtl/fde_sram_1p_64x256.sv",
    "rtl/fde_sram_2clk_64x64.sv",
    "rtl/fde_reset_sync.sv",
    "rtl/fde_sync.sv",
    "rtl/fde_clock_gate.sv",
    "rtl/fde_revision.sv",
    "rtl/fde_ring.sv",
    "rtl/fde_config_cdc.sv",
    "rtl/fde_regfile.sv",
    "rtl/fde_lane.sv",
    "rtl/fde_butterfly.sv",
    "rtl/fde_twiddle_rom.sv",
    "rtl/fde_tap_energy.sv",
    "rtl/fde_tail_store.sv",
    "rtl/fde_job_first.sv",
    "rtl/fde_job_transform.sv",
    "rtl/fde_job_forward_bin.sv",
    "rtl/fde_job_error.sv",
    "rtl/fde_job_gradient.sv",
    "rtl/fde_job_constraint.sv",
    "rtl/fde_job_drain.sv",
    "rtl/fde_job_energy_pass.sv",
    "rtl/fde_job_round.sv",
    "rtl/fde_sequencer.sv",
    "rtl/fde_input_buffer.sv",
    "rtl/fde_spectrum_store.sv",
    "rtl/fde_coef_store.sv",
    "rtl/fde_output.sv",
    "rtl/fde_error.sv",
    "rtl/fde_fold.sv",
    "rtl/fde_operands.sv",
    "rtl/fde_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fde_tb",
    "files": [
      "tb/fde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bench",
      "tests/cases/restart"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_drop",
      "+test=updates",
      "+test=spacing",
      "+test=window_errors",
      "+test=saturation",
      "+test=active_length",
      "+test=step_size",
      "+test=restart",
      "+test=restart_requests"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fde_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fde_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
