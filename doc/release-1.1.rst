fde_engine release 1.1
======================

Release 1.1 hands chip integration the fde_engine block with the layout
corrections that followed release 1.0. The block is one adaptive 2x2
frequency-domain equalizer engine of the 100G coherent receiver, hardened
flat on ASAP7 at 1.0 GHz with six multiply lanes and four SRAM macros in the
locked outline of 177.255 x 136.350 um. The RTL is that of release 1.0,
frozen at commit bf858db, so the engine runs the streamed schedule program
with a window period of 312 cycles and the receiver tiles 624 engines. The
design is described in the fde_engine specification, its ports in the
fde_engine interface manual, and what the chip must provide around it in the
fde_engine integration notes.

The block is not signed off. The whole sign-off of the release build ended
``SIGNOFF OPEN`` with the same two items open as release 1.0, the window
period and the mutants, and the sign-off's release bars refuse it. The release is made on that routed
database.


Release run
-----------

The release was built from a clean checkout of commit 9af4cc7 with an empty
build folder by ``make signoff``, which rebuilds the block from the RTL to
the GDS, runs the whole sign-off with ``--record`` and then the project's own
checks, the hand-off views among them. It took 45 min 37 s on 8 cores and
exited 0. The sign-off gave ``SIGNOFF OPEN`` with 26 checks passed, and every
check of the project passed. ``signoff run signoff/fde_engine.toml
--release`` then ran on the same build and ended ``SIGNOFF FAIL``: 27 checks
passed, and the release bars refused the window period (312 cycles against
256) and the mutants (25 of 30 against 26). Both runs are recorded in the
run record First sign-off of the routed block, under Release 1.1. The final
database is
the same, byte for byte, as that of the whole run of commit 41445eb, which
first rebuilt the corrected layout. The views record the commit and the
checksums of the final database in ``build/views/sources.txt``.


Changes since release 1.0
-------------------------

Each change answers a fault found by reading release 1.0 (design review,
Findings on release 1.0).

- The ``rf_read`` path group names the 192 ``rf_read_data`` nets of all
  eight read ports by query. It named ports 0 to 5 only, while lanes 4 and 5
  read ports 6 and 7, which were timed only inside ``clk``.
- The floorplan gives the register file an inclusive region at the centre
  of the core, 36.8 x 36.7 um, holding the 768 file registers, their read
  logic and the read address registers (4,173 cells found by query). Release
  1.0 left the file to the placer, which put it 48 to 107 um from the lanes.
  The longest read net fell from 47 to 30 um, at the cost of 12 to 31 ps of
  ``rf_read`` slack and a wider spread of the core clock's arrivals
  (run record Register file region).
- The dont-use list applies in synthesis and in every stage that places or
  sizes cells, and the layout check rejects any listed cell at placement and
  on the final block. Release 1.0 placed 14,494 cells on listed masters.
- ``scan_en`` is buffered as a balanced tree in the placement stage (271
  buffers, depth 5, 248 to 444 ps from the port at SS), where release 1.0 had
  a chain of 14 buffers and 1.08 ns.
- The schedule checker places two more structures of the program in full
  and bit-exact: the adaptation split at sub-transform stages (310 cycles at
  six lanes, reviewed) and a fused constraint transform through the
  butterfly history (297 cycles). Neither is built, because each adds 6 to
  8% to the engine's cells for 1 to 5% fewer engines, so the chip's engine
  area grows. The checker also refuses an update job in chunk 7, which
  replaced three figures of its record.
- Every figure in the README names the run and the check or script that gave
  it. Release 1.0's note has a Corrections paragraph for two figures that it
  named loosely.


Targets
-------

The limits are those of the specification. The figures come from the
release build's ``make signoff``, and the last column names the sign-off
check, item or figure, or the project's script, that gave each one. The SRAMs have a typical
timing view only, so every figure of an SRAM path is an estimate.

