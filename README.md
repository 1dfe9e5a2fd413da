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
the plan's reviews in `doc/design_review.rst`, and release 1.0 in `doc/release-1.0.rst`.

![routed engine](runs/layout.png)

## Targets and results

The figures come from the release run: `make signoff` from a clean checkout of commit 137c511
with an empty build folder, which rebuilt the block and ran the whole
`signoff run signoff/fde_engine.toml --record` and the project's checks (record in
runs/signoff.rst, Release run; figures in runs/signoff.csv). The SRAMs have a typical timing view
only, so every figure of an SRAM path is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, both modes | 1.0 ns, 30 ps uncertainty | +40.5 ps (func), +5.32 ns (shift) | release run, slack |
| hold at FF, both modes | 8 ps uncertainty | +8.8 ps | release run, slack |
| window period (bench_window_cycles) | 256 cycles | 312 cycles, missed | release run, bench and goals |
| latency (bench_latency_cycles) | 512 cycles | 390 cycles | release run, bench and goals |
| bit-exact to the model | every symbol | ten bench runs pass on the RTL and both netlists | release run, bench and gatesim |
| lanes | 3 to 6 | 6, the count with the shortest period | runs/schedule.rst |
| placed cells | about 52,000 | 52,287 synthesized (`synth_cells`; 52,179 without buffers and ties, `logic_cells`), 57,467 routed (`placed_cells`); 54,154 at placement | release run, size; runs/checks.rst for placement |
| starting utilization | 46% | 47.57% at placement in the locked outline (49.09% routed) | runs/checks.rst |
| outline | 1.3 : 1, fixed at RTL freeze | 177.255 x 136.350 um (24,169 um2, locked) | release run, goals |
| SLVT share | at most 32% | 8.46% routed | runs/checks.rst |
| M7 for the chip spine | a third of the tracks | 920 of 2,770 tracks free (33.2%) in 19 bands | runs/checks.rst |
| static IR drop | 2% per rail, about 1% aimed | VDD 1.48%, VSS 1.28% | release run, ir |
| skew at port registers | 50 ps from the mean (func) | 9.5 ps (item `port_skew/func/SS/clk`); the figure `port_skew_ns`, worst over both modes, is 13.6 ps (shift, SS, limit 500 ps); clock pin slew 41.1 ps | release run, clocks |
| power (workload) | | 38.7 mW | release run, power |
| DRC, LVS, routing, antenna | clean | pass (antenna not applicable on ASAP7) | release run |
| RTL coverage | 90% lines and branches | 99.5% lines, 98.9% branches | release run, coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 85% (17 of 20) | release run, mutants |
| scan shift, 16 chains | every chain | all pass | release run, checks |
| four-state reset check | no unknown control output | pass on the RTL and the routed netlist | release run, checks |
| tiling in the array | unchanged | pass at 179.712 x 139.860 um | release run, checks (runs/tiling.rst) |

## What is closed and what is open

The block is not signed off. The release run ended SIGNOFF OPEN: 26 checks passed, among them
slack in both modes at SS, TT and FF, clocks, crossings, exceptions, electrical, ir, drc, lvs,
routing, equiv, rtl, gatesim, bench, power and coverage, and the two open items below stand in
`signoff/pending`. `signoff run signoff/fde_engine.toml --release` on the same build ended
SIGNOFF FAIL for those two, with 27 checks passed (runs/signoff.rst), and release 1.0 is made on
this routed database (doc/release-1.0.rst).

Open, each in `signoff/pending` with its figure:
- The window period is 312 cycles against the 256 required, so the receiver needs 624 engines in
  place of 512. Four structures of the program were placed in full in the schedule checker:
  the third layout's program at 376 cycles, the same operations placed as a modulo schedule at
  362, the streamed forward transform with the bin stage at 312, which is built, and the same
  filtering path with the adaptation run as separate sub-transform stages at 310, which is not
  built (its plan is doc/schedule_interleaved.rst). No unit is full, but the adaptation chain needs
  the register file, which the forward transform holds in offsets 47 to 130 of every slot, and
  placed alone it takes 957 cycles, more than a 256-cycle period leaves it (runs/schedule.rst).
- Mutation testing catches 25 of 30 mutants over all modules, below the 85% bar (control logic,
  17 of 20, passes). Each of the survivors was traced to a change that reaches no port under any
  input that the interface manual allows (runs/mutants.rst).

Closed: the specification with the streamed schedule and its review (third review, rows 20 to 28
of the review table), the interface manual and the integration notes; the bit-exact model and the
schedule checker with its four structures; the RTL at six lanes, frozen a third time at commit
bf858db, with all eight register-file read ports in use; the testbench, ten runs bit-exact in
both simulators and on the netlists; the constraints for `func` and `shift`; the flow from
synthesis to a routed, filled and streamed block in the locked outline; the project's scan, reset,
layout, view and tiling checks; the hand-off views (abstract LEF, SS and FF timing models, netlist,
SPEF, SDC, pin order) by `make views`.

Also noted: the floorplan gives the register file no region, and placement put its flops beside
the sequencer that addresses them, away from the lanes (runs/paths.rst), where the `rf_read` group
still meets its setup time; the drop analysis adds 3 mW to each SRAM's own Liberty power, so it is
pessimistic against the specification's 3 mW per SRAM, and it meets 2% but not the 1% aimed; at a
step size below 4096 the feedback of lags 32 to 63 has a gain below 1/16 (runs/second_review.rst);
the clock root's double-width rule is not realised by the router; the views have not been used in
a chip flow.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model, schedule and unit tests, the testbench in both simulators, the sign-off function
checks on the RTL (lock, design, bench and mutants), the flow through placement with its floorplan
and scan check and the equivalence proof of the placed netlist, and the early sign-off run on the
placed design. `make signoff` rebuilds the block from the RTL to the GDS and runs the whole sign-off
and the project's checks; `make views` writes the hand-off views into `build/views/`.

Required tools: the `signoff` command, which is the project's sign-off and is installed on the
build machines, OpenROAD, Verilator, Yosys and KLayout, and the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/README.rst`, which also says which tool runs
each step. The ASAP7 platform is read from `$FLOW_HOME` (default `/opt/orfs/flow`); no kit file is
kept in the repository.

## Repository

| folder | contents |
|---|---|
| rtl/ | the engine's RTL, one module per file; `rtl/macros/` holds simulation models of the SRAM macros |
| tb/ | the top-level testbench |
| model/ | the bit-exact reference model, the schedule checker and its placements, the bench data generator |
| tests/ | model, schedule and unit tests; generated test inputs in `tests/cases/` |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | one layout script per stage |
| tools/ | the tool layer: synthesis script, make include, equivalence job, tool versions |
| scripts/ | checks held against the placed and final layout, scan, reset, view and tiling checks, reports, view writers |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface manual, integration notes, review table and release note |
| runs/ | run records and the table of runs |
