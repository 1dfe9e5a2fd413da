fde_engine release 2.1
======================

Release 2.1 hands chip integration the fde_engine block of release 2.0 with
spare cells and a read-only revision field, so that a later change can be
made in metal alone on the base layers of this release and the ring shows
which metal revision a die carries. The function, the window period of 312
cycles, the outline of 177.255 x 136.350 um, the pins and the pin order are
those of release 2.0, and the revision reads 0, so for the chip nothing
changes at the ports but four bits of the capture word that readers mask.

The block is one adaptive 2x2 frequency-domain equalizer engine of the 100G
coherent receiver, hardened flat on ASAP7 at 1.0 GHz with six multiply lanes
and four SRAM macros. It is not signed off. The only open item is the window
period, 312 cycles against 256, which stands in the pending list with its
figure and cause.


Release run
-----------

The release was built from a clean checkout of commit 0b51581 with an
empty build folder by ``make signoff`` on 8 threads, which built the block
from the RTL to the GDS, ran ``signoff run signoff/fde_engine.toml
--record``, the project's checks and the metal-only trial of revision 1.
The whole run ended ``SIGNOFF OPEN`` with 27 checks passed and the goals
open on the window period alone, and the record wrote its 16 figures to
``runs/signoff.csv``. Every check of the project passed, with its failing
cases. ``signoff run signoff/fde_engine.toml --release`` then ran on the
same build (57 min 54 s) and ended ``SIGNOFF FAIL``: 28 checks passed, the
record among them (18 figures within 2% of ``runs/signoff.csv``) and the
mutants as a release counts them, by the main testbench alone (26 of 30
and 17 of 20), and the release bars refused the window period alone (312
cycles against 256). A first build of commit fc48a06 gave the same final
database byte for byte and stopped in the project's checks on a fault of
the Makefile, which commit 0b51581 mends. Both builds are recorded in the
run record First sign-off of the routed block, under Release 2.1.


What changed since release 2.0
------------------------------

- Spare cells. A flow stage between global placement and scan stitching
  places 1,039 spare cells in 57 groups and fixes them (fde_engine
  specification, Spare cells and revision). Forty groups stand on a lattice
  of cells at most 26 um a side, and 17 at the registers of the sequencer,
  ring, crossings, input and output units, four of them with two
  ``ring_clk`` flops each. Every spare gate input is tied and every output
  left open. The 82 spare flops are scan flops on their clock's tree and in
  their domain's chains with only the data input tied, because a spare flop
  whose scan enable is tied low would load its tied data input in shift.
  The spare check (``scripts/check_spares.py``) holds the final layout to
  the plan.
- Revision field. Bits 63:60 of the capture word carry a read-only
  revision, 0 in this release (fde_engine interface manual, Register
  map). It is one constant of the wrapper ``fde_revision``, whose four bits
  each come from a tie-low, a tie-high and a buffer abutted in one row
  beside the ring unit, so that a change of the revision moves one V1 via
  and cuts M2 back. The RTL freeze was opened for the wrapper alone and
  declared again at commit bddf320. The four-state reset check takes the
  expected revision from the constant, and the testbench expects 0.
- Metal-only stage. ``flow/eco_revision.tcl`` sets the revision on a copy
  of the routed database by wires and vias alone. It was tried with
  revision 1 (Metal-only trial below) and stays as the revision stage of
  the next change.
- Clock roots. The root nets of both trees are routed at twice the least
  spacing and at the least width. The double width of earlier releases was
  never built, because the kit forbids an even multiple of the least width
  on M4 to M7 and wants cuts as wide as the wire (run record Clock root
  rule). The final layout check holds the roots to the rule.
- Checks. CI runs the coverage check with the bench and the mutants, since
  the RTL is frozen. The scan shift simulation requires each of the five
  SRAM clock pins to rise in every shift cycle and fails on a netlist whose
  gates have their test enable tied low. Release 2.0's note said that the
  scan shift simulation checked those edges, which it did not until this
  release.
- Documents. The specification's spectrum word map gives the x and y halves
  of words 32 to 111 and puts the y error transforms in chunk 1, and the
  floorplan no longer admits repair and tree buffers into the register
  file's region. The workload power is marked as an estimate wherever it
  stands.


Spare cells
-----------

