include = ["signoff/fde_engine.limits.toml", "signoff/fde_engine.common.toml"]
design = "design.json"

[files]
synth = "build/flow/1_synth/netlist.v"
def = "build/flow/10_final.def"
gds = "build/flow/10_final.gds"
