# Haleakala-FDE equalizer engine

`fde_engine` is one adaptive 2x2 frequency-domain equalizer engine of a 100G coherent receiver DSP.
It takes one 50% overlap-save window of 64 samples per polarization, transforms both polarizations
with a 64-point radix-4 FFT, applies the four filters Hxx, Hxy, Hyx and Hyy, folds the spectrum for
twofold decimation and returns 16 symbols per polarization through a 32-point inverse transform.
On one window in eight it adapts the filters by the constant-modulus algorithm with a gradient
constraint, and a tap-energy rule sets the active filter length between 8 and 32 taps. A
microcoded sequencer runs the transforms, six multiply lanes and the memories on one fixed
schedule, in which the forward transform and the bin stage stream through the register file
without passing through memory. Step size, radius and energy threshold arrive over a
daisy-chained register ring on its own clock. The block is hardened flat on ASAP7 at 1.0 GHz with
four SRAM macros. It takes one window every 312 cycles, so the receiver tiles 624 engines.

The design is described in `doc/specification.rst`, its ports and ring registers in
`doc/interface.rst`, what the chip provides around it in `doc/integration.rst`, the findings of
the plan's reviews in `doc/design_review.rst`, and the releases in `doc/release-1.0.rst` and
`doc/release-1.1.rst`. The layout below, drawn from the whole run of commit 41445eb, is that of
release 1.1, whose run at commit 9af4cc7 gave the same final DEF, with the register file in its
region at the centre.

![routed engine](runs/layout.png)

## Targets and results

The figures come from `make signoff` from a clean checkout of commit 9af4cc7 with an empty build
folder, which rebuilt the block and ran the whole `signoff run signoff/fde_engine.toml --record`
and the project's checks (runs/signoff.rst, Release 1.1; figures in runs/signoff.csv). Release 1.1
is made on that build. The run column names the sign-off check, item or figure, or the project's
script, that gave each one. That commit holds the RTL of release 1.0 with corrected constraints and
layout scripts, and the run of commit 41445eb gave the same final database and figures. The SRAMs
have a typical timing view only, so every figure of an SRAM path is an estimate.

| target | limit | measured | run, check |
|---|---|---|---|
| setup at SS, 5% OCV, both modes | 1.0 ns, 30 ps uncertainty | +30.1 ps (func), +5.25 ns (shift) | slack, `setup_slack_func_SS_ns`, `setup_slack_shift_SS_ns` |
| hold at FF, both modes | 8 ps uncertainty | +5.7 ps | slack, `hold_slack_ns` |
| window period | 256 cycles | 312 cycles, missed | bench and goals, `bench_window_cycles` |
| latency | 512 cycles | 390 cycles | bench and goals, `bench_latency_cycles` |
| bit-exact to the model | every symbol | ten bench runs pass on the RTL and both netlists | bench, gatesim |
| lanes | 3 to 6 | 6, the count with the shortest period | runs/schedule.rst |
| placed cells | about 52,000 | 51,622 synthesized (`synth_cells`; 51,529 without buffers and ties, `logic_cells`), 59,193 routed (`placed_cells`), 53,814 at placement | size; placement from `make check-floorplan` |
| starting utilization | 46% | 48.44% at placement in the locked outline, 50.79% routed | `scripts/check_floorplan.tcl` at placement; `utilisation_pct` |
| outline | 1.3 : 1, fixed at RTL freeze | 177.255 x 136.350 um (24,169 um2, locked) | goals, `die_area_um2` |
| SLVT share | at most 32% | 11.66% of the routed cells | `scripts/check_floorplan.tcl`, final block |
| M7 for the chip spine | a third of the tracks | 19 bands, 33.2% of the width, no block net inside | `scripts/check_floorplan.tcl`, final block |
| static IR drop | 2% per rail, about 1% aimed | VDD 1.48%, VSS 1.28% | ir, items `drop/VDD`, `drop/VSS` |
| skew at port registers | 50 ps from the mean (func) | 12.2 ps (item `port_skew/func/SS/clk`); `port_skew_ns`, the worst of both modes, 53.4 ps in shift at SS against 500 ps | clocks |
| clock pin slew | 60 ps | 49.3 ps at TT | clocks, `clock_slew_ps` |
| power (workload) | | 39.4 mW | power, `power_mw` |
| DRC, LVS, routing, antenna | clean | pass (antenna not applicable on ASAP7) | drc, lvs, routing |
| RTL coverage | 90% lines and branches | 99.5% lines, 98.9% branches | coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 85% (17 of 20); with the gate bench 86.7% (26 of 30), 95% (19 of 20), run of commit 7d3e3ac | mutants; runs/mutants.rst, Gate bench |
| scan shift, 16 chains | every chain | all pass | `scripts/check_scan.sh` |
| four-state reset check | no unknown control output | pass on the RTL and the routed netlist | `scripts/check_reset.sh` |
| tiling in the array | unchanged | pass at 179.712 x 139.860 um | `scripts/check_tiling.py` on the views of the same build |

## What is closed and what is open

