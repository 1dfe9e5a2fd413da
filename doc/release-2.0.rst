fde_engine release 2.0
======================

Release 2.0 hands chip integration the fde_engine block built again from its
RTL, with the adaptation restart of release 1.2 taken into the RTL and the
workload's power lowered from 39.4 mW to 27.8 mW an engine. The function,
the window period of 312 cycles, the outline of 177.255 x 136.350 um, the
pins and the pin order are those of release 1.2, so the array of 624 engines
draws about 17.4 W in place of 24.6 W and tiles at the same pitch. For the
chip nothing changes at the ports.

The block is one adaptive 2x2 frequency-domain equalizer engine of the 100G
coherent receiver, hardened flat on ASAP7 at 1.0 GHz with six multiply lanes
and four SRAM macros. It is not signed off. The only open item is the window
period, 312 cycles against 256, which stands in the pending list with its
figure and cause.


Release run
-----------

The release was built from a clean checkout of commit 09a0bf2 with an empty
build folder by ``make signoff`` on 8 threads, which built the block from the
RTL to the GDS, ran ``signoff run signoff/fde_engine.toml --record`` and the
project's checks. The whole run ended ``SIGNOFF OPEN`` with 27 checks
passed and the goals open on the window period alone; the record wrote its
16 figures to ``runs/signoff.csv``. ``signoff run signoff/fde_engine.toml
--release`` then ran on the same build (35 min 50 s) and ended ``SIGNOFF
FAIL``: 28 checks passed, the record among them (18 figures within 2% of
``runs/signoff.csv``) and the mutants as a release counts them, by the main
testbench alone (26 of 30 and 17 of 20), and the release bars refused the
window period alone (312 cycles against 256). Both runs are recorded in the
run record First sign-off of the routed block, under Release 2.0.


What changed since release 1.2
------------------------------

- The restart. The RTL, bench and unit test patches of release 1.2 were
  applied to the tree, and the RTL then equalled the patched copy of the
  release 1.2 build byte for byte (``diff -r``, commit 8837467). The ECO
  stages, patches and patch finder left main, and release 1.2 builds from
  commit 0296d5d. The testbench is the locked one, as release 1.2 plays it.
- SRAM clock gates. Each SRAM clock pin, and each of the two clock pins of
  the input buffer's macro, is behind its own clock gate, opened by the
  macro port's own enable. The macros were clocked in every cycle while the
  workload enables them in 6 to 32% of the cycles, and their Liberty charges
  every clock edge. The span of each gate is in the fde_engine
  specification (Clocks, resets and modes), and a checker of its own in the
  gate testbench holds every gated clock to it.
- Token pipelines. The job engines' token pipelines shift only while a
  token is in flight, their valid bits keep the reset and their other fields
  have none, so synthesis gates them between jobs.
- Register file clock tree. The file's clock gates and tree buffers join the
  file's region after setup repair, so its registers are no longer the
  latest leaves (run record Clock tree of the register file's region).
- Pins. The floorplan places every signal pin from a table of release 1.2's
  positions, because the pin placer had moved 85 of 119 pins with the new
  netlist. ``scripts/check_pins.py`` holds the final pins to the table.

The plan, each means with its estimate and its figure, is in Power recovery
of release 2.0. The RTL was frozen at commit a76c738.


Power
-----

The workload's power by kind, from the power check of the release run and
of the revision's starting point (the RTL with the restart, commit 554a4a0;
run record Workload power by kind, unit and clock gate). The sign-off adds
3 mW to each SRAM for the drop analysis, as the requirements state, and
counts it in the total.

=================================== ============ ============
part, mW                            starting     release 2.0
=================================== ============ ============
SRAM macros, Liberty                14.05        3.28
SRAM macros, added for the drop     12.00        12.00
clock network                       4.01         4.19
registers                           5.10         4.41
combinational logic                 3.82         3.94
total                               38.97        27.81
=================================== ============ ============

The SRAM figures rest on the fakeram Liberty views, which charge a clock
edge whatever the enable, so they are estimates of the model.


Targets
-------

The limits are those of the specification. The figures come from the
release build's ``make signoff``, and the last column names the sign-off
check, item or figure, or the project's script, that gave each one. The SRAMs
have a typical timing view only, so every figure of an SRAM path is an
estimate.

=============================== =============================== =================================================== === ====================================================
target                          limit                           measured                                            met check or script
=============================== =============================== =================================================== === ====================================================
setup at SS, 5% OCV, both modes 1.0 ns, 30 ps uncertainty       +30.8 ps (func), +5.33 ns (shift)                   yes slack
hold at FF, both modes          8 ps uncertainty                +5.6 ps                                             yes slack
window period                   256 cycles                      312 cycles                                          no  bench, goals
latency                         512 cycles                      390 cycles                                          yes bench, goals
workload power                  the power plan's 28.4 mW        27.8 mW                                             yes power, goals
bit-exact to the model          every symbol                    twelve bench runs, RTL and both netlists            yes bench, gatesim
cells                           about 52,000                    52,545 synthesized, 58,850 routed                   yes size, ``placed_cells``
outline                         1.3 : 1, fixed                  177.255 x 136.350 um                                yes goals, ``die_area_um2``
pins and pin order              as released                     all 119 at release 1.2's place                      yes ``scripts/check_pins.py``
SLVT share                      at most 32%                     9.07% routed                                        yes ``scripts/check_floorplan.tcl``
M7 for the chip spine           a third of the tracks           920 of 2,770 tracks free (33.2%)                    yes ``scripts/check_floorplan.tcl``
static IR drop                  2% per rail                     VDD 0.64%, VSS 0.56%                                yes ir
skew at port registers          50 ps from the mean (func)      7.9 ps (func, SS); 19.5 ps in shift against 500 ps  yes clocks
clock pin slew                  60 ps                           48.0 ps at TT                                       yes clocks
DRC, LVS, routing, antenna      clean                           pass, antenna not applicable on ASAP7               yes drc, lvs, routing
RTL coverage                    90% lines and branches          99.5% lines, 98.9% branches                         yes coverage
mutants caught                  85% of 30, 70% of 20 in control 26 of 30 (86.7%), 19 of 20 (95%)                    yes mutants
scan shift, 16 chains           every chain                     all pass                                            yes ``scripts/check_scan.sh``
four-state reset check          no unknown control output       pass on the RTL and the final netlist               yes ``scripts/check_reset.sh``
gated clock spans               the specification's edges       all twelve runs, RTL and both netlists, four states yes ``scripts/check_gate.sh``
tiling in the array             unchanged                       pass at 179.712 x 139.860 um                        yes ``scripts/check_tiling.py``
=============================== =============================== =================================================== === ====================================================

By the main testbench alone, which is what a release run counts, the
mutants are 26 of 30 and 17 of 20.


Known limitations
-----------------

- The window period of 312 cycles misses the 256 required, so the receiver
  needs 624 engines in place of 512. Six directions were weighed and five
  placed (runs/schedule.rst); the sixth, the set of window ``8p`` used from
  window ``8p + 16``, fails on the fixed memories.
- The SRAM power rests on the fakeram Liberty views. A memory that draws
  little with its enable low would save less from its clock gate.
- The gate testbench holds ``scan_en`` low, so the edges that a gate's test
  enable gives are checked only by the scan shift simulation.
- The four survivors over all modules and the one in control change no port
  under any input that the interface manual allows (runs/mutants.rst, Draw
  on the RTL of release 2.0).
- The limitations of release 1.2 that the revision does not touch stand:
  the typical-only SRAM views, the unrealised double-width rule of the clock
  roots, and the gain of the tail feedback below a step size of 4096.
