# Haleakala-FDE equalizer engine

`fde_engine` is one adaptive 2x2 frequency-domain equalizer engine of a 100G coherent receiver DSP.
It takes one 50% overlap-save window of 64 samples per polarization, transforms both polarizations
with a 64-point radix-4 FFT, applies the four filters Hxx, Hxy, Hyx and Hyy, folds the spectrum for
twofold decimation and returns 16 symbols per polarization through a 32-point inverse transform.
On one window in eight it adapts the filters by the constant-modulus algorithm with a gradient
constraint, and a tap-energy rule sets the active filter length between 8 and 32 taps. A
microcoded sequencer runs the transforms, six multiply lanes and the memories on one fixed
schedule, in which the forward transform and the bin stage stream through the register file
without passing through memory. Step size, radius, energy threshold and, from release 1.2, an
adaptation restart arrive over a daisy-chained register ring on its own clock. The block is
hardened flat on ASAP7 at 1.0 GHz with four SRAM macros. It takes one window every 312 cycles, so
the receiver tiles 624 engines.

The design is described in `doc/specification.rst`, its ports and ring registers in
`doc/interface.rst`, what the chip provides around it in `doc/integration.rst`, the findings of
the reviews in `doc/design_review.rst`, the restart change in `doc/eco_restart.rst`, and the
releases in `doc/release-1.0.rst`, `doc/release-1.1.rst` and `doc/release-1.2.rst`.

Release 1.2 is the routed block of release 1.1 with the adaptation restart put in as a functional
ECO: the RTL, constraints and stage scripts of release 1.1 are unchanged, so `make` rebuilds its
routed database byte for byte, and the change is a set of patches in `eco/restart/` and the stage
scripts `flow/eco_restart_*.tcl` on that database. The hand-off is the ECO layout, signed off by
the configuration `signoff/fde_engine_restart.toml`. The picture, drawn by `make picture-units` from the ECO's final
DEF of the run of commit 1b7a49a, shows its placement by unit over a faint view of the routing,
with the ECO's 424 new gates in magenta beside the coefficient store and the sequencer (its new
registers and repair buffers take their unit's colour); the routing of release 1.1 is in
`runs/layout_1_1.png`.

![placement by unit](runs/layout.png)

## Targets and results

The figures are those of the restart configuration, the hand-off of release 1.2, from `make
signoff` from a clean checkout of commit 1b7a49a with an empty build folder, which rebuilt release
1.1, built the ECO on it and ran both configurations with `--record` and the project's checks on
both layouts (runs/eco_restart.rst, Whole run of release 1.2; figures in runs/signoff.csv). The
run column names the sign-off check, item or figure, or the project's script, that gave each one.
The release 1.1 column is the same run's configuration `signoff/fde_engine.toml`, whose final
database is that of release 1.1 byte for byte. The SRAMs have a typical timing view only, so every
figure of an SRAM path is an estimate.

