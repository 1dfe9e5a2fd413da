# synthesis of the patched copy, as for release 1.1 but from the copy's RTL
$(ECO_DIR)/1_synth/netlist.v: $(ECO_DIR)/1_synth.inputs
	@mkdir -p $(ECO_DIR)/logs $(@D)
	rm -rf $(@D)/hints
	SYNTH_DIR=$(@D) MACROS="$(MACROS)" THREADS=$(THREADS) TOP=$(TOP) RTL_FILES="$(ECO_RTL)" \
	  SYNTH_SDC=constraints/fde_engine.func.sdc \
	  $(GATESYN) tools/synth.tcl > $(ECO_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(ECO_DIR)/logs/1_synth.log; exit 1)
	grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(ECO_DIR)/logs/1_synth.log
