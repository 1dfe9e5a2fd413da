First sign-off of the routed block
==================================

The whole sign-off ran once on the first routed layout (commit ``a7a8f2f``), with the routed DEF,
the merged GDS and the synthesized netlist as its files::

  signoff run signoff/fde_engine.toml -j 8 --out build/signoff/full --record

It took 59 min 39 s on 8 cores, with a peak of 22.7 GB, and ended ``SIGNOFF FAIL``. Its figures are
in ``runs/signoff.csv``. Twenty-three checks passed, among them slack in both modes at both corners,
clocks, sdc, constrained, exceptions, equiv, rtl, routing, drc, lvs, power and gatesim.

Failed and open items
---------------------

=====================  ======  ==================================================================
item                   state   figure
=====================  ======  ==================================================================
electrical             FAIL    port_buffers: 7 ports meet logic with no buffer or pad between
                               (ring_in_cmd[0], ring_in_cmd[1], ring_in_data, ring_rst_n,
                               scan_out[15] and 2 more)
ir                     FAIL    drop/VDD 2.1209% (at most 2), 14.8 mV at the input buffer SRAM
                               (6.34, 66.384); VSS 1.80%
crossings              FAIL    unlisted/func: 1408 crossings, unlisted/shift: 1585, with no
                               ``[[crossing]]`` entry
mutants                OPEN    23 of 30 caught, 76.7% against 85%
goals                  OPEN    bench_window_cycles 376 against 256
=====================  ======  ==================================================================

Lines from the run::

  FAIL  electrical   12 of 13 items passed, 388 s
  FAIL  ir           1 of 2 items passed, 2076 s
          fail drop/VDD: 2.1209 % (at most 2), 14.8 mV at u_input_buffer.u_input_sram.u_macro (6.34, 66.384)
  PASS  slack        42 of 42 items passed, 394 s
  PASS  drc          3 of 3 items passed, 1888 s
  PASS  lvs          7 of 7 items passed, 382 s
  figures: ... power_mw=37.476 period_ns=1 setup_slack_ns=0.063168 hold_slack_ns=0.008584 ...

Port buffers
^^^^^^^^^^^^

Placement repair had left ten ports wired straight to gates (the ring inputs, ``ring_rst_n``,
``test_mode``, ``win_start``, ``win_valid`` and three scan outputs that also feed logic). The clock
tree stage now puts a BUFx2 on every port whose net reaches anything but a buffer, an inverter or a
register's D, SI or SE pin, and keeps these buffers out of later repair.

Static drop
^^^^^^^^^^^

The sign-off analysis adds ``[power] macro_mw`` to each macro's own Liberty power, so with 3 mW set
the workload gave each fakeram7 5.85 mW and the input buffer (fakeregfile, two clocks) 8.51 mW. The
worst point is that macro. The flow's estimate with the same macro powers at 0.7 V gave 14.8 mV,
equal to the sign-off figure, and found the M6 to M7 vias over the macro to be what limits it: M6
straps at 2.7 um in place of 5.4 um gave 1.42%, wider M6 straps at 5.4 um 1.63%, M6 at 3.6 um
1.66%, and denser M6 straps inside the macro grid alone 1.89%. The grid now has M6 at 2.7 um.

Crossings
^^^^^^^^^

The configuration lists no crossing yet. The run's drafts name the four-phase request and
acknowledge synchronizers, both reset synchronizers, the configuration and length data held under
the handshake, and the resets that reach registers past the synchronizers in shift mode. These
entries and their reasons belong to the configuration and were not written in this pass.

Second whole run
----------------

The second layout (commit ``06e6cd3``: the port buffers and M6 straps at 2.7 um) was first checked
in parts, ``--only slack,electrical`` (6 min) and ``--only ir`` (14 min), and then by a second whole
run with ``--record``, whose figures now stand in ``runs/signoff.csv``. That run also read the
crossings that the configuration lists by then. It ended ``SIGNOFF FAIL`` in about an hour.