| target | limit | release 1.2 (ECO) | release 1.1 | run, check |
|---|---|---|---|---|
| setup at SS, 5% OCV, both modes | 1.0 ns, 30 ps uncertainty | +30.1 ps (func), +5.22 ns (shift) | +30.1 ps, +5.25 ns | slack, `setup_slack_func_SS_ns`, `setup_slack_shift_SS_ns` |
| hold at FF, both modes | 8 ps uncertainty | +5.0 ps | +5.7 ps | slack, `hold_slack_ns` |
| window period | 256 cycles | 312 cycles, missed | 312 cycles, missed | bench and goals, `bench_window_cycles` |
| latency | 512 cycles | 390 cycles | 390 cycles | bench and goals, `bench_latency_cycles` |
| bit-exact to the model | every symbol | twelve bench runs pass on the patched RTL and both netlists | ten runs | bench, gatesim |
| lanes | 3 to 6 | 6 | 6 | runs/schedule.rst |
| placed cells | about 52,000 | 52,138 synthesized (`synth_cells`, the resynthesized copy), 59,606 routed (`placed_cells`) | 51,622 and 59,193 | size |
| ECO size | the plan's bounds: 700 added, 100 removed, 100 moved, 1,500 nets | 445 added, 32 removed, 0 moved, 0 resized, 999 nets rerouted | | frozen, goals |
| pins, ports, pin order, outline, start cells | unchanged | unchanged | | frozen |
| starting utilization | 46% | 48.44% at placement (release 1.1), 50.96% routed | 50.79% routed | `scripts/check_floorplan.tcl`; `utilisation_pct` |
| outline | 1.3 : 1, fixed at RTL freeze | 177.255 x 136.350 um (24,169 um2, locked) | the same | goals, `die_area_um2` |
| SLVT share | at most 32% | 11.59% of the routed cells | 11.66% | `scripts/check_floorplan.tcl`, final block |
| M7 for the chip spine | a third of the tracks | 19 bands, 33.2% of the width, no block net inside | the same | `scripts/check_floorplan.tcl`, final block |
| static IR drop | 2% per rail, about 1% aimed | VDD 1.48%, VSS 1.28% | 1.48%, 1.28% | ir |
| skew at port registers | 50 ps from the mean (func) | 12.3 ps (`port_skew/func/SS/clk`); `port_skew_ns` 53.4 ps in shift against 500 ps | 12.2 ps; 53.4 ps | clocks |
| clock pin slew | 60 ps | 49.3 ps at TT | 49.3 ps | clocks, `clock_slew_ps` |
| power (workload) | | 39.4 mW | 39.4 mW | power, `power_mw` |
| DRC, LVS, routing, antenna | clean | pass (antenna not applicable on ASAP7) | pass | drc, lvs, routing |
| RTL coverage | 90% lines and branches | 99.5% lines, 98.9% branches | 99.5%, 98.9% | coverage |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 19 of 20 (95%) with the gate bench; 25 of 30 by the main testbench alone | 26 of 30, 19 of 20 with the gate bench | mutants |
| scan shift, 16 chains | every chain | all pass | all pass | `scripts/check_scan.sh` |
| four-state reset check | no unknown control output | pass on the patched RTL and the ECO netlist | pass | `scripts/check_reset.sh` |
| gated clock span | the specification's edges | pass on the patched RTL and both ECO netlists | pass | gate bench, `scripts/check_gate.sh` |
| tiling in the array | unchanged | pass at 179.712 x 139.860 um | pass | `scripts/check_tiling.py` on the views |

## What is closed and what is open

The block is not signed off. In the run of commit 1b7a49a the restart configuration ended
SIGNOFF OPEN with 28 checks passed, with the window period as the only open item, and release 1.1's configuration ended
SIGNOFF OPEN with 27 checks passed and the same item open. `signoff run
signoff/fde_engine_restart.toml --release` on the same build ended SIGNOFF FAIL with 28 checks passed, the record among them, on the window period and on the mutants as the main testbench alone counts them (25 of 30). Release 1.2
(doc/release-1.2.rst) is made on the ECO layout of that build. Releases 1.1 and 1.0 were made on
the routed databases of commits 9af4cc7 and 137c511.

Open:
- The window period is 312 cycles against the 256 required, so the receiver needs 624 engines in
  place of 512. Five structures of the program were placed in full and bit-exact in the schedule
  checker: the third layout's program at 376 cycles, the same operations placed as a modulo
  schedule at 362, the streamed forward transform with the bin stage at 312, which is built, the
  adaptation run as separate sub-transform stages at 310 (plan in doc/schedule_interleaved.rst,
  reviewed), and a fused constraint transform through the butterfly history at 297. The last two
  are not built, because each adds 6 to 8% to the engine for 1 to 5% fewer engines. What binds is
  the end of the adaptation chain in the last slot before the rounding, behind a filtering path
  that holds the butterfly for most of each slot (runs/schedule.rst). Reaching 256 needs the
  adaptation jobs interleaved with the filtering path cycle by cycle, which is reasoned and not
  placed. It stands in `signoff/pending` under both configurations with its figure.
- A `--release` run counts only the main testbench for mutants, which may not reach inside the
  design, so it reads 25 of 30 over all modules on either RTL: the three mutants that hold the
  datapath clock gate open show at no port and are caught by the gate bench alone. The whole runs,
  which count the gate bench, pass with 26 of 30 and 19 of 20 (runs/mutants.rst).

