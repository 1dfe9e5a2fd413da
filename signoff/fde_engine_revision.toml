include = ["signoff/fde_engine.limits.toml", "signoff/fde_engine.common.toml"]
design = "build/eco/revision/src/design.json"

[files]
synth = "build/eco/revision/1_synth/netlist.v"
def = "build/eco/revision/flow/revision.def"
gds = "build/eco/revision/flow/revision.gds"

# the gate bench of the base on the patched copy, whose testbench expects the new revision
[[extra_bench]]
top = "fde_tb"
files = ["build/eco/revision/src/tb/fde_tb.sv", "build/eco/revision/src/tb/fde_gate_check.sv", "build/eco/revision/src/tb/fde_sram_gate_check.sv"]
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

# A revision change moves one V1 via of each changed bit and shortens its M2 wire, so the netlist
# and logic are not kept: the buffer of each changed bit takes the other tie's output. layers names
# the layers held unchanged. M1 is not among them because the check counts a via on both of its
# metals, though the M1 enclosure of VIA12 lies inside the tie and buffer pins.
[frozen]
start = "build/flow/10_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change on the base layers of release 2.1: the revision's buffer inputs move from one tie to the other in V1 and M2, and no cell is added, removed or moved"

# the size of the change: two nets for each changed bit
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 8