The block is not signed off. The whole run of commit 9af4cc7 ended SIGNOFF OPEN: 26 checks passed,
among them slack in both modes at SS, TT and FF, clocks, crossings, exceptions, electrical, ir,
drc, lvs, routing, equiv, rtl, gatesim, bench, power and coverage, and the two open items below
stood in `signoff/pending`. `signoff run signoff/fde_engine.toml --release` on the same build ended
SIGNOFF FAIL on those two items, with 27 checks passed. Release 1.1 (doc/release-1.1.rst) is made
on that routed database, with the RTL of release 1.0 and the corrected constraints and layout;
release 1.0 (doc/release-1.0.rst) was made on the routed database of commit 137c511, whose runs
ended the same way.

Open:
- The window period is 312 cycles against the 256 required, so the receiver needs 624 engines in
  place of 512. Five structures of the program were placed in full and bit-exact in the schedule
  checker: the third layout's program at 376 cycles, the same operations placed as a modulo
  schedule at 362, the streamed forward transform with the bin stage at 312, which is built, the
  adaptation run as separate sub-transform stages at 310 (plan in doc/schedule_interleaved.rst,
  reviewed), and a fused constraint transform through the butterfly history at 297. The last two
  are not built, because each adds 6 to 8% to the engine for 1 to 5% fewer engines. Four other
  filtering paths and the input buffer's free bank as scratch, placed with the fused adaptation,
  give no period below 297. What binds is the end of the adaptation chain in the last slot before
  the rounding, behind a filtering path that holds the butterfly for most of each slot
  (runs/schedule.rst). It stands in `signoff/pending` with its figure.
- Mutation testing by the main testbench catches 25 of 30 mutants over all modules, below the 85%
  bar (control logic, 17 of 20, passes). The gate bench, which checks the gated datapath clock
  against the edges that the specification gives, also catches the three mutants that hold that
  clock open, so the function items of commit 7d3e3ac give 26 of 30 and 19 of 20, and the mutants
  item has left `signoff/pending`. A `--release` run counts only the main testbench, which may not
  reach inside the design, so a release still fails on 25 of 30. Each of the five remaining
  survivors was traced to a change that reaches no port under any input that the interface manual
  allows (runs/mutants.rst).

Closed: the specification with the streamed schedule and its reviews, the interface manual and
the integration notes; the bit-exact model and the schedule checker with its five structures; the
RTL at six lanes, frozen a third time at commit bf858db, with all eight register-file read ports
in use and all eight in the `rf_read` path group; the testbench, ten runs bit-exact in both
simulators and on the netlists; the gate bench, whose ten runs pass in both simulators; the constraints for `func` and `shift`; the flow from synthesis to
a routed, filled and streamed block in the locked outline, with the register file in a region at
the centre beside the lanes, the dont-use list in every stage that places or sizes cells and a
balanced `scan_en` tree (271 buffers, depth 5); the project's scan, reset, layout, view and tiling
checks; the hand-off views (abstract LEF, SS and FF timing models, netlist, SPEF, SDC, pin order)
by `make views`.

Also noted: the register file's region lowers `rf_read` by 12 to 31 ps and raises the spread of
the core clock's arrivals from about 27 to 67 ps, because the tree's leaves inside it arrive
latest (runs/floorplan_regfile.rst); the pins keep their edges and order but move with the
netlist; the drop analysis adds 3 mW to each SRAM's own Liberty power, so it is pessimistic
against the specification's 3 mW per SRAM, and it meets 2% but not the 1% aimed; at a step size
below 4096 the feedback of lags 32 to 63 has a gain below 1/16 (runs/second_review.rst); the
clock root's double-width rule is not realised by the router; the views have not been used in a
chip flow.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model, schedule and unit tests, the testbench and the gate bench in both simulators, the
gate bench's fault runs (`make check-gate-fails`), the sign-off function checks on the RTL (lock,
design, bench and mutants), the flow through placement with its floorplan
and scan check and the equivalence proof of the placed netlist, and the early sign-off run on the
placed design. `make signoff` rebuilds the block from the RTL to the GDS and runs the whole sign-off
and the project's checks, among them the gate bench on the synthesized and final netlists (`make
check-gate`); `make views` writes the hand-off views into `build/views/`.

Required tools: the `signoff` command, which is the project's sign-off and is installed on the
build machines, OpenROAD, Verilator, Yosys and KLayout, and the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/README.rst`, which also says which tool runs
each step. The ASAP7 platform is read from `$FLOW_HOME` (default `/opt/orfs/flow`); no kit file is
kept in the repository.

## Repository

| folder | contents |
|---|---|
| rtl/ | the engine's RTL, one module per file; `rtl/macros/` holds simulation models of the SRAM macros |
| tb/ | the top-level testbench, and the checker of the gated datapath clock that the gate bench adds to it |
| model/ | the bit-exact reference model, the schedule checker and its placements, the bench data generator |
| tests/ | model, schedule and unit tests; generated test inputs in `tests/cases/` |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | one layout script per stage |
| tools/ | the tool layer: synthesis script, make include, equivalence job, tool versions |
| scripts/ | checks held against the placed and final layout, scan, reset, gate, view and tiling checks, reports, view writers |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface manual, integration notes, review table and release note |
| runs/ | run records and the table of runs |
