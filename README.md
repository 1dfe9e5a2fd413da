# Haleakala-FDE equalizer engine

`fde_engine` is one adaptive 2x2 frequency-domain equalizer engine of a 100G coherent receiver DSP,
hardened flat on ASAP7 at 1.0 GHz with four SRAM macros. It takes one 50% overlap-save window of
64 samples per polarization, filters it with Hxx, Hxy, Hyx and Hyy in the frequency domain, folds
the spectrum for twofold decimation and returns 16 symbols per polarization. On one window in eight
it adapts the filters by the constant-modulus algorithm, and a ring on its own clock carries step
size, radius, energy threshold, active length and the adaptation restart. Six multiply lanes and a
radix-4 butterfly run one microcoded schedule, one window every 312 cycles, so the receiver tiles
624 engines.

Release 2.0 is built from its RTL, which holds the restart of release 1.2, and draws 27.8 mW on the
workload against 39.4 mW for release 1.2, in the same outline and with the same pins. Every SRAM
clock pin is gated by its macro's enable, and the sequencer's job pipelines load only while a job
is in flight. The RTL is frozen at commit a76c738. The picture shows the placement by unit of the
release build over a faint view of its routing.

![placement by unit](runs/layout.png)

## Targets and results

Every figure comes from `make signoff` run from a clean checkout of commit 09a0bf2 with an empty
build folder (doc/release-2.0.rst). The check column names the sign-off check, or the project's
script, that gave the figure. SRAM path figures rest on a typical-only view and are estimates.

| target | limit | result | check |
|---|---|---|---|
| setup at SS, 5% OCV | 1.0 ns, 30 ps uncertainty | +30.8 ps func, +5.33 ns shift | slack |
| hold at FF | 8 ps uncertainty | +5.6 ps | slack |
| window period | 256 cycles | 312 cycles, missed | goals, `bench_window_cycles` |
| latency | 512 cycles | 390 cycles | goals, `bench_latency_cycles` |
| workload power | goal of the power plan, 28.4 mW | 27.8 mW | goals, `power_mw` |
| outline | 1.3 : 1, fixed | 177.255 x 136.350 um | goals, `die_area_um2` |
| pins and pin order | as released | all 119 at release 1.2's place | `scripts/check_pins.py` |
| static IR drop | 2% per rail | 0.64% VDD, 0.56% VSS | ir |
| skew at port registers | 50 ps (func) | 7.9 ps at SS | clocks |
| SLVT share | at most 32% | 9.07% of the routed cells | `scripts/check_floorplan.tcl` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 by the main testbench alone | mutants |
| coverage | 90% lines and branches | 99.5%, 98.9% | coverage |
| DRC, LVS | clean | pass | drc, lvs |

## What is closed and what is open

The block is not signed off. The whole run ended SIGNOFF OPEN with 27 checks passed and one item
open, the window period (312 cycles against 256), which stands in `signoff/pending` with its cause
(runs/schedule.rst). Every other target of the table is met, and so are the project's own checks:
scan shift, four-state reset, the clock gates' spans on the RTL and both netlists, floorplan,
pins, views and tiling (runs/signoff.rst, Release 2.0). `signoff run signoff/fde_engine.toml --release` on the same build is recorded
in doc/release-2.0.rst.

## Building

The test command, which CI runs through `.ci/run`, is

    make test

`make signoff` rebuilds the block from the RTL to GDS and runs the sign-off and the project's own
checks; `make views` writes the hand-off views. The sign-off is the installed `signoff` command.
The synthesis, layout, simulation and equivalence tools, their versions and which step each runs
are listed in `tools/README.rst`. The ASAP7 platform is read from `$FLOW_HOME` (default
`/opt/orfs/flow`). Release 1.2 builds from commit 0296d5d and release 1.1 from commit 9af4cc7. The
specification, interface manual, integration notes, review table and release notes are in `doc/`,
the run records in `runs/`.
