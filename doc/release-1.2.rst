fde_engine release 1.2
======================

Release 1.2 hands chip integration the fde_engine block of release 1.1 with
one functional change, the adaptation restart, put into its routed database
as an ECO. A constant-modulus equalizer can settle on a wrong solution, with
both outputs locked to one polarization, or drift after a loss of signal.
The controller can now set ``restart`` (bit 56 of the ring word) to make an
engine's next adaptation write the state that a core reset leaves, without a
core reset, which would drop that engine's windows and those of every engine
on the same reset. The function is given in the fde_engine specification
(Adaptation, Restart), the ring field and the requests that meet in the
fde_engine interface manual, and the plan of the change in Adaptation
restart as a functional ECO.

The block is one adaptive 2x2 frequency-domain equalizer engine of the 100G
coherent receiver, hardened flat on ASAP7 at 1.0 GHz with six multiply lanes
and four SRAM macros in the locked outline of 177.255 x 136.350 um. The
window period stays 312 cycles, so the receiver tiles 624 engines.

The block is not signed off. The only open item of either configuration is
the window period, 312 cycles against 256, which stands in the pending list
under both names with its figure and cause.


Release run
-----------

The release was built from a clean checkout of commit 1b7a49a with an empty
build folder by ``make signoff``, which rebuilt release 1.1 from the RTL to
the GDS (byte for byte the routed database of release 1.1), ran its
configuration and the project's checks, built the ECO on it and ran the
restart configuration and the checks on the ECO layout. It took 108 min 3 s
on 8 threads and exited 0. The restart configuration ended ``SIGNOFF OPEN``
with 28 checks passed and the window period open, and every check of the
project passed on both layouts. ``signoff run
signoff/fde_engine_restart.toml --release`` then ran on the same build
(38 min 42 s) and ended ``SIGNOFF FAIL``: 28 checks passed, the record
among them (18 figures within 2% of ``runs/signoff.csv``), and the release
bars refused the window period (312 cycles against 256) and the mutants,
which count the main testbench alone there (25 of 30 against 26). Both runs
are recorded in the run record Restart ECO on the routed block, under Whole
run of release 1.2.


The change
----------

The RTL of release 1.1 (commit bf858db) and its constraints and stage scripts
are unchanged, so ``make`` rebuilds the routed database of release 1.1 byte for
byte. The change stands as patches in ``eco/restart/``, which make applies to
a copy under ``build/eco/restart/src``:

- ``rtl.patch``: the held field and its crossing, the core's restart request,
  the forced step and energy writes of the coefficient unit, the tail store's
  valid flag, one adaptation count for the length rule and the measured
  filter, and the forced ``L = 32``.
- ``bench.patch``: the testbench with the 51-bit held fields and the runs
  ``restart`` and ``restart_requests``.
- ``units.patch``: the unit tests of the tap-energy unit, the tail store and
  the ring and its crossings.

The ECO stages (``flow/eco_restart_1_patch.tcl`` to ``_5_final.tcl``) start
from ``10_final.odb`` of release 1.1. The patch is found register by register
against the resynthesized copy and proved equal to the patched RTL before it
is placed. 261 data inputs keep their old net behind one new gate, ten take a
copy of the new cone, five registers are added as scan twins stitched into the
chain of their unit, and the sequencer's two ``period`` registers go. New cells
take the sites of fill beside their logic with every start cell locked, only
the changed nets are routed again, and the fill is laid again. The record is
the run record Restart ECO on the routed block.


Targets
-------

The limits are those of the specification. The figures come from the
restart configuration in the release build's ``make signoff``, and the last
column names the sign-off check, item or figure, or the project's script,
that gave each one. The SRAMs have a typical timing view only, so every
figure of an SRAM path is an estimate.

