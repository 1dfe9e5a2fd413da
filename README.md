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

![placed engine](runs/layout.png)

## Targets and results

Figures come from the runs named, on the commits given. The SRAMs have a typical timing view only,
so every figure of an SRAM path is an estimate. "Whole run" is the second whole
`signoff run signoff/fde_engine.toml --record` on the second routed layout (layout of commit
06e6cd3, record in runs/signoff.rst, figures in runs/signoff.csv).

| target | limit | measured | run | commit |
|---|---|---|---|---|
| setup at SS, 5% OCV, both modes | 1.0 ns, 30 ps uncertainty | +37.8 ps (func), passes in shift | whole run, slack | 06e6cd3 |
| hold at FF, both modes | 8 ps uncertainty | +8.6 ps | whole run, slack | 06e6cd3 |
| window period (bench_window_cycles) | 256 cycles | 376 cycles, missed | whole run, bench and goals | 06e6cd3 |
| latency (bench_latency_cycles) | 512 cycles | 499 cycles | whole run, bench and goals | 06e6cd3 |
| bit-exact to the model | every symbol | six bench runs pass on RTL and netlists | whole run, bench and gatesim | 06e6cd3 |
| lanes | 3 to 6, nearest 52,000 cells | 6 | runs/cell_counts.rst | 6e916d4 |
| placed cells | about 52,000 | 48,213 placed, 52,117 routed | runs/placement_lanes6.rst, whole run | 5d3f8d0, 06e6cd3 |
| starting utilization | 46% | 45.95% (47.76% routed) | runs/placement_lanes6.rst, runs/checks.rst | 5d3f8d0 |
| outline | 1.3 : 1 | 172.692 x 132.840 um, fixed at RTL freeze | flow/settings.tcl | ab56365 |
| SLVT share | at most 32% | 3.16% routed | runs/checks.rst | 06e6cd3 |
| M7 for the chip spine | a third of the tracks | 900 of 2,698 tracks free in 18 bands | runs/checks.rst | 06e6cd3 |
| static IR drop | 2% per rail, about 1% aimed | VDD 1.51%, VSS 1.27% | whole run, ir | 06e6cd3 |
| skew at port registers | 50 ps from the mean (func) | 7.7 ps (clk, SS); tree skew 37.2 ps, clock pin slew 51.0 ps | whole run, clocks | 06e6cd3 |
| power (workload) | | 37.5 mW | whole run, power | 06e6cd3 |
| DRC, LVS, routing, antenna | clean | pass (antenna not applicable on ASAP7) | whole run | 06e6cd3 |
| RTL coverage | 90% lines and branches | 99.2% lines, 98.3% branches | whole run, coverage | 06e6cd3 |
| mutants caught | 85% of 30, 70% of 20 in control | 76.7% (23 of 30), 80% (16 of 20) | whole run, mutants | 06e6cd3 |
| scan shift, 16 chains | every chain | all pass | runs/checks.rst | 06e6cd3 |
| four-state reset check | no unknown control output | pass on RTL and netlist | runs/checks.rst | 06e6cd3 |

## What is closed and what is open

The block is not signed off. The second whole run ended SIGNOFF FAIL on crossings and exceptions:
the configuration did not yet list the core reset's asynchronous assertion past its synchronizer,
and the constraints file was edited while the run read it. Both checks were run again alone on
the same layout and pass (crossings 11 of 11 at commit 07a0404, exceptions 3 of 3), but no whole
run has yet been made with them.

Closed: the specification, interface manual, review table and integration notes; the bit-exact
model and its tests; the schedule with its per-cycle conflict checker; the full RTL at six lanes,
frozen at commit 5d3f8d0 with the outline above; the testbench, which passes all six runs bit-exact
in both simulators and on the netlists; the constraints for `func` and `shift`; the flow from
synthesis to a routed, filled and streamed block; timing at both corners in both modes, drop,
DRC, LVS and routing at sign-off; the project's scan, reset and layout checks; the hand-off views
(abstract LEF, SS and FF timing models, netlist, SPEF, SDC, pin order) by `make views`.

Open, each in `signoff/pending` with its figure:
- The window period is 376 cycles against the required 256. The two single-port spectrum SRAMs,
  the twiddle lanes and the butterfly bind (runs/schedule.rst). The chip's engine count follows
  the period (752 engines at 376 cycles).
- Mutation testing catches 23 of 30 mutants over all modules, below the 85% bar. The seven
  survivors change no port and are explained in the pending list.

Also noted: the schedule uses six of the register file's eight read ports, and the other two
have no load and are removed by synthesis; the drop analysis adds 3 mW to each SRAM's own
Liberty power, so it is pessimistic against the specification's 3 mW per SRAM.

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
