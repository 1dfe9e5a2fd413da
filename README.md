# Haleakala-FDE equalizer engine

`fde_engine` is one adaptive 2x2 frequency-domain equalizer engine of a 100G coherent receiver DSP.
It takes one 50% overlap-save window of 64 samples per polarization, transforms both polarizations
with a 64-point radix-4 FFT, applies the four filters Hxx, Hxy, Hyx and Hyy, folds the spectrum for
twofold decimation and returns 16 symbols per polarization through a 32-point inverse transform.
On one window in eight it adapts the filters by the constant-modulus algorithm with a gradient
constraint, and a tap-energy rule sets the active filter length between 8 and 32 taps. A
microcoded sequencer runs the transforms, lanes and memories on one fixed schedule. Step size,
radius and energy threshold arrive over a daisy-chained register ring on its own clock. The block
is hardened flat on ASAP7 at 1.0 GHz with four SRAM macros and is tiled 512 times (or as many as
the window period requires) in the receiver.

The design is described in `doc/specification.rst`, its ports and ring registers in
`doc/interface.rst`, and the findings of the plan's review in `doc/design_review.rst`.

![routed engine](runs/layout.png)

## Targets and results

Figures come from the runs named, on the commits given. The SRAMs have a typical timing view only,
so every figure of an SRAM path is an estimate. "Whole run" is the whole
`signoff run signoff/fde_engine.toml --record` on the third routed layout (layout of commit
a0e50d9, sign-off configuration of commit 0500900, record in runs/signoff.rst, figures in
runs/signoff.csv).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, 5% OCV, both modes | 1.0 ns, 30 ps uncertainty | +48.9 ps (func), +5.26 ns (shift) | whole run, slack | a0e50d9 |
| hold at FF, both modes | 8 ps uncertainty | +6.4 ps | whole run, slack | a0e50d9 |
| window period (bench_window_cycles) | 256 cycles | 376 cycles, missed | whole run, bench and goals | a0e50d9 |
| latency (bench_latency_cycles) | 512 cycles | 499 cycles | whole run, bench and goals | a0e50d9 |
| bit-exact to the model | every symbol | nine bench runs pass on RTL and netlists | whole run, bench and gatesim | a0e50d9 |
| lanes | 3 to 6, nearest 52,000 cells | 6 | runs/cell_counts.rst | 6e916d4 |
| placed cells | about 52,000 | 50,942 placed, 54,767 routed | runs/checks.rst | a0e50d9 |
| starting utilization | 46% | 45.90% (47.51% routed) | runs/checks.rst | a0e50d9 |
| outline | 1.3 : 1 | 177.255 x 136.350 um, fixed at the second RTL freeze | flow/settings.tcl | 9059c9c |
| SLVT share | at most 32% | 7.79% routed | runs/checks.rst | a0e50d9 |
| M7 for the chip spine | a third of the tracks | 920 of 2,770 tracks free in 19 bands | runs/checks.rst | a0e50d9 |
| static IR drop | 2% per rail, about 1% aimed | VDD 1.48%, VSS 1.28% | whole run, ir | a0e50d9 |
| skew at port registers | 50 ps from the mean (func) | 7.1 ps (clk, SS); tree skew 24.4 ps, clock pin slew 42.9 ps | whole run, clocks | a0e50d9 |
| power (workload) | | 38.1 mW | whole run, power | a0e50d9 |
| DRC, LVS, routing, antenna | clean | pass (antenna not applicable on ASAP7) | whole run | a0e50d9 |
| RTL coverage | 90% lines and branches | 99.0% lines, 98.3% branches | whole run, coverage | a0e50d9 |
| mutants caught | 85% of 30, 70% of 20 in control | 76.7% (23 of 30), 80% (16 of 20) | whole run, mutants | a0e50d9 |
| scan shift, 16 chains | every chain | all pass | runs/checks.rst | a0e50d9 |
| four-state reset check | no unknown control output | pass on RTL and netlist | runs/checks.rst | a0e50d9 |

## What is closed and what is open

The block is not signed off. The whole run on the third layout ended SIGNOFF OPEN: 26 checks
passed, among them slack in both modes at SS, TT and FF, clocks, crossings, exceptions, electrical,
ir, drc, lvs, routing, equiv, rtl, gatesim, bench and coverage, and the two open items below stand
in `signoff/pending`.

Closed: the specification, interface manual, review table and integration notes; the bit-exact
model and its tests; the schedule with its per-cycle conflict checker; the full RTL at six lanes;
the testbench, which passes all nine runs bit-exact in both simulators and on the netlists; the
constraints for `func` and `shift`; the flow from synthesis to a routed, filled and streamed
block; the project's scan, reset and layout checks; the hand-off views (abstract LEF, SS and FF
timing models, netlist, SPEF, SDC, pin order) by `make views`. The five cases of the second
review of the plan are closed (runs/second_review.rst): the active length now opens to 32 for
eight adaptations in every 64, the rounding noise at filter lags 32 to 63 is fed back, which held
it at 1.3 to 1.4 LSB rms in the model at step sizes of 4096 and above, the reset synchronizers delay assertion as well as release, and the first use of a new
coefficient set and two ring updates in one transfer were already handled and now have their
own bench runs.

The RTL changed after its first freeze (commit 5d3f8d0) for those cases. It was frozen again at
commit 175b6da, and the outline was derived again from that netlist at 46%, so that the block
is larger than the first outline (172.692 x 132.840 um) by 5%.

Open, each in `signoff/pending` with its figure:
- The window period is 376 cycles against the required 256. The two single-port spectrum SRAMs,
  the twiddle lanes and the butterfly bind (runs/schedule.rst). The chip's engine count follows
  the period (752 engines at 376 cycles).
- Mutation testing catches 23 of 30 mutants over all modules, below the 85% bar. Of the seven
  survivors, four change no port by earlier probes, one keeps a clock gate open, and two are not
  yet traced; the pending list names them.

Also noted: the schedule uses six of the register file's eight read ports, and the other two
have no load and are removed by synthesis; the drop analysis adds 3 mW to each SRAM's own
Liberty power, so it is pessimistic against the specification's 3 mW per SRAM; at a step size
below 4096 the feedback of lags 32 to 63 has a gain below 1/16, and at 256 the tail was still
growing slowly after 98,304 adaptations of the model (runs/second_review.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make test

It runs the model, schedule and unit tests, the testbench in both simulators, the sign-off function
checks on the RTL (lock, design, bench and mutants), the flow through placement with its floorplan
and scan check and the equivalence proof of the placed netlist, and the early sign-off run on the
placed design.

Required tools: the `signoff` command, which is the project's sign-off and is installed on the
build machines, OpenROAD, Verilator, Yosys and KLayout, and the synthesis, layout, simulation and
equivalence tools listed with their versions in `tools/README.rst`. The ASAP7 platform is read from
`$FLOW_HOME` (default `/opt/orfs/flow`); no kit file is kept in the repository.

## Repository

| folder | contents |
|---|---|
| rtl/ | the engine's RTL, one module per file; `rtl/macros/` holds simulation models of the SRAM macros |
| tb/ | the top-level testbench |
| model/ | the bit-exact reference model, the schedule and its checker, the bench data generator |
| tests/ | model, schedule and unit tests; generated test inputs in `tests/cases/` |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | one layout script per stage |
| tools/ | the tool layer: synthesis script, make include, equivalence job, tool versions |
| scripts/ | checks held against the placed and final layout, scan and reset checks, view writers, pin order |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface manual and review table |
| runs/ | run records and the table of runs |