Closed: the restart of release 1.2, specified (specification, Restart; interface manual,
Configuration ring), reviewed (doc/design_review.rst, Release 1.2 review, rows 49 to 63), modelled
bit-exact, with the bench data of release 1.1 regenerated byte for byte from the changed model;
its RTL, bench and unit test patches; the ECO on the routed database of release 1.1, proved equal
to the patched RTL before placement and in sign-off, with 445 cells added, 32 removed, no start
cell moved, and the pins, ports, pin order, outline and start cells held by the frozen check; the
gate bench, which holds the gated datapath clock to the span that the specification now gives and
answers the three mutants that held it open; the specification with the streamed schedule and its
reviews, the interface manual and the integration notes; the bit-exact model and the schedule
checker with its five structures; the RTL of release 1.1 at six lanes, frozen at commit bf858db;
the constraints for `func` and `shift`; the flow from synthesis to a routed, filled and streamed
block in the locked outline, rebuilt byte for byte; the project's scan, reset, layout, gate, view
and tiling checks on both layouts; the hand-off views of both.

Also noted: the register file's region makes its registers the latest clock leaves (tree skew
66.9 ps); the worst hold path of the ECO layout is a scan hop into `u_coef_store.distributed[3]`,
whose clock leaf took a new register, at the block's hold figure; the ECO's patch finder is
heuristic and rests on the equivalence proofs; `load_k0` is decoded from the drain job's pipeline
and must move with any program change; the bench data of release 1.1 carry noise in bits 63:50 of
their ring words, which the patched testbench clears in bit 56 when it plays them; the drop
analysis adds 3 mW to each SRAM's own Liberty power and meets 2% but not the 1% aimed; at a step
size below 4096 the feedback of lags 32 to 63 has a gain below 1/16; the clock root's
double-width rule is not realised by the router; the views have not been used in a chip flow.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model, schedule and unit tests (among them the test that regenerates the bench data of
release 1.1 byte for byte from the model with restart), the unit tests of the patched RTL, the
testbench and the gate bench in both simulators, the gate bench's fault runs (`make
check-gate-fails`), the sign-off function checks on the RTL (lock, design, bench and mutants), the
flow through placement with its floorplan and scan check and the equivalence proof of the placed
netlist, the early sign-off run on the placed design, and the design and bench checks of the
restart configuration on the patched copy. `make signoff` rebuilds release 1.1 from the RTL to the
GDS, builds the ECO on it (`make eco`), runs both sign-off configurations and the project's checks
on both layouts, among them the gate bench on the synthesized and final netlists and the hand-off
views; `make views` writes the views of release 1.1 into `build/views/`, and `make eco-checks`
those of the ECO layout into `build/eco/restart/views/`. `make picture-units` draws the layout
picture above from the ECO's final DEF.

Required tools: the `signoff` command, which is the project's sign-off and is installed on the
build machines, OpenROAD, Verilator, Yosys and KLayout, and the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/README.rst`, which also says which tool runs
each step. The ASAP7 platform is read from `$FLOW_HOME` (default `/opt/orfs/flow`); no kit file is
kept in the repository.

## Repository

| folder | contents |
|---|---|
| rtl/ | the engine's RTL of release 1.1, one module per file; `rtl/macros/` holds simulation models of the SRAM macros |
| eco/restart/ | the patches of release 1.2 to the RTL, the testbench and the unit tests, which make applies to a copy under `build/` |
| tb/ | the top-level testbench, and the checker of the gated datapath clock that the gate bench adds to it |
| model/ | the bit-exact reference model, the schedule checker and its placements, the bench data generator |
| tests/ | model, schedule and unit tests; generated test inputs in `tests/cases/` |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | one layout script per stage, and the stages of the restart ECO (`eco_restart_*.tcl`) |
| tools/ | the tool layer: synthesis script, make include, equivalence job, tool versions |
| scripts/ | checks held against the placed and final layout, scan, reset, gate, view and tiling checks, reports, view writers |
| signoff/ | the sign-off configurations of release 1.1 and of the restart ECO, their common part, the locked limits and the pending list |
| doc/ | specification, interface manual, integration notes, review table, the restart plan and the release notes |
| runs/ | run records and the table of runs |
