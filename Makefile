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
.PHONY: synth floorplan spares place cts global-route route gds picture signoff ci-flow equivalence check-floorplan check-floorplan-fails FORCE

synth: $(FLOW_DIR)/1_synth/netlist.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
spares: $(FLOW_DIR)/5_spares.odb
place: $(FLOW_DIR)/5_place.odb
cts: $(FLOW_DIR)/6_cts.odb
global-route: $(FLOW_DIR)/7_global_route.odb
route: $(FLOW_DIR)/10_final.odb
gds: $(FLOW_DIR)/10_final.gds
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
	@(echo "LANES=$(LANES)$(if $(2), $(2))"; sha256sum $(1)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/1_synth.inputs: FORCE | $(PACKAGE)
	$(call hash_inputs,$(RTL) $(CONSTRAINTS) flow/settings.tcl tools/synth.tcl tools/flow.mk)

$(FLOW_DIR)/2_floorplan.inputs: FORCE | $(FLOW_DIR)/1_synth/netlist.v
	$(call hash_inputs,$(FLOW_DIR)/1_synth/netlist.v $(CONSTRAINTS) $(FLOW_COMMON) flow/2_floorplan.tcl)

$(FLOW_DIR)/3_scan_swap.inputs: FORCE | $(FLOW_DIR)/2_floorplan.odb
	$(call hash_inputs,$(FLOW_DIR)/2_floorplan.odb $(FLOW_COMMON) flow/3_scan_swap.tcl)

$(FLOW_DIR)/4_pdn.inputs: FORCE | $(FLOW_DIR)/3_scan_swap.odb
	$(call hash_inputs,$(FLOW_DIR)/3_scan_swap.odb $(FLOW_COMMON) flow/4_pdn.tcl)

$(FLOW_DIR)/5_global_place.inputs: FORCE | $(FLOW_DIR)/4_pdn.odb
	$(call hash_inputs,$(FLOW_DIR)/4_pdn.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/5_global_place.tcl)

$(FLOW_DIR)/5_spares.inputs: FORCE | $(FLOW_DIR)/5_global_place.odb
	$(call hash_inputs,$(FLOW_DIR)/5_global_place.odb $(FLOW_COMMON) flow/5_spares.tcl)

$(FLOW_DIR)/5_place.inputs: FORCE | $(FLOW_DIR)/5_spares.odb
	$(call hash_inputs,$(FLOW_DIR)/5_spares.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/5_place.tcl)

FLOW_CLOCKED := $(FLOW_COMMON) flow/clocked_timing.tcl

$(FLOW_DIR)/6_cts.inputs: FORCE | $(FLOW_DIR)/5_place.odb
	$(call hash_inputs,$(FLOW_DIR)/5_place.odb $(CONSTRAINTS) $(FLOW_CLOCKED) flow/6_cts.tcl,CTS_ARGS=$(CTS_ARGS))

$(FLOW_DIR)/7_global_route.inputs: FORCE | $(FLOW_DIR)/6_cts.odb
	$(call hash_inputs,$(FLOW_DIR)/6_cts.odb $(CONSTRAINTS) $(FLOW_CLOCKED) flow/7_global_route.tcl)

$(FLOW_DIR)/8_route.inputs: FORCE | $(FLOW_DIR)/7_global_route.odb
	$(call hash_inputs,$(FLOW_DIR)/7_global_route.odb $(CONSTRAINTS) $(FLOW_CLOCKED) flow/8_detail_route.tcl)

$(FLOW_DIR)/9_eco.inputs: FORCE | $(FLOW_DIR)/8_route.odb
	$(call hash_inputs,$(FLOW_DIR)/8_route.odb $(CONSTRAINTS) $(FLOW_CLOCKED) flow/9_eco.tcl tools/hooks/routed_repair.tcl)

$(FLOW_DIR)/10_final.inputs: FORCE | $(FLOW_DIR)/9_eco.odb
	$(call hash_inputs,$(FLOW_DIR)/9_eco.odb $(CONSTRAINTS) $(FLOW_CLOCKED) flow/10_final.tcl)

include tools/flow.mk

# stream: the kit's cell layouts merged into the routed DEF; the SRAM macros have no layout and stay empty cells
$(FLOW_DIR)/10_final.gds: $(FLOW_DIR)/10_final.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(FLOW_DIR)/10_final.def $@ > $(FLOW_DIR)/logs/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/gds.log; exit 1)
	tail -3 $(FLOW_DIR)/logs/gds.log

# layout picture of the routed block
picture: $(FLOW_DIR)/10_final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/10_final.def PNG=runs/layout_routing.png openroad -exit -no_init -threads $(THREADS) scripts/layout_picture.tcl

# worst path of every path group in each mode, setup at SS and hold at FF, on the final DEF and SPEF as they
# stand, so that this does not start a layout run; a missing file fails the script
.PHONY: paths
PATHS_DIR := build/paths

paths:
	@mkdir -p $(PATHS_DIR)
	for mode in func shift; do \
	  MODE=$$mode DEF=$(FINAL).def SPEF=$(FINAL).spef OUT=$(PATHS_DIR) openroad -exit -no_init -threads $(THREADS) scripts/report_paths.tcl \
	    > $(PATHS_DIR)/$$mode.log 2>&1 || { grep -E '^(FAIL|Error)' $(PATHS_DIR)/$$mode.log; exit 1; }; \
	  sed -n "/^$$mode ss:/,/^report_paths/p" $(PATHS_DIR)/$$mode.log; \
	done

# register file reads by port, the coefficient word's two paths and the read nets' lengths, at placement on
# estimated wires and on the final DEF and SPEF as they stand
.PHONY: regfile-figures

regfile-figures:
	@mkdir -p $(PATHS_DIR)
	DEF=$(PLACED).def OUT=$(PATHS_DIR)/regfile_placed.txt openroad -exit -no_init -threads $(THREADS) scripts/report_regfile.tcl \
	  > $(PATHS_DIR)/regfile_placed.log 2>&1 || { grep -E '^(FAIL|Error)' $(PATHS_DIR)/regfile_placed.log; exit 1; }
	DEF=$(FINAL).def SPEF=$(FINAL).spef OUT=$(PATHS_DIR)/regfile_final.txt openroad -exit -no_init -threads $(THREADS) scripts/report_regfile.tcl \
	  > $(PATHS_DIR)/regfile_final.log 2>&1 || { grep -E '^(FAIL|Error)' $(PATHS_DIR)/regfile_final.log; exit 1; }
	cat $(PATHS_DIR)/regfile_placed.txt $(PATHS_DIR)/regfile_final.txt

# clock insertion delay at the registers, SRAM clock pins and port registers of both clocks at SS and FF, and the
# port paths' setup slack at SS and hold slack at FF, on the final DEF and SPEF as they stand
.PHONY: clock-figures clock-figures-fails

clock-figures:
	@mkdir -p $(PATHS_DIR)
	DEF=$(FINAL).def SPEF=$(FINAL).spef OUT=$(PATHS_DIR) openroad -exit -no_init -threads $(THREADS) scripts/report_clocks.tcl \
	  > $(PATHS_DIR)/clocks.log 2>&1 || { grep -E '^(FAIL|Error|Signal)' $(PATHS_DIR)/clocks.log; exit 1; }
	cat $(PATHS_DIR)/clocks.txt

# the report must fail without parasitics and with ring_clk defined on the ring reset pin, where it reaches no
# register (a virtual clock would stop the constraints before the report)
CLOCK_FAULTS := $(PATHS_DIR)/faults

