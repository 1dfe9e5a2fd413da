include = ["signoff/fde_engine.limits.toml", "signoff/fde_engine.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth/netlist.v"
def = "build/flow/10_final.def"
gds = "build/flow/10_final.gds"

# The gate checks watch datapath_clk and the SRAM clocks inside the design, which the main testbench
# may not reach, so they are a testbench of their own: the same runs with checkers bound to the clock
# gate cell.
[[extra_bench]]
top = "fde_tb"
files = ["tb/fde_tb.sv", "tb/fde_gate_check.sv", "tb/fde_sram_gate_check.sv"]
timescale = "1ns/1ps"
plusargs = [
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
  "+test=restart_requests",
]

# the workload's power that the power plan of release 2.0 predicts with the SRAM clock gates
[[goal]]
figure = "power_mw"
max = 28.4
