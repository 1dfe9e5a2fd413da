`verilator_config

// the package serves every unit, so any one unit leaves most of it unused
lint_off -rule UNUSEDPARAM -file "*fde_pkg.sv"