clock-figures-fails:
	@mkdir -p $(CLOCK_FAULTS)
	! DEF=$(FINAL).def SPEF=$(CLOCK_FAULTS)/missing.spef OUT=$(CLOCK_FAULTS) openroad -exit -no_init scripts/report_clocks.tcl \
	  > $(CLOCK_FAULTS)/missing_spef.log 2>&1
	grep -q '^FAIL no file .*missing.spef' $(CLOCK_FAULTS)/missing_spef.log
	sed 's/^\(create_clock -name ring_clk .*\)\[get_ports ring_clk\]$$/\1[get_ports ring_rst_n]/' constraints/fde_engine.func.sdc \
	  > $(CLOCK_FAULTS)/fde_engine.func.sdc
	! cmp -s constraints/fde_engine.func.sdc $(CLOCK_FAULTS)/fde_engine.func.sdc
	cp constraints/fde_engine.sdc $(CLOCK_FAULTS)/fde_engine.sdc
	! DEF=$(FINAL).def SPEF=$(FINAL).spef SDC=$(CLOCK_FAULTS)/fde_engine.func.sdc OUT=$(CLOCK_FAULTS) \
	  openroad -exit -no_init -threads $(THREADS) scripts/report_clocks.tcl > $(CLOCK_FAULTS)/no_register.log 2>&1
	grep -q '^FAIL clock ring_clk has no register' $(CLOCK_FAULTS)/no_register.log
	@echo "report_clocks rejects the missing parasitics and the clock without registers"