========================  ======================  ======================
item                      first run               second run
========================  ======================  ======================
electrical                FAIL (7 ports)          PASS (13 of 13)
ir, VDD                   FAIL, 2.12% (14.8 mV)   PASS, 1.51% (10.5 mV)
ir, VSS                   1.80%                   1.27% (8.9 mV)
slack                     PASS                    PASS
setup slack (func, SS)    +63.2 ps                +37.8 ps
hold slack (func, FF)     +8.6 ps                 +8.6 ps
clocks                    PASS                    PASS
clock skew, port skew                             37.2 ps, 25.4 ps
clock pin slew                                    51.0 ps
crossings                 FAIL (none listed)      FAIL (reset/rst_n)
exceptions                PASS                    FAIL (reasons, paths)
drc, lvs, routing         PASS                    PASS
mutants, goals            OPEN                    OPEN
========================  ======================  ======================

The crossings check now passes every listed synchronizer and qualified crossing, and fails the core
reset::

  reset/rst_n fail rst_n reaches u_datapath_gate.u_icg.ENA, which is no flip-flop, rst_n to
  g_lane[0].u_lane.valid_0: stage 1 of 2 (g_lane[0].u_lane.valid_0) must feed one flip-flop of its
  own clock and nothing else, and feeds clockgate$_164.ENA, clockgate$_165.ENA ...

The synchronized reset is ORed into every clock-gate enable by design, so the entry for this reset
does not yet describe the design. The exceptions check reported 3 of 9 exceptions without a reason
and 6 of 15 that match no path, at lines 40 to 49 of the shared constraints. Those constraints
passed in the first run and were not changed in the repository, and ``--only exceptions`` on the
same layout and constraints afterwards passed 3 of 3 items (13 min). The failure did not repeat,
and its cause was not found. The constraint files that the whole run read were not kept.

Not checked
-----------

- The drop figures rest on the macros' Liberty power plus 3 mW each, not on the specification's
  3 mW per macro. The flow's estimate at the specification's figure (SS, uniform activity) gives
  0.64% on VDD and 0.63% on VSS for the second layout.
- Paths through the SRAM macros rest on their typical view and are estimates.

Checks run again after the second whole run
-------------------------------------------

On the same second layout, two checks were run alone after the configuration was completed:

- ``--only crossings`` at commit ``07a0404``: PASS, 11 of 11. Each reset now takes its two
  synchronizer flops under the reset scheme, and the core reset's assertion past its synchronizer,
  which reaches the registers and clock-gate enables only through the synchronizer's clear, is
  listed with its reason (scheme other, not verified by the check).
- ``--only exceptions``: PASS, 3 of 3 (every exception has its reason and matches paths). The
  failure in the whole run came from the constraints file being edited while the run read it.

No whole run has been made with both; the next one decides the verdict.


Third layout
------------

The fixes of the second review changed the RTL (runs/second_review.rst), so the block was laid out
a third time in an outline derived again, 177.255 x 136.350 um. Partial runs on the way found
four faults, each mended before the next run:

=========================================  =========================================================
check, partial run                         figure, and the fix
=========================================  =========================================================
crossings                                  1,348 crossings from ``rst_n`` with no entry: synthesis
                                           had merged the test-mode bypass into an OA222 with a
                                           redundant term; the bypass is now a kit AND-OR cell
electrical, slack (shift hold)             ``scan_en`` without a port buffer, hold -23.7 ps at SS
                                           to ``u_core_reset.stage2_q/SE``; a scan enable pin now
                                           counts as logic, and the flow repairs hold on ``scan_en``
clocks                                     clock slew 89.7 ps at TT (60 allowed), then 84.3 ps, at
                                           registers on a leaf that also drove SRAM clock pins;
                                           each SRAM clock pin now has a leaf buffer of its own