The release build holds 1,039 spare cells in 57 groups, 1.69% of the 61,488
standard cells of the routed block, by the spare check
(``scripts/check_spares.py``) on its final DEF.

==========  ====================  =====
kind        cell                  count
==========  ====================  =====
flop        SDFHx1 (``clk``)         74
ring flop   SDFHx1 (``ring_clk``)     8
NAND2       NAND2x1                 131
NOR2        NOR2x1                  131
AOI21       AOI21x1                  57
AOI22       AOI22x1                  57
OAI21       OAI21x1                  57
OAI22       OAI22x1                  57
XOR2        XOR2x1                   74
inverter    INVx1                   131
buffer      BUFx2                   131
tie-high    TIEHIx1                  57
tie-low     TIELOx1                  74
==========  ====================  =====

Every standard-cell site lies within 20.8 um of a spare of each gate kind
and of a ``clk`` spare flop, against 25 um. Each of the 2,502 registers of
the control units outside the register file's region lies within 12.4 um
of each gate kind and of a spare flop of its own clock, against 15 um, and
every ``ring_clk`` register within 11.1 um of a ``ring_clk`` spare flop.
The 131 ties drive at most 15 pins each. The spare flops stand in 16 chains
of 591 or 592 flops and one of 195 on ``ring_clk``, and the scan shift
simulation passed through all of them.


Figures before and after
------------------------

Release 2.0 is its release build, ``make signoff`` of commit 09a0bf2.
Release 2.1 is the release build of this note. Setup is at SS and hold at
FF, both from the sign-off's slack check.

=============================== =============== ===============
figure                          release 2.0     release 2.1
=============================== =============== ===============
synthesized cells               52,545          51,640
placed cells, utilization       54,595, 48.59%  54,764, 48.88%
routed cells, utilization       58,850, 50.56%  61,488, 51.79%
cell area, routed (um2)         8,952.6         9,234.7
hold buffers, tree stage        2,281           3,770
hold buffers, routed            3,161           5,519
SLVT share, routed              9.07%           6.09%
setup, func                     +30.8 ps        +37.0 ps
hold                            +5.6 ps         +8.2 ps
port register skew, func, SS    7.9 ps          10.6 ps
clock pin slew, TT              48.0 ps         58.6 ps
workload power (estimate)       27.81 mW        27.93 mW
static drop, VDD and VSS        0.64%, 0.56%    0.64%, 0.56%
=============================== =============== ===============

Synthesis gave 905 cells fewer than for release 2.0, although the RTL
changed only by the revision wrapper and the ring's capture word, and the
cause of the drop was not traced. The spares, the hold buffers and the
repairs add the rest of the routed cells. The power check's instance table puts the 82
spare flops at 0.095 mW and the tied gates and ties at under 1 uW, and the
power breakdown gives the spare flops 0.162 mW with their share of the clock
tree. The slowest clock pin (``u_fold.acc_q[9]``) is one of seven loads of
a synthesized ICGx1 clock gate, 1.4 ps under the limit.


Metal-only trial
----------------

``make signoff`` ran the metal-only trial of revision 1 on a copy of the
routed database of the release build (runs/metal_trial.rst, In the release
build). The revision stage moved one V1 via of bit 0 from the low tie's pin
to the high tie's pin, 0.162 um along its M2 track, and cut the M2 wire back
by as much. It added, removed and moved no cell and rerouted two nets. The
trial's sign-off (``signoff/fde_engine_revision.toml``, with the limits of
the block and a frozen table that keeps the base layers, the pins, the pin
order, the outline, the ports and every layer from V2 up) ended ``SIGNOFF
PARTIAL``: frozen, equiv, rtl, lvs, drc, slack, bench and placement passed,
and the goals were open on the period alone. The bench ran the patched
testbench, which expects 1 in bits 63:60. The mask comparison found V1 and
M2 changed and every other layer unchanged, and the four-state reset check
passed on the copy's RTL and netlist with the revision read from the copy's
constant. The trial makes no release.


Targets
-------

The limits are those of the specification. The figures come from the
release build, and the last column names the sign-off check, item or
figure, or the project's script, that gave each one. The SRAMs have a
typical timing view only, so every figure of an SRAM path is an estimate,
and the power rests on the fakeram Liberty power.

