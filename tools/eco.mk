# synthesis of the patched copy, as for release 1.1 but from the copy's RTL
$(ECO_DIR)/1_synth/netlist.v: $(ECO_DIR)/1_synth.inputs
	@mkdir -p $(ECO_DIR)/logs $(@D)
	rm -rf $(@D)/hints
	SYNTH_DIR=$(@D) MACROS="$(MACROS)" THREADS=$(THREADS) TOP=$(TOP) RTL_FILES="$(ECO_RTL)" \
	  SYNTH_SDC=constraints/fde_engine.func.sdc \
	  $(GATESYN) tools/synth.tcl > $(ECO_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(ECO_DIR)/logs/1_synth.log; exit 1)
	grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(ECO_DIR)/logs/1_synth.log

# the routed repair of the ECO stage is the router's own command
export ECO_REPAIR := tools/hooks/eco_repair.tcl

# laypnr runs each ECO stage from the repository root, on the database of the stage before
define run_eco_stage
	@mkdir -p $(ECO_FLOW)/logs
	RESULTS_DIR=$(ECO_FLOW) START_DB=$(ECO_START).odb START_SPEF=$(ECO_START).spef PATCH=$(ECO_FLOW)/patch.txt $(LAYPNR) -threads $(THREADS) -exit $(1) \
	  > $(ECO_FLOW)/logs/$(2).log 2>&1 || (tail -20 $(ECO_FLOW)/logs/$(2).log; exit 1)
endef

$(ECO_FLOW)/1_patch.odb: $(ECO_FLOW)/1_patch.inputs
	$(call run_eco_stage,flow/eco_restart_1_patch.tcl,1_patch)
	grep '^eco:' $(ECO_FLOW)/logs/1_patch.log

# the patched netlist against the patched RTL, as for the placed netlist of release 1.1
ECO_EQ_DIR = $(realpath $(ECO_FLOW))/eqcheck
$(ECO_FLOW)/equivalence.pass: $(ECO_FLOW)/equivalence.inputs
	rm -rf $(ECO_FLOW)/eqcheck $@
	mkdir -p $(ECO_FLOW)/eqcheck/in
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(ECO_EQ_DIR)/in/ref.findings -o $(ECO_EQ_DIR)/in/ref.v $(ECO_RTL) > $(ECO_FLOW)/logs/eqcheck_ref.log 2>&1 \
	  || (tail -20 $(ECO_FLOW)/logs/eqcheck_ref.log; exit 1)
	cp $(ECO_FLOW)/1_patch_proof.v $(ECO_EQ_DIR)/in/net.v
	cp -r $(ECO_DIR)/1_synth/hints $(ECO_EQ_DIR)/in/hints
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))|' -e 's|@TOP@|$(TOP)|g' tools/eqcheck.yaml > $(ECO_EQ_DIR)/job.yaml
	cd $(ECO_EQ_DIR) && $(EQCHECK) --config job.yaml > ../logs/eqcheck.log 2>&1 || (tail -30 ../logs/eqcheck.log; exit 1)
	tail -5 $(ECO_FLOW)/logs/eqcheck.log
	touch $@

$(ECO_FLOW)/2_place.odb: $(ECO_FLOW)/2_place.inputs
	$(call run_eco_stage,flow/eco_restart_2_place.tcl,2_place)
	cat $(ECO_FLOW)/reports/2_place.txt

$(ECO_FLOW)/3_route.odb: $(ECO_FLOW)/3_route.inputs
	$(call run_eco_stage,flow/eco_restart_3_route.tcl,3_route)

$(ECO_FLOW)/4_repair.odb: $(ECO_FLOW)/4_repair.inputs
	$(call run_eco_stage,flow/eco_restart_4_repair.tcl,4_repair)
	cat $(ECO_FLOW)/reports/4_repair_timing.txt

$(ECO_FLOW)/5_final.odb: $(ECO_FLOW)/5_final.inputs
	$(call run_eco_stage,flow/eco_restart_5_final.tcl,5_final)
	cat $(ECO_FLOW)/reports/5_final_timing.txt
	tail -1 $(ECO_FLOW)/reports/5_final_clock_pins.txt