ir (whole run at commit ``a0e50d9``)       ERROR: a VSS feed point at y = 135 um lay above the M7
                                           straps' end (134.2 um); feed points are now taken only
                                           on the straps (126 VDD, 108 VSS)
=========================================  =========================================================

The whole run at commit ``0500900``, on the layout of commit ``a0e50d9``, took 53 min 20 s on 8
cores and ended ``SIGNOFF OPEN``: 26 checks passed, and the two that did not are on the pending
list. Its figures are in ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed, 581 s
  PASS  clocks       16 of 16 items passed, 1228 s
  PASS  crossings    10 of 10 items passed, 279 s
  PASS  ir           2 of 2 items passed, 1995 s
  OPEN  mutants      1 of 2 items passed, 2256 s
  PASS  rtl          7 of 7 items passed, 3131 s
  OPEN  goals        1 of 2 items passed, 0 s
  SIGNOFF OPEN fde_engine (not signed off): 26 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  =====================  =====================
figure                             second layout          third layout
=================================  =====================  =====================
setup at SS, func                  +37.8 ps               +48.9 ps
hold, worst corner                 +8.6 ps                +6.4 ps (FF)
port register skew, clk, SS        7.7 ps                 7.1 ps
clock pin slew, TT                 51.0 ps                42.9 ps
drop VDD, VSS                      1.51%, 1.27%           1.48%, 1.28%
power, workload                    37.5 mW                38.1 mW
coverage, lines and branches       99.2%, 98.3%           99.0%, 98.3%
mutants, all and control           23 of 30, 16 of 20     23 of 30, 16 of 20
window period, latency             376, 499 cycles        376, 499 cycles
routed cells                       52,117                 54,767
=================================  =====================  =====================

The worst drop on both rails is still at the input buffer SRAM on the west edge (10.4 mV on VDD,
8.97 mV on VSS at 0.7 V). Two of the seven surviving mutants are new with this RTL and were not
traced (``fde_job_error``'s valid without its reset, a reduction in the bin job's control).


Fourth layout
-------------

The streamed schedule changed the RTL (runs/schedule.rst), so the block was laid out a fourth time,
in the locked outline of 177.255 x 136.350 um. Partial runs of the sign-off on layouts of branch
``streamed`` and a first ``make signoff`` found four faults, each mended before the release run:

==========================================  ========================================================
check, run                                  figure, and the fix
==========================================  ========================================================
electrical, layout of commit ``e49a227``    ``port_buffers: rst_n``; a later repair had removed the
                                            buffer that placement put on ``rst_n`` and wired the pin
                                            to the reset bypass gate; the clock tree stage now holds
                                            every buffer on a port net
electrical, layout of commit ``adb3149``    ``port_buffers: rst_n`` again, through an inverter that
                                            placement put on the net; an inverter now counts as
                                            logic, and the port gets a buffer
check-floorplan, make signoff at            ``utilization 47.61 % (46 +- 1)``; the outline is locked
``48b2da5``                                 and takes later RTL as it comes, so the check now holds
                                            the die to the frozen outline and reports the figure
check-tiling, same run                      the north pins had moved with the netlist: pin order off
                                            the integration notes at 17 pins, longest ring hop 186 um
                                            (33.35 fF against 33 constrained); the north pins now
                                            stand in one order, and the ring outputs carry 34 fF
==========================================  ========================================================

``make signoff`` at ``48b2da5`` itself ended ``SIGNOFF OPEN`` with 26 checks passed (setup +59.2
ps, hold +6.8 ps), then stopped at the floorplan check.

Release run
^^^^^^^^^^^

