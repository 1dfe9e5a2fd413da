include = ["signoff/fde_engine.limits.toml", "signoff/fde_engine.common.toml"]
design = "build/eco/restart/src/design.json"

[files]
synth = "build/eco/restart/1_synth/netlist.v"
def = "build/eco/restart/flow/5_final.def"
gds = "build/eco/restart/flow/5_final.gds"

# the gate check of release 1.1 on the patched copy, with the two runs of the restart
[[extra_bench]]
top = "fde_tb"
files = ["build/eco/restart/src/tb/fde_tb.sv", "build/eco/restart/src/tb/fde_gate_check.sv"]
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

# the restart request is set from the crossing's copy as staging is, under the same take
[[crossing]]
scheme = "qualified"
from = ["u_ring.config_data"]
to = ["u_config_cdc.restart_request"]
reason = "the configuration copy is held stable from the request until the acknowledge returns, and the core sets its restart request from its top bit only while its synchronized request is high, in the cycle that loads staging"

# The ECO changes the logic by function, so netlist and logic are not kept: registers take new
# next states through new gates, and new registers are added. base_layers is not kept because the
# new cells and buffers take sites that held fill, and fill is laid again around them.
[frozen]
start = "build/flow/10_final.def"
keep = ["pins", "outline", "ports", "pin_order", "placement", "clock_tree"]
reason = "the patch removes the gates and registers that the new logic leaves without loads, and its new registers are sinks of the clock tree"
# begin except
# written by scripts/frozen_except.py (make eco-frozen-except) from the ECO's patch: the gates and
# registers that it removes (32) leave the placement, and the registers that it adds (5)
# join the clock tree
except = [
  "_058909_",
  "_058910_",
  "_059029_",
  "_063410_",
  "_063428_",
  "_072326_",
  "_072411_",
  "_077735_",
  "_077935_",
  "_077936_",
  "_077940_",
  "_077941_",
  "_077944_",
  "_077945_",
  "_090501_",
  "_090502_",
  "_090503_",
  "_090702_",
  "_090736_",
  "_090739_",
  "_090740_",
  "_090766_",
  "_091449_",
  "_091450_",
  "_091452_",
  "_091453_",
  "_093931_",
  "_093964_",
  "hold9444",
  "hold9717",
  "u_config_cdc.in_force[50]$_SDFFE_PP0P_",
  "u_config_cdc.restart_request$_SDFFE_PP0P_",
  "u_config_cdc.staging[50]$_SDFFE_PP0P_",
  "u_ring.config_data[50]$_DFFE_PP_",
  "u_ring.held[50]$_SDFFE_PP0P_",
  "u_sequencer.period[0]$_SDFFE_PP0P_",
  "u_sequencer.period[1]$_SDFFE_PP0P_",
]
# end except

# the size of the change as the plan predicts it
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 100

[[goal]]
figure = "nets_rerouted"
max = 1500