===============================  ===============================  ===================================================  ===  ===================================
target                           limit                            measured                                             met  check or script
===============================  ===============================  ===================================================  ===  ===================================
setup at SS, 5% OCV, both modes  1.0 ns, 30 ps uncertainty        +37.0 ps (func), +5.32 ns (shift)                    yes  slack
hold at FF, both modes           8 ps uncertainty                 +8.2 ps                                              yes  slack
window period                    256 cycles                       312 cycles                                           no   bench, goals
latency                          512 cycles                       390 cycles                                           yes  bench, goals
workload power                   the power plan's 28.4 mW         27.9 mW, an estimate                                 yes  power, goals
bit-exact to the model           every symbol                     twelve bench runs, RTL and both netlists             yes  bench, gatesim
cells                            about 52,000                     51,640 synthesized, 61,488 routed                    yes  size, ``placed_cells``
outline                          1.3 : 1, fixed                   177.255 x 136.350 um                                 yes  goals, ``die_area_um2``
pins and pin order               as released                      all 119 at release 2.0's place                       yes  ``scripts/check_pins.py``
spare cells                      1 to 2% of the routed cells      1,039 (1.69%) in 57 groups                           yes  ``scripts/check_spares.py``
SLVT share                       at most 32%                      6.09% routed                                         yes  ``scripts/check_floorplan.tcl``
M7 for the chip spine            a third of the tracks            920 of 2,770 tracks free (33.2%)                     yes  ``scripts/check_floorplan.tcl``
static IR drop                   2% per rail                      VDD 0.64%, VSS 0.56%                                 yes  ir
skew at port registers           50 ps from the mean (func)       10.6 ps (func, SS); 23.0 ps in shift against 500 ps  yes  clocks
clock pin slew                   60 ps                            58.6 ps at TT                                        yes  clocks
DRC, LVS, routing, antenna       clean                            pass, antenna not applicable on ASAP7                yes  drc, lvs, routing
RTL coverage                     90% lines and branches           99.5% lines, 98.9% branches                          yes  coverage
mutants caught                   85% of 30, 70% of 20 in control  26 of 30 (86.7%), 19 of 20 (95%)                     yes  mutants
scan shift, 16 chains            every chain                      all pass with the spare flops, SRAM clocks running   yes  ``scripts/check_scan.sh``
four-state reset check           no unknown control output        pass on the RTL and both netlists, revision 0        yes  ``scripts/check_reset.sh``
gated clock spans                the specification's edges        4 runs on both netlists, 2 on the RTL                yes  ``scripts/check_gate.sh``
metal-only change                V1 and M2 alone                  revision 1 on a copy, frozen check passed            yes  trial, ``scripts/compare_masks.py``
tiling in the array              unchanged                        pass at 179.712 x 139.860 um                         yes  ``scripts/check_tiling.py``
===============================  ===============================  ===================================================  ===  ===================================

By the main testbench alone, which is what a release run counts, the
mutants are 26 of 30 and 17 of 20.


Known limitations
-----------------

- The window period of 312 cycles misses the 256 required, so the receiver
  needs 624 engines in place of 512 (runs/schedule.rst).
- The locked testbench expects 0 in bits 63:57 of every capture. A
  metal-only release with a revision other than 0 fails it unless the bench
  masks bits 63:60 or takes the expected value, and the trial ran a patched
  copy, which is not the locked bench.
- The revision stage changes a bit from 0 to 1 only. A bit once set has its
  M2 wire cut back to the high tie, so taking it back to 0 needs the router.
- The sign-off's DRC runs the deck on a draw of the die's windows. The trial
  uses the draw of seed 3, which holds the revision trios. A later change
  must check that its draw holds every window it touches.
- Fourteen of the register file's 40 read address registers lie more than
  15 um, and up to 19.1 um, from a spare of some gate kind, because they
  stand inside the file's region, where no spare may stand. They are held
  to the site rule of 25 um instead.
- The spares took more hold buffers (5,519 in the routed block against 3,161), and the cause was
  not isolated (run record Spare cells at placement).
- The SRAM power rests on the fakeram Liberty views, which charge every
  clock edge, so the workload power and most of release 2.0's saving are
  estimates of the model.
- The limitations of release 2.0 that this release does not touch stand:
  the typical-only SRAM views and the gain of the tail feedback below a
  step size of 4096.