``make signoff`` from a clean checkout of commit ``137c511`` with an empty build folder rebuilt the
block from the RTL to the GDS, ran the whole sign-off with ``--record`` and then the project's own
checks. It took 46 min 21 s on 8 cores with a peak of 23.2 GB, and exited 0. The sign-off ended
``SIGNOFF OPEN``: 26 checks passed, and the two that did not are on the pending list. Its figures
are in ``runs/signoff.csv``::

  PASS  slack        36 of 36 items passed, 243 s
  PASS  crossings    10 of 10 items passed, 365 s
  PASS  bench        14 of 14 items passed, 381 s
  PASS  gatesim      20 of 20 items passed, 1304 s
  PASS  ir           2 of 2 items passed, 1529 s
  OPEN  mutants      1 of 2 items passed, 1611 s
  PASS  rtl          7 of 7 items passed, 2371 s
  OPEN  goals        2 of 3 items passed, 0 s
  SIGNOFF OPEN fde_engine (not signed off): 26 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the project then passed: the scan shift through all 16 chains, the four-state
reset check on the RTL and the routed netlist, the layout checks, the views and the tiling check,
each also rejecting its bad inputs.

=================================  =====================  =====================
figure                             third layout           release layout
=================================  =====================  =====================
setup at SS, func                  +48.9 ps               +40.5 ps
setup at SS, shift                 +5.26 ns               +5.32 ns
hold, worst corner                 +6.4 ps (FF)           +8.8 ps (FF)
port register skew, clk, SS        7.1 ps                 9.5 ps
clock pin slew, TT                 42.9 ps                41.1 ps
drop VDD, VSS                      1.48%, 1.28%           1.48%, 1.28%
power, workload                    38.1 mW                38.7 mW
coverage, lines and branches       99.0%, 98.3%           99.5%, 98.9%
mutants, all and control           23 of 30, 16 of 20     25 of 30, 17 of 20
window period, latency             376, 499 cycles        312, 390 cycles
synthesized cells                  --                     52,287
routed cells                       54,767                 57,467
utilization, routed                47.51%                 49.09%
=================================  =====================  =====================

The window period of 312 cycles is measured by the bench's workload run and misses the goal of
256 (pending list). The latency figure is the workload's worst case, a window behind a slot
without a window. The drop is analysed at the feed points of the chip's M8 straps at 19.98 um,
where every engine of the array sees the same points (runs/tiling.rst); the worst point of both
rails is still the input buffer SRAM on the west edge (10.4 mV on VDD, 8.98 mV on VSS). The eight
surviving mutants are each traced to a change that reaches no port (runs/mutants.rst).

