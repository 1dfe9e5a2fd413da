# Haleakala-FDE equalizer engine

`fde_engine` is one adaptive 2x2 frequency-domain equalizer engine of a 100G coherent receiver DSP,
hardened flat on ASAP7 at 1.0 GHz with four SRAM macros. It takes one 50% overlap-save window of
64 samples per polarization, filters it with Hxx, Hxy, Hyx and Hyy in the frequency domain, folds
the spectrum for twofold decimation and returns 16 symbols per polarization. On one window in eight
it adapts the filters by the constant-modulus algorithm, and a ring on its own clock carries step
size, radius, energy threshold, active length and the adaptation restart. Six multiply lanes and a
radix-4 butterfly run one microcoded schedule, one window every 312 cycles, so the receiver tiles
624 engines.

Release 2.1 adds to release 2.0 1,039 spare cells in 57 groups and a read-only revision field in
bits 63:60 of the ring's capture word, so that a later change can be built in metal alone and a die
shows which metal revision it carries. The revision is 0. The function, the window period, the
outline, the pins and the pin order are those of release 2.0. The RTL is frozen at commit bddf320,
which adds the revision wrapper. The picture shows the placement by unit of the release build, with
the spare groups and the revision cells framed, over a faint view of its routing.

![placement by unit](runs/layout.png)

## Targets and results

Every figure comes from `make signoff` run from a clean checkout of commit 0b51581 with an empty
build folder (doc/release-2.1.rst). The check column names the sign-off check, or the project's
script, that gave the figure. SRAM path figures rest on a typical-only view, and the power on the
fakeram Liberty power, so they are estimates.

| target | limit | result | check |
|---|---|---|---|
| setup at SS, 5% OCV | 1.0 ns, 30 ps uncertainty | +37.0 ps func, +5.32 ns shift | slack |
| hold at FF | 8 ps uncertainty | +8.2 ps | slack |
| window period | 256 cycles | 312 cycles, missed | goals, `bench_window_cycles` |
| latency | 512 cycles | 390 cycles | goals, `bench_latency_cycles` |
| workload power | goal of the power plan, 28.4 mW | 27.9 mW, an estimate: the fakeram Liberty charges every SRAM clock edge, which makes most of the saving of the SRAM clock gates | goals, `power_mw` |
| outline | 1.3 : 1, fixed | 177.255 x 136.350 um | goals, `die_area_um2` |
| pins and pin order | as released | all 119 at release 2.0's place | `scripts/check_pins.py` |
| spare cells | 1 to 2% of the routed cells | 1,039 in 57 groups, 1.69% of 61,488 | `scripts/check_spares.py` |
| metal-only change | V1 and M2 alone | revision 1 on a copy: 0 cells changed, 2 nets rerouted, V1 and M2 changed | trial: frozen, `scripts/compare_masks.py` |
| static IR drop | 2% per rail | 0.64% VDD, 0.56% VSS | ir |
| skew at port registers | 50 ps (func) | 10.6 ps at SS | clocks |
| clock pin slew | 60 ps | 58.6 ps at TT | clocks |
| SLVT share | at most 32% | 6.09% of the routed cells | `scripts/check_floorplan.tcl` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 by the main testbench alone | mutants |
| coverage | 90% lines and branches | 99.5%, 98.9% | coverage |
| scan shift | every chain | 16 chains with the 82 spare flops, every SRAM clock running | `scripts/check_scan.sh` |
| DRC, LVS | clean | pass | drc, lvs |

## What is closed and what is open

The block is not signed off. The whole run ended SIGNOFF OPEN with 27 checks passed and one item
open, the window period (312 cycles against 256), which stands in `signoff/pending` with its cause
(runs/schedule.rst). Every other target of the table is met, and so are the project's own checks:
scan shift, four-state reset, spares, the clock gates' spans on the RTL and both netlists,
floorplan, layout, pins, views and tiling (runs/signoff.rst, Release 2.1). The trial of revision 1
is a trial and makes no release (runs/metal_trial.rst). `signoff run signoff/fde_engine.toml --release` on the same
build ended SIGNOFF FAIL on the window period alone, with 28 checks passed (doc/release-2.1.rst).

## Building

The test command, which CI runs through `.ci/run`, is

    make test

`make signoff` rebuilds the block from the RTL to GDS and runs the sign-off, the project's own
checks and the metal-only trial of revision 1 on a copy of the routed block; `make views` writes
the hand-off views. The sign-off is the installed `signoff` command. The synthesis, layout,
simulation and equivalence tools, their versions and which step each runs are listed in
`tools/README.rst`. The ASAP7 platform is read from `$FLOW_HOME` (default `/opt/orfs/flow`).
Release 2.0 builds from commit 09a0bf2, release 1.2 from commit 0296d5d and release 1.1 from
commit 9af4cc7. The specification, interface manual, integration notes, review table and release
notes are in `doc/`, the run records in `runs/`.
