GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck

# the routed repair of the ECO stage is the router's own command
export ROUTED_REPAIR := tools/hooks/routed_repair.tcl

# laypnr's tree builder spends skew on timing unless it is bounded; the slew aim at the slow corner is
# the 60 ps that clock pins may have at the typical one
export CTS_ARGS := -max_skew 30 -max_slew 60

PLATFORM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACROS := fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64
EQ_LIBS := $(foreach vt,LVT SLVT,$(foreach lib,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,$(PLATFORM_LIBS)/asap7sc7p5t_$(lib))) \
           $(foreach macro,$(MACROS),$(PLATFORM_LIBS)/$(macro).lib)

# laypnr runs one stage script from the repository root
define run_stage
	@mkdir -p $(FLOW_DIR)/logs
	RESULTS_DIR=$(FLOW_DIR) $(LAYPNR) -threads $(THREADS) -exit $(1) > $(FLOW_DIR)/logs/$(2).log 2>&1 || (tail -20 $(FLOW_DIR)/logs/$(2).log; exit 1)
endef

$(FLOW_DIR)/1_synth/netlist.v: $(FLOW_DIR)/1_synth.inputs
	@mkdir -p $(FLOW_DIR)/logs $(@D)
	rm -rf $(@D)/hints
	SYNTH_DIR=$(@D) MACROS="$(MACROS)" THREADS=$(THREADS) TOP=$(TOP) RTL_FILES="$(RTL)" \
	  SYNTH_SDC=constraints/fde_engine.func.sdc \
	  $(GATESYN) tools/synth.tcl > $(FLOW_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/1_synth.log; exit 1)
	grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(FLOW_DIR)/logs/1_synth.log

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.inputs
	$(call run_stage,flow/2_floorplan.tcl,2_floorplan)

$(FLOW_DIR)/3_scan_swap.odb: $(FLOW_DIR)/3_scan_swap.inputs
	$(call run_stage,flow/3_scan_swap.tcl,3_scan_swap)

$(FLOW_DIR)/4_pdn.odb: $(FLOW_DIR)/4_pdn.inputs
	$(call run_stage,flow/4_pdn.tcl,4_pdn)

$(FLOW_DIR)/5_global_place.odb: $(FLOW_DIR)/5_global_place.inputs
	$(call run_stage,flow/5_global_place.tcl,5_global_place)

$(FLOW_DIR)/5_spares.odb: $(FLOW_DIR)/5_spares.inputs
	$(call run_stage,flow/5_spares.tcl,5_spares)
	cat $(FLOW_DIR)/reports/5_spares.txt

$(FLOW_DIR)/5_place.odb: $(FLOW_DIR)/5_place.inputs
	$(call run_stage,flow/5_place.tcl,5_place)
	cat $(FLOW_DIR)/reports/5_place_cells.txt $(FLOW_DIR)/reports/5_place_timing.txt

# equivalence of the placed netlist with the RTL, scan held off and scan outputs left out
$(FLOW_DIR)/equivalence.inputs: FORCE | $(FLOW_DIR)/5_place.odb
	$(call hash_inputs,$(FLOW_DIR)/5_place.odb $(RTL) tools/eqcheck.yaml tools/flow.mk scripts/netlist_without_scan_out.tcl)

EQ_DIR = $(realpath $(FLOW_DIR))/eqcheck
$(FLOW_DIR)/equivalence.pass: $(FLOW_DIR)/equivalence.inputs
	rm -rf $(FLOW_DIR)/eqcheck $@
	mkdir -p $(FLOW_DIR)/eqcheck/in
	$(GATESYN) ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL) > $(FLOW_DIR)/logs/eqcheck_ref.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/eqcheck_ref.log; exit 1)
	RESULTS_DIR=$(FLOW_DIR) NETLIST=$(EQ_DIR)/in/net.v $(LAYPNR) -exit scripts/netlist_without_scan_out.tcl > $(FLOW_DIR)/logs/eqcheck_netlist.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/logs/eqcheck_netlist.log; exit 1)
	cp -r $(FLOW_DIR)/1_synth/hints $(EQ_DIR)/in/hints
	sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))|' -e 's|@TOP@|$(TOP)|g' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > ../logs/eqcheck.log 2>&1 || (tail -30 ../logs/eqcheck.log; exit 1)
	tail -5 $(FLOW_DIR)/logs/eqcheck.log
	touch $@

comma := ,
space := $(subst ,, )

$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/6_cts.inputs
	$(call run_stage,flow/6_cts.tcl,6_cts)
	cat $(FLOW_DIR)/reports/6_cts_timing.txt

$(FLOW_DIR)/7_global_route.odb: $(FLOW_DIR)/7_global_route.inputs
	$(call run_stage,flow/7_global_route.tcl,7_global_route)
	cat $(FLOW_DIR)/reports/7_global_route_timing.txt

$(FLOW_DIR)/8_route.odb: $(FLOW_DIR)/8_route.inputs
	$(call run_stage,flow/8_detail_route.tcl,8_route)

$(FLOW_DIR)/9_eco.odb: $(FLOW_DIR)/9_eco.inputs
	$(call run_stage,flow/9_eco.tcl,9_eco)
	cat $(FLOW_DIR)/reports/9_eco_timing.txt

$(FLOW_DIR)/10_final.odb: $(FLOW_DIR)/10_final.inputs
	$(call run_stage,flow/10_final.tcl,10_final)
	cat $(FLOW_DIR)/reports/10_final_timing.txt

# laypnr writes each hand-off view from the final database in a session of its own
define write_view
	@mkdir -p $(VIEWS_DIR)/work
	$(2) $(LAYPNR) -threads $(THREADS) -exit $(1) > $(VIEWS_DIR)/work/$(3).log 2>&1 || (tail -20 $(VIEWS_DIR)/work/$(3).log; exit 1)
endef
