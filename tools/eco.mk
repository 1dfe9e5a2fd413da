# synthesis of the revision copy, with the script of the base and the copy's RTL
$(REVISION_DIR)/1_synth/netlist.v: $(REVISION_DIR)/1_synth.inputs
	@mkdir -p $(REVISION_DIR)/logs $(@D)
	rm -rf $(@D)/hints
	SYNTH_DIR=$(@D) MACROS="$(MACROS)" THREADS=$(THREADS) TOP=$(TOP) RTL_FILES="$(REVISION_RTL)" \
	  SYNTH_SDC=constraints/fde_engine.func.sdc \
	  $(GATESYN) tools/synth.tcl > $(REVISION_DIR)/logs/1_synth.log 2>&1 || (tail -20 $(REVISION_DIR)/logs/1_synth.log; exit 1)
	grep -E '^Note: \[(FLOW-040|PROOF-001)\]' $(REVISION_DIR)/logs/1_synth.log

# laypnr runs the revision stage on a start database, with the file that holds the constant, into a folder
# of its own that holds logs/
define revision_stage
RESULTS_DIR=$(3) START_DB=$(1) REVISION_RTL=$(2) $(LAYPNR) -threads $(THREADS) -exit flow/eco_revision.tcl > $(3)/logs/revision.log 2>&1
endef

$(REVISION_FLOW)/revision.odb: $(REVISION_FLOW)/revision.inputs
	@mkdir -p $(REVISION_FLOW)/logs
	$(call revision_stage,$(REVISION_START).odb,$(REVISION_SRC)/rtl/fde_revision.sv,$(REVISION_FLOW)) || (tail -20 $(REVISION_FLOW)/logs/revision.log; exit 1)
	grep '^revision:' $(REVISION_FLOW)/logs/revision.log
	cat $(REVISION_FLOW)/reports/revision_timing.txt
