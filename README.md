# Haleakala-FDE equalizer engine

`fde_engine` is one adaptive 2x2 frequency-domain equalizer engine of a 100G coherent receiver DSP,
hardened flat on ASAP7 at 1.0 GHz with four SRAM macros. It takes one 50% overlap-save window of
64 samples per polarization, filters it with Hxx, Hxy, Hyx and Hyy in the frequency domain, folds
the spectrum for twofold decimation and returns 16 symbols per polarization. On one window in eight
it adapts the filters by the constant-modulus algorithm, and a ring on its own clock carries step
size, radius, energy threshold, active length and the adaptation restart. Six multiply lanes and a
radix-4 butterfly run one microcoded schedule, one window every 312 cycles, so the receiver tiles
624 engines.

Main holds the revision that becomes release 2.0: the restart of release 1.2 is now part of the
RTL, and the revision recovers power in the same outline and pins. The figures below are those of
release 1.2 (run of commit 1b7a49a) until the revision has its own whole run. Release 1.2, the
restart as an ECO on the routed database of release 1.1, builds from commit 0296d5d with `make
signoff`.

![placement by unit](runs/layout.png)

## Targets and results

Release 1.2, `make signoff` from a clean checkout of commit 1b7a49a (runs/eco_restart.rst, Whole
run of release 1.2). SRAM path figures rest on a typical-only view and are estimates.

| target | limit | result | check |
|---|---|---|---|
| setup at SS, 5% OCV | 1.0 ns, 30 ps uncertainty | +30.1 ps func, +5.22 ns shift | slack |
| hold at FF | 8 ps uncertainty | +5.0 ps | slack |
| window period | 256 cycles | 312 cycles, missed | goals, `bench_window_cycles` |
| latency | 512 cycles | 390 cycles | goals, `bench_latency_cycles` |
| outline | 1.3 : 1, fixed | 177.255 x 136.350 um | goals, `die_area_um2` |
| static IR drop | 2% per rail | 1.48% VDD, 1.28% VSS | ir |
| power, workload | | 39.4 mW | power, `power_mw` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 with the gate bench; 25 of 30 by the main testbench alone | mutants |

## What is open

The block is not signed off. The window period (312 cycles against 256) stands in
`signoff/pending` with its cause (runs/schedule.rst), and a `--release` run, which counts the main
testbench alone, reads 25 of 30 mutants.

## Building

The test command, which CI runs through `.ci/run`, is

    make test

`make signoff` rebuilds the block from the RTL to GDS and runs the sign-off and the project's own
checks; `make views` writes the hand-off views. The sign-off is the installed `signoff` command.
The synthesis, layout, simulation and equivalence tools, their versions and which step each runs
are listed in `tools/README.rst`. The ASAP7 platform is read from `$FLOW_HOME` (default
`/opt/orfs/flow`). The specification, interface manual, integration notes, review table and
release notes are in `doc/`, the run records in `runs/`.