=============================== =============================== =================================================== === ====================================================
target                          limit                           measured                                            met check or script
=============================== =============================== =================================================== === ====================================================
setup at SS, 5% OCV, both modes 1.0 ns, 30 ps uncertainty       +30.1 ps (func), +5.22 ns (shift)                   yes slack
hold at FF, both modes          8 ps uncertainty                +5.0 ps                                             yes slack
window period                   256 cycles                      312 cycles                                          no  bench, goals
latency                         512 cycles                      390 cycles                                          yes bench, goals
bit-exact to the model          every symbol                    twelve bench runs, patched RTL and both netlists    yes bench, gatesim
ECO size                        the plan's bounds               445 added, 32 removed, 0 moved, 999 nets rerouted   yes frozen, goals
pins, ports, order, outline     unchanged                       unchanged, no start cell moved                      yes frozen
cells                           about 52,000                    52,138 synthesized, 59,606 routed                   yes size, ``placed_cells``
outline                         1.3 : 1                         177.255 x 136.350 um                                yes goals, ``die_area_um2``
SLVT share                      at most 32%                     11.59% routed                                       yes ``scripts/check_floorplan.tcl``
M7 for the chip spine           a third of the tracks           19 bands, 33.2% of the width                        yes ``scripts/check_floorplan.tcl``
static IR drop                  2% per rail                     VDD 1.48%, VSS 1.28%                                yes ir
skew at port registers          50 ps from the mean (func)      12.3 ps (func, SS); 53.4 ps in shift against 500 ps yes clocks
clock pin slew                  60 ps                           49.3 ps at TT                                       yes clocks
power (workload)                no limit                        39.4 mW                                             --  power
DRC, LVS, routing, antenna      clean                           pass, antenna not applicable on ASAP7               yes drc, lvs, routing
RTL coverage                    90% lines and branches          99.5% lines, 98.9% branches                         yes coverage
mutants caught                  85% of 30, 70% of 20 in control 26 of 30 (86.7%), 19 of 20 (95%)                    yes mutants
scan shift, 16 chains           every chain                     all pass                                            yes ``scripts/check_scan.sh``
four-state reset check          no unknown control output       pass on the patched RTL and the ECO netlist         yes ``scripts/check_reset.sh``
gated clock span                the specification's edges       pass on the patched RTL and both ECO netlists       yes ``scripts/check_gate.sh``
tiling in the array             unchanged                       pass at 179.712 x 139.860 um                        yes ``scripts/check_tiling.py``
=============================== =============================== =================================================== === ====================================================

The mutants figure counts the gate bench, which the whole run counts and the
release bars do not; by the main testbench alone it is 25 of 30.


Views
-----

``make eco-checks`` writes the hand-off views of the ECO layout into
``build/eco/restart/views/``: the abstract LEF, the SS and FF timing models,
the netlist, the SPEF, the GDS, the constraints and the pin order. The pins
are those of release 1.1, in place and order, and the sign-off's frozen check
holds them, with the outline, the ports and every start cell's place. The
array pitch of 179.712 x 139.860 um is unchanged.


Known limitations
-----------------

- The window period of 312 cycles misses the 256 required, so the receiver
  needs 624 engines in place of 512 (release 1.1, Known limitations). Reaching
  256 needs the adaptation jobs interleaved with the filtering path cycle by
  cycle, which is reasoned and not placed.
- The release bars count only the main testbench for mutants. It may not
  reach inside the design, and the three mutants that hold the datapath clock
  gate open show at no port, so a ``--release`` run of either configuration
  reads 25 of 30 over all modules on the frozen RTL. The whole runs, which
  count the gate bench as well, pass.
- Bit 56 was ignored by update in release 1.1. A controller that wrote other
  values than zero in bits 63:50 would now restart adaptations.
- The data of the ten runs of release 1.1 carry noise in bits 63:50 of their
  ring words. The patched testbench clears bit 56 of every word that an update
  takes when it plays them, because release 1.1 ignored it, so those runs test
  the patched block with ``restart`` low.
- The patch finder matches conditions on simulated values and is heuristic.
  Only the equivalence proofs (before placement, and the sign-off's rtl and
  equiv checks) make the patch trustworthy. Its path for a new register whose
  enable no start register has has not run.
- ``load_k0``, the step job's ``k0`` at the coefficient unit, is decoded from
  the drain job's pipeline at the cycle of its load. A program that moves that
  load must move the decode with it.
- The limitations of release 1.1 that the change does not touch stand: the
  typical-only SRAM views, the drop against the 1% aimed, the register file's
  place as the latest clock leaves, the unrealised double-width rule of the
  clock roots, and the gain of the tail feedback below a step size of 4096.
