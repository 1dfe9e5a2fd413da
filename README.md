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

Figures come from the runs named, on the commit given. The SRAMs have a typical timing view only,
so every figure of an SRAM path is an estimate.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock at SS, 5% OCV, placed | 1.0 ns | WNS +28.8 ps (clk group, ideal clocks) | `make ci-flow`, runs/placement_lanes6.rst | 5d3f8d0 |
| window period (bench_window_cycles) | 256 cycles | 376 cycles, missed | signoff bench, workload run | 5d3f8d0 |
| latency (bench_latency_cycles) | 512 cycles | 499 cycles | signoff bench, workload run | 5d3f8d0 |
| lanes | 3 to 6, nearest 52,000 cells | 6 | runs/cell_counts.rst | 6e916d4 |
| placed cells | about 52,000 | 48,213 | `make ci-flow` | 5d3f8d0 |
| starting utilization | 46% | 45.95% | `make ci-flow` | 5d3f8d0 |
| outline | 1.3 : 1 | 172.3 x 132.6 um die (1.30 : 1) | `make ci-flow` | 5d3f8d0 |
| SLVT share | at most 32% | 7.4% | `make ci-flow` | 5d3f8d0 |
| bit-exact to the model | every symbol | all six bench runs pass | signoff bench | 5d3f8d0 |
| RTL coverage | 90% lines and branches | passes | signoff coverage | 07b84a8 |
| mutants caught | 85% of 30, 70% of 20 in control | 73% and 75% | signoff mutants | 07b84a8 |
| static IR drop | 2% per rail | not yet measured on a routed block | | |
| routed sign-off | SIGNOFF PASS | not yet run | | |

## What is closed and what is open

Closed: the specification and interface manual, the bit-exact NumPy model and its tests (the review
findings on the update sign, the centred active window, the update order and the tail energies),
the schedule with its per-cycle conflict checker, the full RTL at six lanes, the self-checking
testbench that passes all six runs bit-exact in both simulators, the constraints for the `func` and
`shift` modes, and the flow from synthesis to a placed design with 16 scan chains, whose placed
netlist is proved equal to the RTL.

Open:
- The window period is 376 cycles against the required 256. The two single-port spectrum SRAMs,
  the twiddle lanes and the butterfly bind (runs/schedule.rst). The chip's engine count follows
  the period.
- Mutation testing catches 22 of 30 mutants over all modules, below the 85% bar.
- The routed layout, GDS, the whole sign-off run in both modes, power and IR drop are not done.
- The schedule uses five of the register file's eight read ports; the other three have no load
  and are removed by synthesis.

Each open sign-off item stands in `signoff/pending` with its figure.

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
| scripts/ | checks held against the placed design |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface manual and review table |
| runs/ | run records and the table of runs |
