include = ["signoff/fde_engine.limits.toml", "signoff/fde_engine.common.toml"]
design = "build/eco/restart/src/design.json"

[files]
synth = "build/eco/restart/1_synth/netlist.v"
def = "build/eco/restart/flow/5_final.def"
gds = "build/eco/restart/flow/5_final.gds"

# The ECO changes the logic by function, so netlist and logic are not kept: registers take new
# next states through new gates, and new registers are added. base_layers is not kept because the
# new cells and buffers take sites that held fill, and fill is laid again around them.
[frozen]
start = "build/flow/10_final.def"
keep = ["pins", "outline", "ports", "pin_order", "placement", "clock_tree"]
reason = "the patch removes the gates and registers that the new logic leaves without loads, and its new registers are sinks of the clock tree"
# begin except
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
