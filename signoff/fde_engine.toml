include = "signoff/fde_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth/netlist.v"
def = "build/flow/5_place.def"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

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
