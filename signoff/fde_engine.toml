include = "signoff/fde_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth/netlist.v"
def = "build/flow/10_final.def"
gds = "build/flow/10_final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# each SRAM macro dissipates 3 mW for the drop analysis, as the requirements state
[power]
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_64x64 = 3.0

[[mode]]
name = "func"
sdc = ["constraints/fde_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fde_engine.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis; the RTL has the scan ports with scan_out tied low"

# scan ports have no budget in the specification: they take the budgets of the interface
# whose clock they shift on, in both modes
[[timing.port]]
name = "scan_in[15]"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[15]"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 1.0]

# in shift mode the functional ports keep their functional budgets
[[timing.port]]
name = "win_*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "sym_*"
modes = ["shift"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