=============================== =============================== =================================================== === ====================================================
target                          limit                           measured                                            met check or script
=============================== =============================== =================================================== === ====================================================
setup at SS, 5% OCV, both modes 1.0 ns, 30 ps uncertainty       +30.1 ps (func), +5.25 ns (shift)                   yes slack
hold at FF, both modes          8 ps uncertainty                +5.7 ps                                             yes slack
window period                   256 cycles                      312 cycles                                          no  bench, goals
latency                         512 cycles                      390 cycles                                          yes bench, goals
bit-exact to the model          every symbol                    ten bench runs, RTL and both netlists               yes bench, gatesim
lanes                           3 to 6                          6, the count with the shortest period               yes schedule record
cells                           about 52,000                    51,622 synthesized, 59,193 routed                   yes size (``synth_cells``), ``placed_cells``
starting utilization            46%, outline fixed at freeze    48.44% at placement, 50.79% routed                  no  ``scripts/check_floorplan.tcl``, ``utilisation_pct``
outline                         1.3 : 1                         177.255 x 136.350 um                                yes goals, ``die_area_um2``
SLVT share                      at most 32%                     11.66% routed                                       yes ``scripts/check_floorplan.tcl``
M7 for the chip spine           a third of the tracks           19 bands, 33.2% of the width                        yes ``scripts/check_floorplan.tcl``
static IR drop                  2% per rail                     VDD 1.48%, VSS 1.28%                                yes ir
skew at port registers          50 ps from the mean (func)      12.2 ps (func, SS); 53.4 ps in shift against 500 ps yes clocks
clock pin slew                  60 ps                           49.3 ps at TT                                       yes clocks
power (workload)                no limit                        39.4 mW                                             --  power
DRC, LVS, routing, antenna      clean                           pass, antenna not applicable on ASAP7               yes drc, lvs, routing
RTL coverage                    90% lines and branches          99.5% lines, 98.9% branches                         yes coverage
mutants caught                  85% of 30, 70% of 20 in control 25 of 30 (83.3%), 17 of 20 (85%)                    no  mutants
scan shift, 16 chains           every chain                     all pass                                            yes ``scripts/check_scan.sh``
four-state reset check          no unknown control output       pass on RTL and routed netlist                      yes ``scripts/check_reset.sh``
tiling in the array             unchanged                       pass at 179.712 x 139.860 um                        yes ``scripts/check_tiling.py``
=============================== =============================== =================================================== === ====================================================

The starting utilization is measured in the outline that was locked at the
second RTL freeze, derived there at 45.90%. Release 1.0 placed at 47.57%, and
the larger masters that replace the dont-use list's cells and the ``scan_en``
tree raised it to 48.44%.


Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the
final database of the layout (``build/flow/10_final``), ``make check-views``
reads the abstract and both timing models back and holds them to the final
DEF, and ``make check-tiling`` places four copies of the abstract at the
array pitch of the integration notes. Each timing model is written in a
session with its own corner alone. The set of files is that of release 1.0.

The pins keep the edges and the order of release 1.0, but not their places:
the north group starts at x = 61.8 um where it started at 98.2 um, and the
symbol pins at y = 26.4 um where they started at 18.8 um (integration notes,
Pins). The array pitch of 179.712 x 139.860 um is unchanged.


Known limitations
-----------------

- The window period of 312 cycles misses the 256 required, so the receiver
  needs 624 engines in place of 512. Five structures of the program were
  placed in the schedule checker, with 297 cycles the shortest, and what
  binds in each is the end of the adaptation chain before the rounding,
  behind a filtering path that holds the butterfly and the register file
  for most of each slot. Denser adaptations and four other filtering paths
  gave no period below 297, so reaching 256 needs a filtering path that
  holds those units for less of each slot, and none has been found.
- Mutation testing catches 25 of 30 mutants over all modules against the
  85% required (control logic passes). The draw is that of release 1.0,
  since the RTL is unchanged, and each survivor changes no port under any
  input that the interface manual allows.
- The register file's region makes its registers the latest leaves of the
  core clock's tree: the tree's skew is 66.8 ps, and the worst port-register
  skew, in shift mode, is 53.4 ps against 500 ps.
- The SRAMs have a typical timing view only, derated by 10%, so every figure
  of an SRAM path, in the reports and the timing models, is an estimate. The
  GDS holds the SRAMs as empty cells.
- The static drop is analysed with 3 mW added to each SRAM's own power, so
  it is pessimistic against the specification's 3 mW per SRAM. It meets the
  2% limit but not the 1% aimed for the block.
- The abstract and the timing models have not been used by a chip flow, and
  cover the functional mode only.
- The layout check holds the scan flops and clock gates that the flow
  inserts (SDFHx1 to SDFHx3, ICGx1) exempt from the dont-use list, so a
  resize among those sizes is not caught.
- The clock root nets' double-width, double-spacing rule was not realised
  by the router.
- At a step size below 4096 the feedback of filter lags 32 to 63 has a gain
  below 1/16, and at 256 the tail was still growing slowly after 98,304
  adaptations of the model.