# the whole sign-off on the routed block, the project's own checks and the metal-only trial of revision 1 on
# a copy of the routed block, outside CI; the sign-off can take an hour and 36 GB, and the checks and the trial
# run even when it fails. The sign-off stays on a line of its own, since
# make runs every line that holds $(MAKE) even under -n.
signoff: gds
	@mkdir -p build/signoff
	rm -f build/signoff/*.failed
	signoff run signoff/fde_engine.toml -j $(THREADS) --out build/signoff/full --record || touch build/signoff/full.failed
	$(MAKE) checks || touch build/signoff/checks.failed
	$(MAKE) signoff-metal-trial metal-trial-fails || touch build/signoff/metal_trial.failed
	ls build/signoff/*.failed 2>/dev/null; test -z "$$(ls build/signoff/*.failed 2>/dev/null)"

# floorplan and scan targets held against the placed design
check-floorplan: $(FLOW_DIR)/5_place.odb
	DEF=$(FLOW_DIR)/5_place.def openroad -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

# the same check must reject a rotated macro, a pin on the wrong edge and an inverter of the dont-use list
check-floorplan-fails: $(FLOW_DIR)/5_place.odb
	DEF=$(FLOW_DIR)/5_place.def OUT=$(FLOW_DIR)/tests/bad_floorplan.def openroad -exit -no_init scripts/make_bad_floorplan.tcl
	! DEF=$(FLOW_DIR)/tests/bad_floorplan.def openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_DIR)/tests/bad_floorplan.log 2>&1
	grep -q 'FAIL macro .*orientation R90' $(FLOW_DIR)/tests/bad_floorplan.log
	grep -q 'FAIL pin win_data\[0\]' $(FLOW_DIR)/tests/bad_floorplan.log
	grep -q 'FAIL dont-use cells in the netlist: 1$$' $(FLOW_DIR)/tests/bad_floorplan.log
	sed -E 's/^DIEAREA \( 0 0 \) \( [0-9]+ /DIEAREA ( 0 0 ) ( 180000 /' $(FLOW_DIR)/5_place.def > $(FLOW_DIR)/tests/wide_die.def
	! DEF=$(FLOW_DIR)/tests/wide_die.def openroad -exit -no_init scripts/check_floorplan.tcl > $(FLOW_DIR)/tests/wide_die.log 2>&1
	grep -q 'FAIL outline 180.000 x 136.350 um, the frozen 177.255 x 136.350 um' $(FLOW_DIR)/tests/wide_die.log
	@echo "check_floorplan rejects the bad floorplan, the dont-use inverter and the die off the frozen outline"

# the project's tests, as CI runs them
.PHONY: test test-model test-units test-bench signoff-function signoff-early

test: test-model test-units test-units-fails test-bench check-gate-fails signoff-function ci-flow signoff-early

test-model:
	python3 -m pytest -q -p no:cacheprovider tests/model tests/schedule

test-units:
	sh tests/units/core/run.sh
	sh tests/units/periph/run.sh

# the ring unit test must reject a capture whose revision is not the one expected
.PHONY: test-units-fails

test-units-fails: test-units
	! build/periph/obj_tb_ring_cdc/Vtb_ring_cdc +phase_ps=3142 +revision=1 > build/periph/wrong_revision.log 2>&1
	grep -q '^mismatch .*: capture in the first cycle after ring reset is 0000000000000000, expected 1000000000000000' build/periph/wrong_revision.log
	@echo "the ring unit test rejects revision 0 where 1 is expected"

test-bench:
	sh tests/run_bench.sh

# bench, coverage and mutants on the RTL; each signoff run gets its own folder, which it empties
signoff-function:
	signoff run signoff/fde_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

signoff-early: $(FLOW_DIR)/5_place.odb
	signoff run signoff/fde_engine.toml --early $(FLOW_DIR)/5_place.def --out build/signoff/early

# the project's own checks of the final layout, beside the sign-off
.PHONY: checks check-scan check-scan-fails check-reset check-reset-fails check-layout check-layout-fails

CHECKS_DIR := build/checks
FINAL ?= $(FLOW_DIR)/10_final
PLACED ?= $(FLOW_DIR)/5_place
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

checks: check-scan check-scan-fails check-reset check-reset-fails check-layout check-layout-fails

# datapath and SRAM clock gates: the gate bench in four states on both netlists, and on copies of the
# synthesized netlist with the datapath gate or the coefficient gate renamed, which must fail because
# the checkers find the gates by name
.PHONY: check-gate check-gate-fails

GATE_DIR := $(CHECKS_DIR)/gate

SYNTH ?= $(FLOW_DIR)/1_synth/netlist.v
GATE_CONFIG ?= signoff/fde_engine.toml
GATE_RUNS ?= workload core_reset restart restart_requests

check-gate: $(SYNTH) $(FINAL).odb $(CHECKS_DIR)/cells.v
	RUNS="$(GATE_RUNS)" CONFIG=$(GATE_CONFIG) sh scripts/check_gate.sh netlist $(GATE_DIR)/synth $(SYNTH) $(CHECKS_DIR)/cells.v
	RUNS="$(GATE_RUNS)" CONFIG=$(GATE_CONFIG) sh scripts/check_gate.sh netlist $(GATE_DIR)/final $(FINAL).v $(CHECKS_DIR)/cells.v
	sed 's/\\u_datapath_gate\.u_icg /\\u_slot_gate.u_icg /' $(SYNTH) > $(GATE_DIR)/renamed.v
	! cmp -s $(SYNTH) $(GATE_DIR)/renamed.v
	! RUNS=workload CONFIG=$(GATE_CONFIG) sh scripts/check_gate.sh netlist $(GATE_DIR)/renamed $(GATE_DIR)/renamed.v $(CHECKS_DIR)/cells.v > $(GATE_DIR)/renamed.log 2>&1
	grep -q 'ERROR cycle 0: 0 clock gate cells under u_datapath_gate' $(GATE_DIR)/renamed/workload.log
	sed 's/u_coef_sram\.u_clock_gate\.u_icg /u_coef_sram.u_macro_gate.u_icg /' $(SYNTH) > $(GATE_DIR)/sram_renamed.v
	! cmp -s $(SYNTH) $(GATE_DIR)/sram_renamed.v
	! RUNS=workload CONFIG=$(GATE_CONFIG) sh scripts/check_gate.sh netlist $(GATE_DIR)/sram_renamed $(GATE_DIR)/sram_renamed.v $(CHECKS_DIR)/cells.v > $(GATE_DIR)/sram_renamed.log 2>&1
	grep -q 'ERROR cycle 0: 4 SRAM clock gate cells found, five expected, missing or repeated: u_coef_sram.u_clock_gate' $(GATE_DIR)/sram_renamed/workload.log
	@echo "the gate bench passes on both netlists and fails on a netlist whose datapath or coefficient gate has another name"

# the gate bench must pass on the RTL and fail with the datapath gate's test enable inverted, busy
# stuck at 1, the reset term inverted, the busy window one cycle longer or shorter, the expected edges
# one cycle early or late, and the gate under another name; and with each SRAM gate held open, the
# spectrum macros' clock taken around their gate, an unknown coefficient gate enable, the SRAM spans
# one cycle late or early, the coefficient gate and the input buffer macro under other names
check-gate-fails:
	@mkdir -p $(GATE_DIR)
	sh scripts/check_gate.sh rtl $(GATE_DIR)/rtl
	! sh scripts/check_gate.sh rtl $(GATE_DIR)/test_enable_inverted tests/gate/test_enable_inverted.patch > $(GATE_DIR)/test_enable_inverted.log 2>&1
	grep -q 'ERROR cycle 1264: datapath_clk gave 1222 edges outside its span, cycles 43 to 1264' $(GATE_DIR)/test_enable_inverted/workload.log
	grep -q 'ERROR cycle 5423: datapath_clk gave 1646 edges outside its span, cycles 3778 to 5423' $(GATE_DIR)/test_enable_inverted/core_reset.log
	! sh scripts/check_gate.sh rtl $(GATE_DIR)/busy_stuck tests/gate/busy_stuck.patch > $(GATE_DIR)/busy_stuck.log 2>&1
	grep -q 'ERROR cycle 1264: datapath_clk gave 1222 edges outside its span, cycles 43 to 1264' $(GATE_DIR)/busy_stuck/workload.log
	grep -q 'ERROR cycle 5423: datapath_clk gave 1646 edges outside its span, cycles 3778 to 5423' $(GATE_DIR)/busy_stuck/core_reset.log
	! sh scripts/check_gate.sh rtl $(GATE_DIR)/reset_term_inverted tests/gate/reset_term_inverted.patch > $(GATE_DIR)/reset_term_inverted.log 2>&1
	grep -q 'ERROR cycle 42: datapath_clk missed 39 edges of its span, cycles 4 to 42' $(GATE_DIR)/reset_term_inverted/workload.log
	grep -q 'ERROR cycle 6682: datapath_clk missed 49 edges of its span, cycles 6634 to 6682' $(GATE_DIR)/reset_term_inverted/core_reset.log
	! sh scripts/check_gate.sh rtl $(GATE_DIR)/busy_one_longer tests/gate/busy_one_longer.patch > $(GATE_DIR)/busy_one_longer.log 2>&1
	grep -q 'ERROR cycle 9082: datapath_clk gave 1 edge outside its span, cycles 9082 to 9082' $(GATE_DIR)/busy_one_longer/workload.log
	! sh scripts/check_gate.sh rtl $(GATE_DIR)/busy_one_shorter tests/gate/busy_one_shorter.patch > $(GATE_DIR)/busy_one_shorter.log 2>&1
	grep -q 'ERROR cycle 9081: datapath_clk missed 1 edge of its span, cycles 9081 to 9081' $(GATE_DIR)/busy_one_shorter/workload.log
	python3 -m model.gen_gate_spans --shift -1 --out $(GATE_DIR)/spans_early workload core_reset
	! SPANS=$(GATE_DIR)/spans_early sh scripts/check_gate.sh rtl $(GATE_DIR)/early > $(GATE_DIR)/early.log 2>&1
	grep -q 'ERROR cycle 1264: datapath_clk missed 1 edge of its span, cycles 1264 to 1264' $(GATE_DIR)/early/workload.log
	python3 -m model.gen_gate_spans --shift 1 --out $(GATE_DIR)/spans_late workload core_reset
	! SPANS=$(GATE_DIR)/spans_late sh scripts/check_gate.sh rtl $(GATE_DIR)/late > $(GATE_DIR)/late.log 2>&1
	grep -q 'ERROR cycle 1265: datapath_clk gave 1 edge outside its span, cycles 1265 to 1265' $(GATE_DIR)/late/workload.log
	! sh scripts/check_gate.sh rtl $(GATE_DIR)/gate_renamed tests/gate/gate_renamed.patch > $(GATE_DIR)/gate_renamed.log 2>&1
	grep -q 'ERROR cycle 0: 0 clock gate cells under u_datapath_gate' $(GATE_DIR)/gate_renamed/workload.log
	! sh scripts/check_gate.sh rtl $(GATE_DIR)/spectrum_gate_open tests/gate/spectrum_gate_open.patch > $(GATE_DIR)/spectrum_gate_open.log 2>&1
	grep -q 'ERROR cycle 1278: u_spec_sram_a.u_clock_gate gave 1275 edges outside its span, cycles 4 to 1278' $(GATE_DIR)/spectrum_gate_open/workload.log
	grep -q 'ERROR cycle 1278: u_spec_sram_b.u_clock_gate gave 1275 edges outside its span, cycles 4 to 1278' $(GATE_DIR)/spectrum_gate_open/workload.log
	! sh scripts/check_gate.sh rtl $(GATE_DIR)/coefficient_gate_open tests/gate/coefficient_gate_open.patch > $(GATE_DIR)/coefficient_gate_open.log 2>&1
	grep -q 'ERROR cycle 44: u_coef_sram.u_clock_gate gave 41 edges outside its span, cycles 4 to 44' $(GATE_DIR)/coefficient_gate_open/workload.log
	! sh scripts/check_gate.sh rtl $(GATE_DIR)/write_gate_open tests/gate/write_gate_open.patch > $(GATE_DIR)/write_gate_open.log 2>&1
	grep -q 'ERROR cycle 1202: u_input_sram.u_write_gate gave 1199 edges outside its span, cycles 4 to 1202' $(GATE_DIR)/write_gate_open/workload.log
	! sh scripts/check_gate.sh rtl $(GATE_DIR)/read_gate_open tests/gate/read_gate_open.patch > $(GATE_DIR)/read_gate_open.log 2>&1
	grep -q 'ERROR cycle 1267: u_input_sram.u_read_gate gave 1264 edges outside its span, cycles 4 to 1267' $(GATE_DIR)/read_gate_open/workload.log
	! sh scripts/check_gate.sh rtl $(GATE_DIR)/spectrum_gate_bypassed tests/gate/spectrum_gate_bypassed.patch > $(GATE_DIR)/spectrum_gate_bypassed.log 2>&1
	grep -q 'ERROR cycle 1278: u_spec_sram_a.u_clock_gate differed from the clock at the macro at 1275 edges, cycles 4 to 1278' $(GATE_DIR)/spectrum_gate_bypassed/workload.log
	! sh scripts/check_gate.sh rtl $(GATE_DIR)/coefficient_gate_unknown tests/gate/coefficient_gate_unknown.patch > $(GATE_DIR)/coefficient_gate_unknown.log 2>&1
	grep -q 'ERROR cycle 13977: u_coef_sram.u_clock_gate was unknown at 13974 edges, cycles 4 to 13977' $(GATE_DIR)/coefficient_gate_unknown/workload.log
	! PLUSARGS=+sram_gate_shift=1 sh scripts/check_gate.sh rtl $(GATE_DIR)/sram_late > $(GATE_DIR)/sram_late.log 2>&1
	grep -q 'ERROR cycle 1279: u_spec_sram_a.u_clock_gate gave 1 edge outside its span, cycles 1279 to 1279' $(GATE_DIR)/sram_late/workload.log
	grep -q 'ERROR cycle 1279: u_spec_sram_b.u_clock_gate gave 1 edge outside its span, cycles 1279 to 1279' $(GATE_DIR)/sram_late/workload.log
	grep -q 'ERROR cycle 45: u_coef_sram.u_clock_gate gave 1 edge outside its span, cycles 45 to 45' $(GATE_DIR)/sram_late/workload.log
	grep -q 'ERROR cycle 1203: u_input_sram.u_write_gate gave 1 edge outside its span, cycles 1203 to 1203' $(GATE_DIR)/sram_late/workload.log
	grep -q 'ERROR cycle 1268: u_input_sram.u_read_gate gave 1 edge outside its span, cycles 1268 to 1268' $(GATE_DIR)/sram_late/workload.log
	! PLUSARGS=+sram_gate_shift=-1 sh scripts/check_gate.sh rtl $(GATE_DIR)/sram_early > $(GATE_DIR)/sram_early.log 2>&1
	grep -q 'ERROR cycle 1278: u_spec_sram_a.u_clock_gate missed 1 edge of its span, cycles 1278 to 1278' $(GATE_DIR)/sram_early/workload.log
	grep -q 'ERROR cycle 1278: u_spec_sram_b.u_clock_gate missed 1 edge of its span, cycles 1278 to 1278' $(GATE_DIR)/sram_early/workload.log
	grep -q 'ERROR cycle 44: u_coef_sram.u_clock_gate missed 1 edge of its span, cycles 44 to 44' $(GATE_DIR)/sram_early/workload.log
	grep -q 'ERROR cycle 1202: u_input_sram.u_write_gate missed 1 edge of its span, cycles 1202 to 1202' $(GATE_DIR)/sram_early/workload.log
	grep -q 'ERROR cycle 1267: u_input_sram.u_read_gate missed 1 edge of its span, cycles 1267 to 1267' $(GATE_DIR)/sram_early/workload.log
	! sh scripts/check_gate.sh rtl $(GATE_DIR)/sram_gate_renamed tests/gate/sram_gate_renamed.patch > $(GATE_DIR)/sram_gate_renamed.log 2>&1
	grep -q 'ERROR cycle 0: 4 SRAM clock gate cells found, five expected, missing or repeated: u_coef_sram.u_clock_gate' $(GATE_DIR)/sram_gate_renamed/workload.log
	! sh scripts/check_gate.sh rtl $(GATE_DIR)/input_macro_renamed tests/gate/input_macro_renamed.patch > $(GATE_DIR)/input_macro_renamed.log 2>&1
	grep -q 'ERROR cycle 0: 3 SRAM macro ports found, five expected, missing or repeated: u_input_sram.u_macro write port u_input_sram.u_macro read port' $(GATE_DIR)/input_macro_renamed/workload.log
	@echo "the gate bench rejects the three open datapath gates, the busy window one cycle off at its end, the spans one cycle off and the renamed gate, and each open SRAM gate, the bypassed and the unknown SRAM gate, the SRAM spans one cycle off and the renamed SRAM gate and macro"

checks: check-gate check-gate-fails

# the kit has models of its RVT cells only, so the LVT and SLVT cells, whose functions are the same, get renamed copies
$(CHECKS_DIR)/cells.v:
	@mkdir -p $(@D)
	for flavour in L SL; do \
	  for group in AO INVBUF OA SIMPLE SEQ; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CELL_MODELS)/asap7sc7p5t_$${group}_RVT_TT_*.v || exit 1; \
	  done; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $(CELL_MODELS)/empty.v || exit 1; \
	done > $@

# scan chains as the final database stitches them
$(CHECKS_DIR)/scan/chains.txt: $(FINAL).odb scripts/check_scan.tcl
	@mkdir -p $(@D)
	DEF=$(FINAL).def CHAINS=$@ openroad -exit -no_init scripts/check_scan.tcl > $(@D)/chains.log 2>&1 || (grep -E '^(FAIL|Error)' $(@D)/chains.log; exit 1)
	grep '^chain' $(@D)/chains.log

check-scan: $(CHECKS_DIR)/scan/chains.txt $(CHECKS_DIR)/cells.v
	sh scripts/check_scan.sh $(FINAL).v $< $(CHECKS_DIR)/cells.v $(CHECKS_DIR)/scan/final

# the shift must reject two swapped scan inputs, a chain broken open, a chain left out of the table and
# the five SRAM clock gates with their test enable tied low
SRAM_GATES := u_(spec_sram_[ab]\.u_clock_gate|coef_sram\.u_clock_gate|input_sram\.u_write_gate|input_sram\.u_read_gate)\.u_icg

check-scan-fails: $(CHECKS_DIR)/scan/chains.txt $(CHECKS_DIR)/cells.v
	python3 scripts/check_scan_faults.py swap $(FINAL).v $< $(CHECKS_DIR)/scan/swap.v
	! sh scripts/check_scan.sh $(CHECKS_DIR)/scan/swap.v $< $(CHECKS_DIR)/cells.v $(CHECKS_DIR)/scan/swap > $(CHECKS_DIR)/scan/swap.log 2>&1
	grep -Eq '^chain 3: .* [1-9][0-9]* mismatches' $(CHECKS_DIR)/scan/swap.log
	python3 scripts/check_scan_faults.py break $(FINAL).v $< $(CHECKS_DIR)/scan/break.v
	! sh scripts/check_scan.sh $(CHECKS_DIR)/scan/break.v $< $(CHECKS_DIR)/cells.v $(CHECKS_DIR)/scan/break > $(CHECKS_DIR)/scan/break.log 2>&1
	grep -Eq '^chain 3: .* 256 mismatches' $(CHECKS_DIR)/scan/break.log
	grep -v '^15 ' $< > $(CHECKS_DIR)/scan/missing.txt
	! sh scripts/check_scan.sh $(FINAL).v $(CHECKS_DIR)/scan/missing.txt $(CHECKS_DIR)/cells.v $(CHECKS_DIR)/scan/missing > $(CHECKS_DIR)/scan/missing.log 2>&1
	grep -q 'chain 15 is missing' $(CHECKS_DIR)/scan/missing/scan.log
	sed -E "/$(SRAM_GATES) /,/;/ s/\.SE\([^)]*\)/.SE(1'b0)/" $(FINAL).v > $(CHECKS_DIR)/scan/test_enable_low.v
	test "$$(grep -c "\.SE(1'b0)" $(CHECKS_DIR)/scan/test_enable_low.v)" -eq 5
	! sh scripts/check_scan.sh $(CHECKS_DIR)/scan/test_enable_low.v $< $(CHECKS_DIR)/cells.v $(CHECKS_DIR)/scan/test_enable_low > $(CHECKS_DIR)/scan/test_enable_low.log 2>&1
	grep -Eq '^ERROR macro clock scan_tb.dut.u_spectrum_store.u_spec_sram_a.u_macro.clk_pin missed its shift edge in [1-9][0-9]* of [0-9]+ cycles, first in cycle [0-9]+$$' $(CHECKS_DIR)/scan/test_enable_low.log
	grep -Eq '^ERROR macro clock scan_tb.dut.u_spectrum_store.u_spec_sram_b.u_macro.clk_pin missed its shift edge in [1-9][0-9]* of [0-9]+ cycles, first in cycle [0-9]+$$' $(CHECKS_DIR)/scan/test_enable_low.log
	grep -Eq '^ERROR macro clock scan_tb.dut.u_coef_store.u_coef_sram.u_macro.clk_pin missed its shift edge in [1-9][0-9]* of [0-9]+ cycles, first in cycle [0-9]+$$' $(CHECKS_DIR)/scan/test_enable_low.log
	grep -Eq '^ERROR macro clock scan_tb.dut.u_input_buffer.u_input_sram.u_macro.wclk_pin missed its shift edge in [1-9][0-9]* of [0-9]+ cycles, first in cycle [0-9]+$$' $(CHECKS_DIR)/scan/test_enable_low.log
	grep -Eq '^ERROR macro clock scan_tb.dut.u_input_buffer.u_input_sram.u_macro.rclk_pin missed its shift edge in [1-9][0-9]* of [0-9]+ cycles, first in cycle [0-9]+$$' $(CHECKS_DIR)/scan/test_enable_low.log
	@echo "check_scan rejects swapped scan inputs, a broken chain, a missing chain and the SRAM gates with their test enable tied low"

RESET_DESIGN ?= design.json

# the expected revision comes from the constant of the RTL named by RESET_DESIGN, for the netlists too
check-reset: $(SYNTH) $(FINAL).odb $(CHECKS_DIR)/cells.v
	DESIGN=$(RESET_DESIGN) sh scripts/check_reset.sh rtl $(CHECKS_DIR)/reset/rtl
	DESIGN=$(RESET_DESIGN) sh scripts/check_reset.sh netlist $(CHECKS_DIR)/reset/synth $(SYNTH) $(CHECKS_DIR)/cells.v
	DESIGN=$(RESET_DESIGN) sh scripts/check_reset.sh netlist $(CHECKS_DIR)/reset/netlist $(FINAL).v $(CHECKS_DIR)/cells.v

# the RTL with the symbol order state of the output unit left without its reset must fail, and so must
# another expected revision than the constant, the constant's line missing, repeated or unreadable, and
# the final netlist with revision bit 0 set in metal alone; a copy with the constant at 1 must pass
RESET_FAULTS := $(CHECKS_DIR)/reset

check-reset-fails: $(FINAL).odb $(CHECKS_DIR)/cells.v
	@mkdir -p $(RESET_FAULTS)
	! DESIGN=$(RESET_DESIGN) sh scripts/check_reset.sh rtl $(RESET_FAULTS)/bad tests/reset/output_order_without_reset.patch > $(RESET_FAULTS)/bad.log 2>&1
	grep -q 'sym_valid is unknown' $(RESET_FAULTS)/bad.log
	DESIGN=$(RESET_DESIGN) sh scripts/check_reset.sh rtl $(RESET_FAULTS)/revision_one tests/reset/revision_one.patch > $(RESET_FAULTS)/revision_one.log 2>&1
	grep -q '^PASS four-state reset on .*, expecting revision 1 from $(RESET_FAULTS)/revision_one/copy/rtl/fde_revision.sv ' $(RESET_FAULTS)/revision_one.log
	! DESIGN=$(RESET_DESIGN) REVISION=15 sh scripts/check_reset.sh rtl $(RESET_FAULTS)/wrong_revision > $(RESET_FAULTS)/wrong_revision.log 2>&1
	grep -Eq '^ERROR at [0-9.]+ ns: ring word [0-9a-f]{16} after the resets: revision [0-9]+, expected 15$$' $(RESET_FAULTS)/wrong_revision.log
	! DESIGN=$(RESET_DESIGN) sh scripts/check_reset.sh rtl $(RESET_FAULTS)/revision_missing tests/reset/revision_missing.patch > $(RESET_FAULTS)/revision_missing.log 2>&1
	grep -q '^FAIL reset: no line sets REVISION in $(RESET_FAULTS)/revision_missing/copy/rtl/fde_revision.sv$$' $(RESET_FAULTS)/revision_missing.log
	! DESIGN=$(RESET_DESIGN) sh scripts/check_reset.sh rtl $(RESET_FAULTS)/revision_repeated tests/reset/revision_repeated.patch > $(RESET_FAULTS)/revision_repeated.log 2>&1
	grep -q '^FAIL reset: 2 lines set REVISION in $(RESET_FAULTS)/revision_repeated/copy/rtl/fde_revision.sv, one expected$$' $(RESET_FAULTS)/revision_repeated.log
	! DESIGN=$(RESET_DESIGN) sh scripts/check_reset.sh rtl $(RESET_FAULTS)/revision_unreadable tests/reset/revision_unreadable.patch > $(RESET_FAULTS)/revision_unreadable.log 2>&1
	grep -q "^FAIL reset: cannot read the revision in $(RESET_FAULTS)/revision_unreadable/copy/rtl/fde_revision.sv from: localparam logic \[3:0\] REVISION = 4'h1;$$" $(RESET_FAULTS)/revision_unreadable.log
	sed "/u_revision\.g_bit\[0\]\.u_buffer /,/;/ s/\.A([^)]*)/.A(1'b1)/" $(FINAL).v > $(RESET_FAULTS)/revision_metal.v
	! cmp -s $(FINAL).v $(RESET_FAULTS)/revision_metal.v
	! DESIGN=$(RESET_DESIGN) sh scripts/check_reset.sh netlist $(RESET_FAULTS)/revision_metal $(RESET_FAULTS)/revision_metal.v $(CHECKS_DIR)/cells.v > $(RESET_FAULTS)/revision_metal.log 2>&1
	grep -Eq '^ERROR at [0-9.]+ ns: ring word [0-9a-f]{16} after the resets: revision 1, expected 0$$' $(RESET_FAULTS)/revision_metal.log
	@echo "check_reset rejects the output unit without its reset, a revision other than the constant, the constant's line missing, repeated or unreadable, and revision bit 0 set in metal alone, and passes the copy with revision 1"

# floorplan targets at placement and on the final block, and the clocks of the port registers
check-layout: $(PLACED).odb $(FINAL).odb
	@mkdir -p $(CHECKS_DIR)/layout
	DEF=$(PLACED).def openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECKS_DIR)/layout/placed.log 2>&1 || (grep -E '^(FAIL|Error)' $(CHECKS_DIR)/layout/placed.log; exit 1)
	STAGE=final DEF=$(FINAL).def openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECKS_DIR)/layout/final.log 2>&1 || (grep -E '^(FAIL|Error)' $(CHECKS_DIR)/layout/final.log; exit 1)
	grep -h -E '^(FIGURE|check_floorplan)|utilization|SLVT' $(CHECKS_DIR)/layout/placed.log $(CHECKS_DIR)/layout/final.log
	DEF=$(FINAL).def SPEF=$(FINAL).spef REPORT=$(CHECKS_DIR)/layout/port_clocks.txt openroad -exit -no_init scripts/check_port_clocks.tcl > $(CHECKS_DIR)/layout/port_clocks.log 2>&1 \
	  || (grep -E '^(FAIL|Error)' $(CHECKS_DIR)/layout/port_clocks.log; exit 1)
	cat $(CHECKS_DIR)/layout/port_clocks.txt

# the final checks must reject an SLVT share of 40%, two window pins out of order, an M7 wire in a spine
# band, a clock root net without its rule and another routed tapered, a window pin without its register and
# missing parasitics
check-layout-fails: $(FINAL).odb
	@mkdir -p $(CHECKS_DIR)/layout
	DEF=$(FINAL).def OUT=$(CHECKS_DIR)/layout/bad_final.def openroad -exit -no_init scripts/check_layout_faults.tcl > $(CHECKS_DIR)/layout/bad_final_make.log 2>&1
	sed -i -e 's/^\(    - ring_clk .*\) + NONDEFAULTRULE clock_root$$/\1/' \
	  -e '/^    - clknet_0_clk /,/;$$/ s/\(ROUTED\|NEW\) \(M[0-9]\) (/\1 \2 TAPER (/' $(CHECKS_DIR)/layout/bad_final.def
	! STAGE=final DEF=$(CHECKS_DIR)/layout/bad_final.def openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECKS_DIR)/layout/bad_final.log 2>&1
	grep -q 'FAIL SLVT share' $(CHECKS_DIR)/layout/bad_final.log
	grep -q 'FAIL pin order on the west edge' $(CHECKS_DIR)/layout/bad_final.log
	grep -q 'FAIL M7 spine bands with fewer' $(CHECKS_DIR)/layout/bad_final.log
	grep -q 'FAIL M7 nets inside the spine bands: 1 VSS' $(CHECKS_DIR)/layout/bad_final.log
	grep -q 'FAIL clock root ring_clk carries no routing rule' $(CHECKS_DIR)/layout/bad_final.log
	grep -q 'FAIL clock root clknet_0_clk: 0.0 um of wire under the rule' $(CHECKS_DIR)/layout/bad_final.log
	! DEF=$(CHECKS_DIR)/layout/bad_final.def SPEF=$(FINAL).spef REPORT=$(CHECKS_DIR)/layout/bad_port_clocks.txt openroad -exit -no_init scripts/check_port_clocks.tcl > $(CHECKS_DIR)/layout/bad_port_clocks.log 2>&1
	grep -q 'FAIL window: no register behind win_data\[3\]' $(CHECKS_DIR)/layout/bad_port_clocks.log
	! DEF=$(FINAL).def SPEF=$(CHECKS_DIR)/layout/missing.spef REPORT=$(CHECKS_DIR)/layout/bad_port_clocks.txt openroad -exit -no_init scripts/check_port_clocks.tcl > $(CHECKS_DIR)/layout/missing_spef.log 2>&1
	grep -q 'FAIL no parasitics' $(CHECKS_DIR)/layout/missing_spef.log
	@echo "the layout checks reject the SLVT share, the pin order, the spine band, the clock root rule, the unregistered pin and the missing parasitics"

# hand-off views of the final block: abstract, timing models at SS and FF, copies of the netlist, parasitics,
# stream and constraints, and the pin order
.PHONY: views check-views check-views-fails

VIEWS_DIR := build/views
VIEW_COPIES := $(addprefix $(VIEWS_DIR)/$(TOP).,v spef gds)
VIEW_SDC := $(patsubst constraints/%,$(VIEWS_DIR)/sdc/%,$(CONSTRAINTS))
VIEW_MODELS := $(VIEWS_DIR)/$(TOP)_ss.lib $(VIEWS_DIR)/$(TOP)_ff.lib
VIEWS := $(VIEWS_DIR)/$(TOP).lef $(VIEW_MODELS) $(VIEW_COPIES) $(VIEW_SDC) $(VIEWS_DIR)/$(TOP).pin_order.rst

views: $(VIEWS) $(VIEWS_DIR)/sources.txt

$(VIEWS_DIR)/$(TOP).lef: $(FINAL).odb $(FINAL).def scripts/write_abstract.tcl scripts/open_spine_bands.py
	$(call write_view,scripts/write_abstract.tcl,DB=$(FINAL).odb LEF=$(VIEWS_DIR)/work/abstract.lef,abstract)
	python3 scripts/open_spine_bands.py $(VIEWS_DIR)/work/abstract.lef $(FINAL).def $@

# one corner in each session, because with both loaded the FF model takes figures of the SS corner
$(VIEW_MODELS): $(VIEWS_DIR)/$(TOP)_%.lib: $(FINAL).odb $(FINAL).spef $(CONSTRAINTS) flow/platform.tcl scripts/write_timing_model.tcl
	$(call write_view,scripts/write_timing_model.tcl,CORNER=$(if $(filter ss,$*),slow,fast) DB=$(FINAL).odb SPEF=$(FINAL).spef LIBRARY=$(TOP)_$* LIB=$@,timing_model_$*)

$(VIEW_COPIES): $(VIEWS_DIR)/$(TOP).%: $(FINAL).%
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_SDC): $(VIEWS_DIR)/sdc/%: constraints/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).pin_order.rst: $(FINAL).def scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py $< > $@

# the commit and the final database that the views were written from
$(VIEWS_DIR)/sources.txt: $(VIEWS)
	(echo "commit $$(git rev-parse HEAD 2>/dev/null || echo unknown)"; \
	 git status --porcelain --untracked-files=no 2>/dev/null | sed 's/^/uncommitted /'; \
	 sha256sum $(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).spef) > $@
	cat $@

# the LEF and both models read back by OpenROAD and held against the final DEF
check-views: views
	@mkdir -p $(VIEWS_DIR)/work
	LEF=$(VIEWS_DIR)/$(TOP).lef LIBS="$(VIEW_MODELS)" LISTING=$(VIEWS_DIR)/work/listing.txt \
	  openroad -exit -no_init scripts/read_views.tcl > $(VIEWS_DIR)/work/read.log 2>&1 || (tail -20 $(VIEWS_DIR)/work/read.log; exit 1)
	! grep -E '^\[(WARNING|ERROR)' $(VIEWS_DIR)/work/read.log
	python3 scripts/check_views.py $(FINAL).def $(VIEWS_DIR)/work/listing.txt $(VIEW_MODELS)

# the check must reject a pin on the wrong layer, a closed spine band, a port without its direction and
# the SS model under the FF name
check-views-fails: views
	python3 scripts/check_views_faults.py $(VIEWS_DIR) $(VIEWS_DIR)/work/faults
	LEF=$(VIEWS_DIR)/work/faults/$(TOP).lef LIBS="$(addprefix $(VIEWS_DIR)/work/faults/,$(notdir $(VIEW_MODELS)))" \
	  LISTING=$(VIEWS_DIR)/work/faults/listing.txt openroad -exit -no_init scripts/read_views.tcl > $(VIEWS_DIR)/work/faults/read.log 2>&1
	! python3 scripts/check_views.py $(FINAL).def $(VIEWS_DIR)/work/faults/listing.txt \
	  $(addprefix $(VIEWS_DIR)/work/faults/,$(notdir $(VIEW_MODELS))) > $(VIEWS_DIR)/work/faults/check.log 2>&1
	grep -q 'FAIL pin win_data\[3\] is on M3 in the LEF' $(VIEWS_DIR)/work/faults/check.log
	grep -q 'FAIL M7 obstruction over the spine band at x = 3.200' $(VIEWS_DIR)/work/faults/check.log
	grep -q 'FAIL sym_valid has no direction in $(TOP)_ss' $(VIEWS_DIR)/work/faults/check.log
	grep -q 'FAIL clock-to-output on sym_data at FF' $(VIEWS_DIR)/work/faults/check.log
	@echo "check_views rejects the pin on M3, the closed spine band, the port without direction and the SS model as FF"

checks: check-views check-views-fails

# copies of the abstract in a 2 x 2 array at the pitch of the integration notes
.PHONY: check-tiling check-tiling-fails

TILING_FAULTS := $(VIEWS_DIR)/work/tiling_faults

check-tiling: views
	python3 scripts/check_tiling.py $(VIEWS_DIR)

# the check must reject a window pin moved to the east edge, a VDD strap moved off its pitch and ring outputs
# loaded short of a hop, and the unspoiled views must not give those lines
check-tiling-fails: views
	python3 scripts/check_tiling_faults.py $(VIEWS_DIR)/$(TOP).lef $(TILING_FAULTS)
	python3 scripts/check_tiling.py $(VIEWS_DIR) > $(TILING_FAULTS)/views.log 2>&1 || true
	grep -q '^TILING' $(TILING_FAULTS)/views.log
	! grep -E '^FAIL (pin win_valid|M7 strap|VDD feed points of copy \(0,0\)|ring ..: the constraints load)' $(TILING_FAULTS)/views.log
	! python3 scripts/check_tiling.py $(VIEWS_DIR) --lef $(TILING_FAULTS)/pin_edge.lef > $(TILING_FAULTS)/pin_edge.log 2>&1
	grep -q '^FAIL pin win_valid is on the east edge, not the west' $(TILING_FAULTS)/pin_edge.log
	! python3 scripts/check_tiling.py $(VIEWS_DIR) --lef $(TILING_FAULTS)/strap_shift.lef > $(TILING_FAULTS)/strap_shift.log 2>&1
	grep -q '^FAIL M7 strap of VDD at x = 27.940 um is off the 9.600 um pitch' $(TILING_FAULTS)/strap_shift.log
	grep -q '^FAIL VDD feed points of copy (0,0): 119 of 126' $(TILING_FAULTS)/strap_shift.log
	! python3 scripts/check_tiling.py $(VIEWS_DIR) --constraints $(TILING_FAULTS)/constraints > $(TILING_FAULTS)/ring_load.log 2>&1
	grep -qE '^FAIL ring SS: the constraints load ring_out_\* with 10 fF, below the [0-9.]+ fF of the longest hop' $(TILING_FAULTS)/ring_load.log
	@echo "check_tiling rejects the window pin on the east edge, the VDD strap off its pitch and the ring load of 10 fF"

checks: check-tiling check-tiling-fails

# the final pins against the released table, and a copy of the final DEF with win_data[0] one track up
.PHONY: check-pins check-pins-fails

check-pins: $(FINAL).odb
	python3 scripts/check_pins.py $(FINAL).def flow/pins_released.txt

check-pins-fails: $(FINAL).odb
	@mkdir -p $(CHECKS_DIR)/pins
	sed 's/+ FIXED ( 42 48780 ) N ;/+ FIXED ( 42 48972 ) N ;/' $(FINAL).def > $(CHECKS_DIR)/pins/moved.def
	! cmp -s $(FINAL).def $(CHECKS_DIR)/pins/moved.def
	! python3 scripts/check_pins.py $(CHECKS_DIR)/pins/moved.def flow/pins_released.txt > $(CHECKS_DIR)/pins/moved.log 2>&1
	grep -q '^FAIL pin win_data\[0\] on M4 at (0.042, 48.972) um, released on M4 at (0.042, 48.780) um' $(CHECKS_DIR)/pins/moved.log
	@echo "check_pins rejects the window pin moved by one track"

checks: check-pins check-pins-fails

# spare cells and revision cells of the final layout held to the spare plan, with the revision taken from the
# RTL constant unless SPARE_REVISION names a patched copy
.PHONY: check-spares check-spares-fails

SPARES_DIR := $(CHECKS_DIR)/spares
SPARE_REVISION ?= rtl/fde_revision.sv

check-spares: $(FINAL).odb
	@mkdir -p $(SPARES_DIR)
	python3 scripts/check_spares.py $(FINAL).def --revision $(SPARE_REVISION) > $(SPARES_DIR)/final.log 2>&1 \
	  || (cat $(SPARES_DIR)/final.log; exit 1)
	cat $(SPARES_DIR)/final.log

# the check must reject copies of the final DEF without the clk spare flops of the sequencer's control groups,
# with a spare flop's scan enable on its tie, without the open tie of revision bit 2, with a spare gate input
# on a logic net and with a spare gate in a spine band, and the final DEF itself must not give those lines
SPARE_FAULTS := $(SPARES_DIR)/faults

check-spares-fails: $(FINAL).odb
	@mkdir -p $(SPARE_FAULTS)
	python3 scripts/check_spares_faults.py $(FINAL).def $(SPARE_FAULTS)
	python3 scripts/check_spares.py $(FINAL).def --revision $(SPARE_REVISION) > $(SPARE_FAULTS)/final.log 2>&1 || true
	grep -q '^check_spares: ' $(SPARE_FAULTS)/final.log
	! grep -E '^FAIL (sequencer registers on clk|spare_[gc][0-9]+_flop_[0-9]+: SE|revision bit 2|spare_[gc][0-9]+_nand2_[0-9]+: input A|spare_.* spine band)' $(SPARE_FAULTS)/final.log
	! python3 scripts/check_spares.py $(SPARE_FAULTS)/sequencer_flops.def --revision $(SPARE_REVISION) > $(SPARE_FAULTS)/sequencer_flops.log 2>&1
	grep -Eq '^FAIL sequencer registers on clk: [0-9]+ of [0-9]+ farther than 15 um from a clk spare flop' $(SPARE_FAULTS)/sequencer_flops.log
	! python3 scripts/check_spares.py $(SPARE_FAULTS)/tied_scan_enable.def --revision $(SPARE_REVISION) > $(SPARE_FAULTS)/tied_scan_enable.log 2>&1
	grep -Eq '^FAIL spare_[gc][0-9]+_flop_[0-9]+: SE on net \S+ driven by TIELOx1_ASAP7_75t_L spare_[gc][0-9]+_tielo_[0-9]+, not on the scan_en tree' $(SPARE_FAULTS)/tied_scan_enable.log
	! python3 scripts/check_spares.py $(SPARE_FAULTS)/revision_cell.def --revision $(SPARE_REVISION) > $(SPARE_FAULTS)/revision_cell.log 2>&1
	grep -q '^FAIL revision bit 2: u_ring.u_revision.g_bit\[2\].u_tie_high is missing' $(SPARE_FAULTS)/revision_cell.log
	! python3 scripts/check_spares.py $(SPARE_FAULTS)/logic_input.def --revision $(SPARE_REVISION) > $(SPARE_FAULTS)/logic_input.log 2>&1
	grep -Eq '^FAIL spare_[gc][0-9]+_nand2_[0-9]+: input A on net \S+ driven by INVx[0-9]+_ASAP7_75t_[A-Z]+ \S+, not a tie' $(SPARE_FAULTS)/logic_input.log
	! python3 scripts/check_spares.py $(SPARE_FAULTS)/spine_band.def --revision $(SPARE_REVISION) > $(SPARE_FAULTS)/spine_band.log 2>&1
	grep -Eq '^FAIL spare_[gc][0-9]+_nand2_[0-9]+ is in the M7 spine band at x = [0-9.]+ um' $(SPARE_FAULTS)/spine_band.log
	@echo "check_spares rejects the sequencer without clk spare flops, the tied scan enable, the missing revision tie, the spare input on logic and the spare in a spine band"

checks: check-spares check-spares-fails

# workload power of a sign-off folder by kind, unit, threshold voltage, clock gate and SRAM macro
.PHONY: power-breakdown power-breakdown-fails

POWER_OUT := $(or $(OUT),build/signoff/full)
POWER_DEF := $(or $(DEF),$(FINAL).def)
POWER_FAULTS := $(CHECKS_DIR)/power_faults

power-breakdown:
	$(PYTHON_EXE) scripts/power_breakdown.py $(POWER_OUT) $(POWER_DEF)

# the script must reject an instance table cut off inside a line, a report whose power_mw is not the
# instances' sum and a folder without the activity file
power-breakdown-fails:
	rm -rf $(POWER_FAULTS)
	mkdir -p $(POWER_FAULTS)/truncated/power $(POWER_FAULTS)/total/power $(POWER_FAULTS)/missing/power
	ln -s $(abspath $(POWER_OUT))/report.json $(abspath $(POWER_OUT))/activity $(POWER_FAULTS)/truncated/
	ln -s $(abspath $(POWER_OUT))/power/clocks.log $(POWER_FAULTS)/truncated/power/
	head -n 40000 $(POWER_OUT)/power/instances.tsv | sed '$$ s/\t[^\t]*$$//' > $(POWER_FAULTS)/truncated/power/instances.tsv
	ln -s $(abspath $(POWER_OUT))/activity $(POWER_FAULTS)/total/
	ln -s $(abspath $(POWER_OUT))/power/clocks.log $(abspath $(POWER_OUT))/power/instances.tsv $(POWER_FAULTS)/total/power/
	sed 's/"power_mw": \([0-9]\)/"power_mw": 1\1/' $(POWER_OUT)/report.json > $(POWER_FAULTS)/total/report.json
	ln -s $(abspath $(POWER_OUT))/report.json $(POWER_FAULTS)/missing/
	ln -s $(abspath $(POWER_OUT))/power/clocks.log $(abspath $(POWER_OUT))/power/instances.tsv $(POWER_FAULTS)/missing/power/
	! $(PYTHON_EXE) scripts/power_breakdown.py $(POWER_FAULTS)/truncated $(POWER_DEF) > $(POWER_FAULTS)/truncated.log 2>&1
	grep -q '^FAIL $(POWER_FAULTS)/truncated/power/instances.tsv:40000 does not parse' $(POWER_FAULTS)/truncated.log
	! $(PYTHON_EXE) scripts/power_breakdown.py $(POWER_FAULTS)/total $(POWER_DEF) > $(POWER_FAULTS)/total.log 2>&1
	grep -q "^FAIL the instances add up to [0-9.]* mW, the report's power_mw is 1[0-9.]* mW" $(POWER_FAULTS)/total.log
	! $(PYTHON_EXE) scripts/power_breakdown.py $(POWER_FAULTS)/missing $(POWER_DEF) > $(POWER_FAULTS)/missing.log 2>&1
	grep -q '^FAIL no file $(POWER_FAULTS)/missing/activity/activity.tcl' $(POWER_FAULTS)/missing.log
	@echo "power_breakdown rejects the cut instance table, the report's power_mw off the sum and the missing activity file"

checks: power-breakdown power-breakdown-fails

# feed points of the sign-off drop analysis, from the final DEF's M7 straps and the chip's M8 pitch; the
# DEF is taken as it stands, so this does not start a layout run
.PHONY: power-sources

power-sources:
	python3 scripts/power_sources.py $(FINAL).def signoff/fde_engine.common.toml

# layout picture by unit over the routing, of the final DEF unless DEF names another
.PHONY: picture-units

UNIT_DEF := $(or $(DEF),$(FINAL).def)
UNIT_PNG := $(or $(PNG),runs/layout.png)

picture-units: $(or $(DEF),$(FINAL).odb)
	$(PYTHON_EXE) scripts/unit_picture.py $(UNIT_DEF) $(UNIT_PNG)

# metal-only change of the revision on a copy of the routed database: the RTL and bench patches of
# eco/revision go onto a copy of rtl/, tb/ and design.json, the copy is synthesized for the sign-off's
# equivalence, and one stage moves the revision ties' vias on the base layers as make builds them
.PHONY: metal-trial metal-trial-source metal-trial-synth metal-trial-fails metal-trial-bench-fails signoff-metal-trial

REVISION_DIR := build/eco/revision
REVISION_SRC := $(REVISION_DIR)/src
REVISION_FLOW := $(REVISION_DIR)/flow
REVISION_PATCHES := $(sort $(wildcard eco/revision/*.patch))
REVISION_RTL := $(addprefix $(REVISION_SRC)/,rtl/fde_pkg.sv $(PACKAGES) $(filter-out rtl/fde_pkg.sv $(PACKAGES),$(sort $(wildcard rtl/*.sv))))
REVISION_COPIED := $(sort $(wildcard rtl/*.sv rtl/macros/*.sv tb/*)) design.json
REVISION_START := $(FLOW_DIR)/10_final

metal-trial-source: $(REVISION_SRC)/design.json
metal-trial-synth: $(REVISION_DIR)/1_synth/netlist.v
metal-trial: $(REVISION_DIR)/1_synth/netlist.v $(REVISION_FLOW)/revision.gds

$(REVISION_DIR)/src.inputs: FORCE
	$(call hash_inputs,$(REVISION_COPIED) $(REVISION_PATCHES) scripts/point_design.py)

# a patch that leaves a reject or needs fuzz fails
$(REVISION_SRC)/design.json: $(REVISION_DIR)/src.inputs
	rm -rf $(REVISION_SRC)
	mkdir -p $(REVISION_SRC)/rtl
	cp -r rtl/*.sv rtl/macros $(REVISION_SRC)/rtl/
	cp -r tb design.json $(REVISION_SRC)/
	for patch in $(REVISION_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(REVISION_SRC) --fuzz=0 --batch --no-backup-if-mismatch < $$patch || exit 1; \
	done
	test -z "$$(find $(REVISION_SRC) -name '*.rej' -o -name '*.orig')"
	python3 scripts/point_design.py $(REVISION_SRC)

$(REVISION_DIR)/1_synth.inputs: FORCE | $(REVISION_SRC)/design.json
	$(call hash_inputs,$(REVISION_RTL) $(CONSTRAINTS) flow/settings.tcl tools/synth.tcl tools/eco.mk)

# the stage reads the base's final database and writes its own, so the base stays as it is
$(REVISION_FLOW)/revision.inputs: FORCE | $(REVISION_START).odb $(REVISION_SRC)/design.json
	$(call hash_inputs,$(REVISION_START).odb $(REVISION_SRC)/rtl/fde_revision.sv $(CONSTRAINTS) $(FLOW_CLOCKED) flow/eco_revision.tcl)

include tools/eco.mk

$(REVISION_FLOW)/revision.gds: $(REVISION_FLOW)/revision.odb scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(REVISION_FLOW)/revision.def $@ > $(REVISION_FLOW)/logs/gds.log 2>&1 || (tail -20 $(REVISION_FLOW)/logs/gds.log; exit 1)
	tail -3 $(REVISION_FLOW)/logs/gds.log

# the stage must refuse a constant given twice, and a change of bit 0 back to 0 on its own output, where
# the M2 wire no longer passes over the low tie's pin
REVISION_FAULTS := $(REVISION_DIR)/faults

metal-trial-fails: $(REVISION_FLOW)/revision.odb metal-trial-masks-fails metal-trial-bench-fails
	@mkdir -p $(REVISION_FAULTS)/twice/logs $(REVISION_FAULTS)/zero/logs
	sed 's/^\(\s*localparam logic \[3:0\] REVISION = .*\)$$/\1\n\1/' $(REVISION_SRC)/rtl/fde_revision.sv > $(REVISION_FAULTS)/twice.sv
	! $(call revision_stage,$(REVISION_START).odb,$(REVISION_FAULTS)/twice.sv,$(REVISION_FAULTS)/twice)
	grep -q 'revision: .*twice.sv has 2 lines that set REVISION, one expected' $(REVISION_FAULTS)/twice/logs/revision.log
	sed "s/^\(\s*localparam logic \[3:0\] REVISION = \)4'd[0-9]*;/\14'd0;/" $(REVISION_SRC)/rtl/fde_revision.sv > $(REVISION_FAULTS)/zero.sv
	! $(call revision_stage,$(REVISION_FLOW)/revision.odb,$(REVISION_FAULTS)/zero.sv,$(REVISION_FAULTS)/zero)
	grep -q 'revision: bit 0, the M2 wire of net .* passes over no place on the pin of .*u_tie_low' $(REVISION_FAULTS)/zero/logs/revision.log
	@echo "the revision stage refuses the constant given twice and the return of bit 0 on its own output"

# the patched testbench must fail on the base RTL, whose revision is 0
metal-trial-bench-fails: $(REVISION_SRC)/design.json
	@mkdir -p $(REVISION_FAULTS)/bench
	python3 -c 'import json, sys; design = json.load(open("design.json")); design["bench"]["files"] = [sys.argv[1]]; print(json.dumps(design, indent=2))' \
	  $(REVISION_SRC)/tb/fde_tb.sv > $(REVISION_FAULTS)/bench/design.json
	printf 'include = ["signoff/fde_engine.limits.toml", "signoff/fde_engine.common.toml"]\ndesign = "%s"\n' $(REVISION_FAULTS)/bench/design.json > $(REVISION_FAULTS)/bench/base_rtl.toml
	! signoff run $(REVISION_FAULTS)/bench/base_rtl.toml --only bench -j $(THREADS) --out $(REVISION_FAULTS)/bench/signoff > $(REVISION_FAULTS)/bench/signoff.log 2>&1
	grep -q 'readback: expected 1080[0-9a-f]* got 0080' $(REVISION_FAULTS)/bench/signoff/bench/run.test=updates.log
	@echo "the patched testbench fails on the base RTL, reading revision 0 where it expects 1"

# the base and trial streams compared layer by layer, V1 and M2 alone allowed to differ; with V1 alone the
# comparison must fail on M2
.PHONY: metal-trial-masks metal-trial-masks-fails

metal-trial-masks: $(REVISION_FLOW)/revision.gds $(REVISION_START).gds
	$(PYTHON_EXE) scripts/compare_masks.py $(REVISION_START).gds $(REVISION_FLOW)/revision.gds V1 M2

metal-trial-masks-fails: $(REVISION_FLOW)/revision.gds $(REVISION_START).gds
	@mkdir -p $(REVISION_FAULTS)
	! $(PYTHON_EXE) scripts/compare_masks.py $(REVISION_START).gds $(REVISION_FLOW)/revision.gds V1 > $(REVISION_FAULTS)/masks.log 2>&1
	grep -q '^FAIL layers changed outside V1: M2$$' $(REVISION_FAULTS)/masks.log
	@echo "compare_masks rejects the M2 change where only V1 may differ"

# the trial's sign-off, the masks compared with the base, and the four-state reset check on the copy's RTL
# and the trial's netlist; the checks run even when the sign-off fails. The sign-off's DRC runs on a fifth
# of the die's windows, and its default draw on the base of release 2.1 left out the revision trios, so the
# trial takes the draw of seed 3, whose windows hold them; a change on another base must pick its seed again.
REVISION_SEED ?= 3

signoff-metal-trial: metal-trial $(CHECKS_DIR)/cells.v
	@mkdir -p build/signoff
	rm -f build/signoff/revision.failed $(REVISION_DIR)/*.failed
	signoff run signoff/fde_engine_revision.toml --only frozen,equiv,rtl,lvs,drc,slack,bench,placement,goals --seed $(REVISION_SEED) -j $(THREADS) --out build/signoff/revision || touch build/signoff/revision.failed
	$(MAKE) metal-trial-masks || touch $(REVISION_DIR)/masks.failed
	DESIGN=$(REVISION_SRC)/design.json sh scripts/check_reset.sh rtl $(REVISION_DIR)/checks/reset/rtl || touch $(REVISION_DIR)/reset.failed
	DESIGN=$(REVISION_SRC)/design.json sh scripts/check_reset.sh netlist $(REVISION_DIR)/checks/reset/netlist $(REVISION_FLOW)/revision.v $(CHECKS_DIR)/cells.v || touch $(REVISION_DIR)/reset.failed
	ls build/signoff/revision.failed $(REVISION_DIR)/*.failed 2>/dev/null; test -z "$$(ls build/signoff/revision.failed $(REVISION_DIR)/*.failed 2>/dev/null)"