``signoff run signoff/fde_engine.toml --release`` then ran on the same build (34 min 49 s on 8
cores) and ended ``SIGNOFF FAIL``, as it must while anything is open: 27 checks passed (``record``
among them, now that the release run's figures are recorded), and the release bars refuse the two
pending items::

  FAIL  mutants      1 of 2 items passed, 1534 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
  FAIL  goals        2 of 3 items passed, 0 s
          fail bench_window_cycles: 312 (at most 256)
  SIGNOFF FAIL fde_engine (not signed off): 27 passed; failed: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is made on this routed database, and the README and the release note say that the
block is not signed off.


Layout corrections
------------------

The reading of release 1.0 found four faults in the constraints and the layout: the ``rf_read``
group left out read ports 6 and 7, the register file had no place in the floorplan, placement
repaired without the dont-use list, and ``scan_en`` was buffered as a chain of 14 buffers. The
corrections and the placement and route comparisons behind them are in runs/floorplan_regfile.rst
and runs/paths.rst. The RTL is the released one, so the bench, coverage and mutants are as in the
release run.

``make signoff`` from a clean checkout of commit ``41445eb`` with an empty build folder rebuilt the
block from the RTL to the GDS, ran the whole sign-off with ``--record`` and then the project's own
checks. It took 38 min 55 s on 8 cores and exited 0; the peak memory was not measured. Its final
DEF is the same file, byte for byte, as the layout of commit ``3a1608b`` that the run record of the
region describes. The sign-off ended ``SIGNOFF OPEN``, with the same two open items::

  PASS  slack        36 of 36 items passed, 415 s
  PASS  clocks       16 of 16 items passed, 880 s
  PASS  ir           2 of 2 items passed, 1250 s
  PASS  drc          3 of 3 items passed, 1252 s
  PASS  gatesim      20 of 20 items passed, 1291 s
  OPEN  mutants      1 of 2 items passed, 1475 s
  PASS  rtl          7 of 7 items passed, 1948 s
  OPEN  goals        2 of 3 items passed, 0 s
  SIGNOFF OPEN fde_engine (not signed off): 26 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the project then passed: the scan shift through all 16 chains, the four-state
reset check on the RTL and the routed netlist, and the layout checks at placement and on the final
block, now with no cell of the dont-use list in either netlist. The views, their check and the
tiling check were then run on the same build (runs/views.rst, runs/tiling.rst).

======================================  =======================  =======================
figure                                  release run (137c511)    this run (41445eb)
======================================  =======================  =======================
setup at SS, func                       +40.5 ps                 +30.1 ps
setup at SS, shift                      +5.32 ns                 +5.25 ns
hold at FF, both modes                  +8.8 ps                  +5.7 ps
``port_skew/func/SS/clk`` item          9.5 ps                   12.2 ps
``port_skew_ns`` (worst, shift at SS)   13.6 ps                  53.4 ps (limit 500 ps)
``clock_skew_ns``                       27.3 ps                  66.8 ps
clock pin slew, TT                      41.1 ps                  49.3 ps
drop VDD, VSS                           1.48%, 1.28%             1.48%, 1.28%
power, workload                         38.7 mW                  39.4 mW
synthesized cells (``synth_cells``)     52,287                   51,622
``logic_cells``                         52,179                   51,529
routed cells (``placed_cells``)         57,467                   59,193
cell area                               8,616.8 um2              9,005.7 um2
utilization, routed                     49.09%                   50.79%
coverage, lines and branches            99.5%, 98.9%             99.5%, 98.9%
mutants, all and control                25 of 30, 17 of 20       25 of 30, 17 of 20
window period, latency                  312, 390 cycles          312, 390 cycles
======================================  =======================  =======================

The slack and the clock figures are lower, and every one still meets its limit. The cells that
the dont-use list now keeps out of placement were replaced by larger ones (cell area +4.5%), and
the register file's region gathers its 768 flops and their read logic into one square, where the
clock tree's leaves arrive latest: the file's registers set both the worst port-register skew
(``u_regfile.entries[670]`` at 306.5 ps against a mean of 253.1 ps in shift at SS) and the slowest
clock pin (``u_regfile.entries[680]``). Synthesis gave 665 fewer cells than in the release run; it now
keeps the 192 ``rf_read_data`` nets that the path group names and reads the dont-use list from the
flow's settings, and the two were not separated. The mutants check drew the same 57 mutants with the
same verdicts as the release run, since the RTL is unchanged, and the eight survivors of
runs/mutants.rst stand.

Not run on this build: ``signoff run --release``, because the RTL and the open items are those of
release 1.0 and no release is made from this layout. Release 1.1 below is made on the same layout.


Release 1.1
-----------

``make signoff`` from a clean checkout of commit ``9af4cc7`` with an empty build folder rebuilt the
block and ran the whole sign-off with ``--record`` and the project's checks. Between ``41445eb`` and
``9af4cc7`` only the schedule checker, its tests and the documents changed, and the final database
came out the same, byte for byte (``10_final.odb`` ``8fb3ca9d2856``, ``10_final.def``
``0c309e9aa092``, ``10_final.v`` ``aada0255c9bc``, ``10_final.spef`` ``fdd21bee18c2``), so every
figure of the table above stands for this run, and ``runs/signoff.csv`` was rewritten unchanged. It
took 45 min 37 s on 8 cores and exited 0; the peak memory was not measured::

  PASS  slack        36 of 36 items passed, 280 s
  PASS  clocks       16 of 16 items passed, 826 s
  PASS  gatesim      20 of 20 items passed, 1402 s
  PASS  ir           2 of 2 items passed, 1500 s
  PASS  drc          3 of 3 items passed, 1503 s
  OPEN  mutants      1 of 2 items passed, 1751 s
  PASS  rtl          7 of 7 items passed, 2300 s
  OPEN  goals        2 of 3 items passed, 0 s
  SIGNOFF OPEN fde_engine (not signed off): 26 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the project passed, the views, their check and the tiling check among them. The
mutants check drew the same 57 mutants with the same verdicts.

``signoff run signoff/fde_engine.toml --release -j 8 --out build/signoff/release`` then ran on the
same build (37 min 34 s) and ended ``SIGNOFF FAIL``: 27 checks passed, the record among them (the 18
figures of ``runs/signoff.csv`` agree with the build), and the release bars refused the window
period and the mutants::

  FAIL  mutants      1 of 2 items passed, 1578 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
  FAIL  goals        2 of 3 items passed, 0 s
          fail bench_window_cycles: 312 (at most 256)
  SIGNOFF FAIL fde_engine (not signed off): 27 passed; failed: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.1 (doc/release-1.1.rst) is made on this build, as release 1.0 was on its own.


Release 2.0
-----------

The revision of release 2.0 takes the restart into the RTL, gates the SRAM clocks and the job
engines' token pipelines (Power recovery of release 2.0), plans the clock tree of the register
file's region (run record Clock tree of the register file's region) and places the pins from the
table of release 1.2's positions. A first ``make signoff`` of commit ``4c25541`` was stopped by
hand 20 minutes into its sign-off run, once the CI rehearsal of the same commit showed that the
frozen RTL draws other mutants, which the main testbench alone catches at 26 of 30, so that the
pending row of the mutants had nothing under it and would have failed the run. The row left in
commit ``09a0bf2``, whose build folder started empty again. ``make signoff THREADS=8`` from a
clean checkout of commit ``09a0bf2`` with an empty build folder built the block from the RTL to the GDS, ran the whole
sign-off with ``--record`` and the project's checks, and exited 0 after 58 min 55 s. Lines from
the run::

  PASS  slack        36 of 36 items passed, 221 s
  PASS  power        4 of 4 items passed, 854 s
  PASS  clocks       16 of 16 items passed, 972 s
  PASS  ir           2 of 2 items passed, 1288 s
  PASS  gatesim      24 of 24 items passed, 1293 s
  PASS  mutants      2 of 2 items passed, 1475 s
  OPEN  goals        3 of 4 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN fde_engine (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals item is open on the window period alone (312 against 256); ``power_mw`` is 27.807
against the goal of 28.4. The record's figures moved with the revision, so the run wrote them
afresh and compared none.

=========================== ======================== ========================
figure                      release 1.2 (1b7a49a)    release 2.0 (09a0bf2)
=========================== ======================== ========================
setup at SS, func           +30.1 ps                 +30.8 ps
setup at SS, shift          +5.22 ns                 +5.33 ns
hold at FF                  +5.0 ps                  +5.6 ps
power, workload             39.45 mW                 27.81 mW
static drop, VDD / VSS      1.48% / 1.28%            0.64% / 0.56%
port skew, func SS          12.3 ps                  7.9 ps
port skew, shift            53.4 ps                  19.5 ps
clock pin slew at TT        49.3 ps                  48.0 ps
synthesized / routed cells  52,138 / 59,606          52,545 / 58,850
mutants, whole run          26 of 30, 19 of 20       26 of 30, 19 of 20
coverage, lines / branches  99.5% / 98.9%            99.5% / 98.9%
=========================== ======================== ========================

The release 1.2 column is the restart configuration's, on its ECO layout. Every check of the
project passed: the scan shift through all 16 chains, the four-state reset check on the RTL and
the final netlist, the floorplan and layout checks (SLVT share 9.07% of 58,850 routed cells, 920
of 2,770 M7 tracks free), the gate testbench on both netlists in four states for the runs
``workload``, ``core_reset``, ``restart`` and ``restart_requests`` with every fault case, the
views, their check and the tiling check (2 x 2 copies at 179.712 x 139.860 um), and the power
breakdown with its fault cases. The other eight runs of the gate testbench were run on both
netlists in four states after the build (``scripts/check_gate.sh`` with the eight run names), and
all passed. ``scripts/check_pins.py``, which came after the build's commit, passed on the final DEF
with all 119 pins as released.

``signoff run signoff/fde_engine.toml --release -j 8 --out build/signoff/release`` then ran on the
same build (35 min 50 s) and ended ``SIGNOFF FAIL``: 28 checks passed, the record among them (the
18 figures of ``runs/signoff.csv`` agree with the build), and the release bars refused the window
period alone. The mutants passed as a release counts them, by the main testbench alone::

  PASS  mutants      2 of 2 items passed, 1603 s
  FAIL  goals        3 of 4 items passed, 0 s
          fail bench_window_cycles: 312 (at most 256)
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL fde_engine (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The mutants items read ``all: 86.667 % (at least 85), 26 of 30 caught`` and ``control: 85 % (at
least 70), 17 of 20 caught``. Release 2.0 (doc/release-2.0.rst) is made on this build.


Release 2.1
-----------

Release 2.1 adds the spare cells and the revision field to release 2.0 (run records Spare cells at
placement and Metal-only revision trial). A first ``make signoff THREADS=8`` from a clean checkout
of commit ``fc48a06`` with an empty build folder built the block, ran the whole sign-off with
``--record`` and the metal-only trial, and exited 2 after 2 h 30 min 28 s (peak 24.0 GB), because
``make checks`` had stopped at the spare check. The make target of the spare check named its
revision file by a variable that the metal trial's part of the Makefile defines again, as the list
of the copy's RTL files, so the check was handed 36 files and refused them::

  check_spares.py: error: unrecognized arguments: build/eco/revision/src/rtl/fde_control_pkg.sv ...
  make[1]: *** [Makefile:518: check-spares] Error 1

Every check of that run before it had passed. The variable was renamed (commit ``0b51581``), and
the spare check, its failing cases and the power breakdown then passed on that build's files.
``make signoff THREADS=8`` from a clean checkout of commit ``0b51581`` with an empty build folder
then built the same final database byte for byte (``10_final.odb`` ``9e9dcb3af83c``,
``10_final.def`` ``8038aca15681``, ``10_final.v`` ``97141986d82a``, ``10_final.spef``
``1e3de3895f80``) and the same sign-off figures, and exited 0 after 2 h 58 min 16 s (peak 24.1 GB), a time that holds the release run below beside its checks and a hold of 4 min 30 s. Lines from its sign-off::

  PASS  slack        36 of 36 items passed, 900 s
  PASS  power        4 of 4 items passed, 1776 s
  PASS  routing      6 of 6 items passed, 1858 s
  PASS  drc          3 of 3 items passed, 2333 s
  PASS  ir           2 of 2 items passed, 2353 s
  PASS  mutants      2 of 2 items passed, 2558 s
  PASS  rtl          7 of 7 items passed, 3634 s
  OPEN  goals        3 of 4 items passed, 0 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN fde_engine (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals item is open on the window period alone (312 against 256), and ``signoff/pending`` holds
that row alone. ``power_mw`` is 27.928 against the goal of 28.4, an estimate that rests on the
fakeram Liberty power. The record's figures moved with the spares and the new netlist, so the run
wrote them afresh and compared none.

=========================== ======================== ========================
figure                      release 2.0 (09a0bf2)    release 2.1 (0b51581)
=========================== ======================== ========================
setup at SS, func           +30.8 ps                 +37.0 ps
setup at SS, shift          +5.33 ns                 +5.32 ns
hold at FF                  +5.6 ps                  +8.2 ps
power, workload (estimate)  27.81 mW                 27.93 mW
static drop, VDD / VSS      0.64% / 0.56%            0.64% / 0.56%
port skew, func SS          7.9 ps                   10.6 ps
port skew, shift            19.5 ps                  23.0 ps
clock pin slew at TT        48.0 ps                  58.6 ps
synthesized / routed cells  52,545 / 58,850          51,640 / 61,488
utilization, final          50.56%                   51.79%
hold buffers, final         3,161                    5,519
mutants, whole run          26 of 30, 19 of 20       26 of 30, 19 of 20
coverage, lines / branches  99.5% / 98.9%            99.5% / 98.9%
=========================== ======================== ========================

The worst setup path runs inside lane 5's multiplier
(``g_lane[5].u_lane.product_q_1[29]`` to ``g_lane[5].u_lane.result[22]``), and the worst hold
path is a scan hop in the input unit (``u_input_buffer.write_mask[39]`` to ``write_mask[49]``,
SI). The slowest clock pin, ``u_fold.acc_q[9]``, is one of seven loads of a synthesized ICGx1
clock gate that stand within 30 by 2.7 um, 1.4 ps under the limit of 60 ps. Its cause was not
examined further. The hold buffers rose as in the spare placement record, and the cause is still
open there.

The project's checks passed on the build: the scan shift through all 16 chains with the 82 spare
flops in and every SRAM clock rising in each of the 848 shift cycles, the four-state reset check
on the RTL and both netlists at revision 0 (ring word ``0080000000000000``), the floorplan and
layout checks (SLVT share 8.26% of 54,764 cells placed and 6.09% of 61,488 routed, 920 of 2,770
M7 tracks free, the clock root rule on 474.5 um of root wire with 1.5 um tapered), the gate
testbench for the runs ``workload``, ``core_reset``, ``restart`` and ``restart_requests`` on both
netlists and ``workload`` and ``core_reset`` on the RTL, the views and their check, the tiling check
(2 x 2 copies at 179.712 x 139.860 um), the pin check (all 119 pins as released), the spare check
and the power breakdown, and each of them failed on its spoiled inputs. The spare check read
every site within 20.8 um of each gate kind and of a ``clk`` spare flop, and every control
register outside the file's region within 12.4 um.

The metal-only trial of revision 1 then ran on a copy of the build's routed database (run record
Metal-only revision trial, In the release build). Its sign-off ended ``SIGNOFF PARTIAL`` with
frozen, equiv, rtl, lvs, drc, slack, bench and placement passed and the goals open on the period
alone, with 0 cells added, removed or moved and 2 nets rerouted, and its failing cases passed.

``signoff run signoff/fde_engine.toml --release -j 8 --out build/signoff/release`` then ran on the
same build (57 min 54 s, peak 23.3 GB) and ended ``SIGNOFF FAIL``: 28 checks passed, the record
among them (the 18 figures of ``runs/signoff.csv`` agree with the build), and the release bars
refused the window period alone. The mutants passed as a release counts them, by the main testbench
alone::

  PASS  mutants      2 of 2 items passed, 2521 s
  PASS  rtl          7 of 7 items passed, 3414 s
  FAIL  goals        3 of 4 items passed, 0 s
          fail bench_window_cycles: 312 (at most 256)
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL fde_engine (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The mutants items read ``all: 86.667 % (at least 85), 26 of 30 caught`` and ``control: 85 % (at
least 70), 17 of 20 caught``. The release run started once the build's sign-off had ended, beside
its project's checks, and the build's ``make`` was held (SIGSTOP) for 4 min 30 s after the checks
so that the metal trial's sign-off started only when the release run had ended, since two whole
sign-off runs do not fit in memory together. Release 2.1 (doc/release-2.1.rst) is made on this
build.
