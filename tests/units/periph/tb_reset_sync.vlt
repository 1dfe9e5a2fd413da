`verilator_config

// the testbench watches the synchronized reset for a change away from a clock edge
lint_off -rule SYNCASYNCNET -file "*tb_reset_sync.sv"
