TOP := fde_engine
THREADS := 8
LANES ?=
FLOW_DIR := build/flow
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PACKAGE := $(if $(LANES),$(FLOW_DIR)/lanes_$(LANES)/fde_pkg.sv,rtl/fde_pkg.sv)
PACKAGES := $(filter-out rtl/fde_pkg.sv,$(sort $(wildcard rtl/*_pkg.sv)))
RTL := $(PACKAGE) $(PACKAGES) $(filter-out rtl/fde_pkg.sv $(PACKAGES),$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/platform.tcl flow/settings.tcl

.DELETE_ON_ERROR:
.PHONY: synth floorplan place ci-flow equivalence check-floorplan check-floorplan-fails FORCE

synth: $(FLOW_DIR)/1_synth/netlist.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/5_place.odb
equivalence: $(FLOW_DIR)/equivalence.pass
ci-flow: place check-floorplan check-floorplan-fails equivalence

# another lane count builds from a copy of the package
$(FLOW_DIR)/lanes_%/fde_pkg.sv: rtl/fde_pkg.sv
	@mkdir -p $(@D)
	sed -E 's/(parameter int LANES = )[0-9]+;/\1$*;/' $< > $@
	grep -q 'parameter int LANES = $*;' $@

# a stage runs again only when the contents of its inputs change
define hash_inputs
	@mkdir -p $(@D)
	@(echo "LANES=$(LANES)"; sha256sum $(1)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/1_synth.inputs: FORCE | $(PACKAGE)
	$(call hash_inputs,$(RTL) $(CONSTRAINTS) tools/synth.tcl tools/flow.mk)

$(FLOW_DIR)/2_floorplan.inputs: FORCE | $(FLOW_DIR)/1_synth/netlist.v
	$(call hash_inputs,$(FLOW_DIR)/1_synth/netlist.v $(CONSTRAINTS) $(FLOW_COMMON) flow/2_floorplan.tcl)

$(FLOW_DIR)/3_scan_swap.inputs: FORCE | $(FLOW_DIR)/2_floorplan.odb
	$(call hash_inputs,$(FLOW_DIR)/2_floorplan.odb $(FLOW_COMMON) flow/3_scan_swap.tcl)

$(FLOW_DIR)/4_pdn.inputs: FORCE | $(FLOW_DIR)/3_scan_swap.odb
	$(call hash_inputs,$(FLOW_DIR)/3_scan_swap.odb $(FLOW_COMMON) flow/4_pdn.tcl)

$(FLOW_DIR)/5_place.inputs: FORCE | $(FLOW_DIR)/4_pdn.odb
	$(call hash_inputs,$(FLOW_DIR)/4_pdn.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/5_place.tcl)

include tools/flow.mk

# floorplan and scan targets held against the placed design
check-floorplan: $(FLOW_DIR)/5_place.odb
	DEF=$(FLOW_DIR)/5_place.def openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# the same check must reject a rotated macro and a pin on the wrong edge
check-floorplan-fails: $(FLOW_DIR)/5_place.odb
	DEF=$(FLOW_DIR)/5_place.def OUT=$(FLOW_DIR)/tests/bad_floorplan.def openroad -exit -no_init scripts/make_bad_floorplan.tcl
	! DEF=$(FLOW_DIR)/tests/bad_floorplan.def openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_DIR)/tests/bad_floorplan.log 2>&1
	grep -q 'FAIL macro .*orientation R90' $(FLOW_DIR)/tests/bad_floorplan.log
	grep -q 'FAIL pin win_data\[0\]' $(FLOW_DIR)/tests/bad_floorplan.log
	@echo "check_floorplan rejects the bad floorplan"

# the project's tests, as CI runs them
.PHONY: test test-model test-units test-bench signoff-function signoff-early

test: test-model test-units test-bench signoff-function ci-flow signoff-early

test-model:
	python3 -m pytest -q -p no:cacheprovider tests/model tests/schedule

test-units:
	sh tests/units/core/run.sh
	sh tests/units/periph/run.sh

test-bench:
	sh tests/run_bench.sh

# bench and mutants on the RTL; each signoff run gets its own folder, which it empties
signoff-function:
	signoff run signoff/fde_engine.toml --only lock,design,bench,mutants --out build/signoff/function

signoff-early: $(FLOW_DIR)/5_place.odb
	signoff run signoff/fde_engine.toml --early $(FLOW_DIR)/5_place.def --out build/signoff/early
