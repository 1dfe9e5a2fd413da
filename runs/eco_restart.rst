Restart ECO on the routed block
===============================

Release 1.2 puts the adaptation restart into the routed database of release 1.1 as a functional
ECO. The run below was made with ``make eco`` at commit ``5e63441`` on 8 threads, from
``build/flow/10_final.odb`` as ``make gds`` leaves it. The hashes of every stage of release 1.1
were unchanged, so only the GDS merge ran again, because ``scripts/merge_gds.py`` was newer than
the copied GDS, and the new GDS differed from the old one in its time stamps alone. The patches
``eco/restart/rtl.patch``, ``units.patch`` and ``bench.patch`` went onto the copy, whose synthesis
gave 52,142 cells and 8,986 registers (release 1.1: 51,626 and 8,983).


Patch
-----

``scripts/eco_patch.py`` compares the copy's netlist with ``build/flow/10_final.v``, register by
register, on simulated values of every net, and writes the patch::

  registers with a new next state: 271
    u_coef_store 256
    u_ring 1
    u_sequencer 2
    u_tail_store 1
    u_tap_energy 11
  new registers: 5
  registers removed: 2
  data inputs patched by one gate on the old data: 261
  conditions refused on the second set of patterns: 113
  cells removed: 32
  cells added in all: 429
  confirmation on other patterns: equal

The five new registers are ``held[50]``, ``config_data[50]``, ``staging[50]``, ``in_force[50]`` and
``restart_request``, each the scan twin of its synthesized flop on the clock of a start register
with the same enable and stitched behind a register of its unit. The removed ones are the
sequencer's ``period[1:0]``; their chain closes over them and the hold buffer between them goes.
261 data inputs keep their old net behind one AND, OR or AND-OR gate whose conditions read the
restart in force and decodes of the start design (the kind, filter and ``k0`` of the write), and
the other ten take a copy of the patched netlist's cone. The patched netlist was proved equal to
the patched RTL before placement::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...


Placement and routing
---------------------

All fill and decap was removed. The 429 new cells were placed on free sites at most 8.96 um from
the mean of their placed neighbours, with every start cell locked. repair_design then buffered the
299 pins over slew and capacitance limits that the shared conditions gave (one condition net
feeds some 250 gates) with 16 cells, again with the start cells locked. The incremental global
route reported no overflow. On global-route estimates, against the start database on the same
estimates:

=========================================  ==========  ==========
figure                                     start       placed
=========================================  ==========  ==========
setup, ``clk``, SS (ps)                    +19.3       +19.3
hold, ``clk``, FF (ps)                     +7.8        +5.1
TNS, setup and hold (ps)                   0           0
worst setup through the new nets, SS (ps)  -           +693.7
worst hold through the new nets, FF (ps)   -           +21.2
start cells moved                          -           0
=========================================  ==========  ==========

The detailed router kept the sound wires and connected the 452 nets whose wires had been removed
in 2.5 s, with no violation and no antenna violation. The routed repair found nothing to repair,
and the final stage filled the rows again. On the flow's extraction the final database has setup
+24.7 ps at SS and hold +5.9 ps at FF in ``clk`` (release 1.1: +24.4 and +5.9).


Sign-off
--------

``signoff run signoff/fde_engine_restart.toml --only slack,electrical -j 8`` passed both checks
(setup and hold in both modes at SS, TT and FF; in shift mode setup +5.23 ns at SS and hold
+5.7 ps at FF). ``--only frozen`` passed all seven items, with the
32 removed cells and the 5 new clock tree sinks excepted by ``make eco-frozen-except``.

=========================================  ==============  ==============
figure                                     release 1.1     ECO
=========================================  ==============  ==============
setup, func, SS (ps)                       +30.1           +30.3
hold, func, FF (ps)                        +5.7            +5.7
cells (no fill, decap or taps)             59,193          59,606
cell area (um2)                            9,005.7         9,043.9
cells added / removed / moved / resized    -               445 / 32 / 0 / 0
nets rerouted                              -               1,015
=========================================  ==============  ==============

The goals allow 700 cells added, 100 removed, 100 moved and 1,500 nets rerouted. structure,
equiv and crossings passed on a copy with ``rtl.patch`` alone (``build/eco/real``), whose
netlist and final DEF are byte-identical to these. The whole sign-off of the restart configuration
was not run.

``make eco-checks`` (6 min 38 s) passed on the ECO layout: the scan shift through all 16 chains
(chain 15 holds 187 flops, two more than before), the four-state reset on the patched RTL and the
final netlist, the floorplan and layout checks (SLVT 11.59% of 59,606 cells), the port register
clocks, the hand-off views read back and held against the final DEF, the 2 x 2 tiling, and the gate
bench on the ECO's synthesized and final netlists, each with the failing cases of its check.


Clock slew of the new registers
-------------------------------

The whole sign-off of the restart configuration, from a clean checkout of commit ``27e8996``,
failed the clocks check::

  FAIL  clocks       14 of 16 items passed, 613 s
          fail slew/func/TT: 70.858 ps (at most 60), u_config_cdc.restart_request$_SDFFE_PP0P_/CLK; 1 of 8986 pins over
          fail slew/shift/TT: 70.858 ps (at most 60), u_config_cdc.restart_request$_SDFFE_PP0P_/CLK; 1 of 8986 pins over

The patch had hung ``restart_request`` on the clock net of ``reload_req``
(``clknet_leaf_113_clk``, a BUFx4 driving 19 registers), and the patch stage counted that net as
touched. Placement therefore removed its wires, and the router connected it again with the new
register, which was placed more than 22 um from every pin of the leaf. On the flow's extraction the
leaf's sinks went from 29.5 ps at TT in the start database to about 58 ps, and the new pin reached
67.2 ps. The leaves that took ``in_force[50]`` and ``staging[50]`` were rerouted in the same way and
reached 59.0 and 52.1 ps at sign-off.

The clock net chosen by the patch now only stands in for the proof, and the patch stage leaves it
untouched. Placement collects the leaves that carry the same clock and gating as that net, which
are the nets reached through buffers alone from the same clock gate output, or from the clock port
where no gate stands between. Of the eight leaves nearest to the placed register it takes the one
whose worst pin slew at TT stays lowest with the register added, counted as the start's extracted
slew plus the rise that the placement estimate gives for the new load. The stage fails if no
candidate stays within 60 ps. The final stage reports every clock pin on the leaves that took a
new register at TT, SS and FF, and fails when one is over 60 ps at TT. All 73 pins were at most
32.5 ps at TT on the flow's extraction. Run alone on the repaired database of commit ``27e8996``,
the final stage failed as it should, with its outputs removed::

  u_config_cdc.restart_request$_SDFFE_PP0P_/CLK        clknet_leaf_113_clk          67.2     92.0     55.1
  pins over 60.0 ps at the typical corner: 1

``make eco`` at commit ``82c8dba`` (7 threads) then ran
``signoff run signoff/fde_engine_restart.toml --only clocks,slack,electrical,frozen,structure,crossings -j 7``,
and all six checks passed. The before column is the sign-off run of commit ``27e8996``.

===============================================  ==========================  ==========================
figure                                           before                      after
===============================================  ==========================  ==========================
``restart_request`` clock pin, TT (ps)           70.9 (leaf 113)             23.8 (leaf 140)
``in_force[50]`` clock pin, TT (ps)              59.0 (leaf 107)             27.4 (leaf 152)
``staging[50]`` clock pin, TT (ps)               52.1 (leaf 111)             25.0 (leaf 137)
``config_data[50]`` clock pin, TT (ps)           40.2 (ring leaf 2)          31.0 (ring leaf 4)
``held[50]`` clock pin, TT (ps)                  39.7 (ring leaf 3)          29.4 (ring leaf 5)
worst clock pin slew, TT (ps)                    70.9                        49.3 (register file)
setup, func, SS (ps)                             +30.3                       +30.1
hold, func, FF (ps)                              +5.7                        +5.0
clock skew (ps)                                  66.9                        66.9
cells added / removed / moved / resized          445 / 32 / 0 / 0            445 / 32 / 0 / 0
nets rerouted                                    1,015                       999
===============================================  ==========================  ==========================

The worst hold path is now a scan hop into ``u_coef_store.distributed[3]``, whose leaf took
``in_force[50]``. The added load delays that leaf's capture edge, and the choice of leaf does not
weigh this. The frozen except list did not change. ``--only equiv`` passed too: the final
netlist's 8,986 registers (next states, clocks and edges, resets) and 44 outputs were proved equal
to the resynthesized netlist. ``make eco-checks``
passed again (16 min 10 s beside another run). Not run after the fix: bench and the rest of the
whole sign-off.


Findings on the way
-------------------

Trial patches of the same kind (not committed) and the first runs of the RTL patch shaped the
stages:

=====================================================  ==========================  ==========================
finding                                                before                      after
=====================================================  ==========================  ==========================
cones copied from the patched netlist (trial)          298 added, 275 removed      109 added, 1 removed
                                                                                   (one gate on the old data)
routed repair started by new slew violations (trial)   876 hold buffers at ends    no round: limits repaired
                                                       that met hold               before routing, and the
                                                                                   hook keeps no padding at
                                                                                   ends that meet the margin
repair_design sizing a start cell's driver (trial)     2 start cells moved         0 (start cells locked)
conditions matched by chance (RTL patch)               3 registers differ in the   refused on a second set
                                                       final simulation            of 32,768 patterns
decodes that the start design lacks (RTL patch)        437 added, 69 removed       445 added, 32 removed
=====================================================  ==========================  ==========================

Unchecked: a new register whose enable no start register has would take the ungated clock and
hold its value through its data input; no patch so far needed that, so that path of
``eco_patch.py`` has not run.


First whole run from a clean checkout
-------------------------------------

``make signoff`` from a clean checkout of commit ``27e8996`` with an empty build folder rebuilt
release 1.1, ran its configuration and the project's checks, built the ECO on it and ran the
restart configuration and the checks on the ECO layout. It took about 1 h 40 min on 8 cores. The
final database of release 1.1 came out byte for byte as that of release 1.1 (``10_final.odb``
``8fb3ca9d2856``, ``10_final.def`` ``0c309e9aa092``), and its run ended ``SIGNOFF OPEN`` with 27
checks passed and the window period open, the mutants now passing with the gate bench. The restart
configuration ended ``SIGNOFF FAIL`` on one check::

  PASS  frozen       7 of 7 items passed, 239 s
  PASS  slack        36 of 36 items passed, 288 s
  PASS  bench        16 of 16 items passed, 306 s
  FAIL  clocks       14 of 16 items passed, 613 s
          fail slew/func/TT: 70.858 ps (at most 60), u_config_cdc.restart_request$_SDFFE_PP0P_/CLK; 1 of 8986 pins over
          fail slew/shift/TT: 70.858 ps (at most 60), u_config_cdc.restart_request$_SDFFE_PP0P_/CLK; 1 of 8986 pins over
  PASS  gatesim      24 of 24 items passed, 1384 s
  PASS  mutants      2 of 2 items passed, 1662 s
  PASS  rtl          7 of 7 items passed, 2243 s
  OPEN  goals        6 of 7 items passed, 0 s
  SIGNOFF FAIL fde_engine_restart (not signed off): 27 passed; failed: clocks; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The cause and the fix are under Clock slew of the new registers; the ECO's slack and electrical
runs had not shown it, because the clock pin slew is judged by the clocks check alone. Every
other check of the
configuration passed, among them frozen (445 cells added, 32 removed, none moved or resized,
1,015 nets rerouted), slack (setup +30.3 ps at SS, hold +5.7 ps at FF, shift setup +5.23 ns),
ir (VDD 1.48%, VSS 1.28%), coverage (99.5% of lines, 98.9% of branches) and mutants (26 of 30
and 19 of 20, the new logic in the draw; 25 of 30 by the main testbench alone).


Whole run of release 1.2
------------------------

``make signoff`` from a clean checkout of commit ``1b7a49a`` with an empty build folder, on 8
threads, took 108 min 3 s and exited 0. It rebuilt release 1.1, ran its configuration and the checks, built the ECO with the clock
leaf rule and ran the restart configuration and the checks on the ECO layout. The final database
of release 1.1 came out byte for byte as before (``10_final.odb`` ``8fb3ca9d2856``, ``10_final.def``
``0c309e9aa092``), and so did the ECO's final DEF as that of the build of commit ``82c8dba``
(``5_final.def`` ``533de15775c5``). Release 1.1's configuration ended ``SIGNOFF OPEN`` with 27
checks passed, and the restart configuration::

  PASS  frozen       7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed, 892 s
  PASS  bench        16 of 16 items passed, 938 s
  PASS  gatesim      24 of 24 items passed, 1460 s
  PASS  mutants      2 of 2 items passed, 1683 s
  OPEN  goals        6 of 7 items passed, 0 s
          fail bench_window_cycles: 312 (at most 256) [open: ...]
  SIGNOFF OPEN fde_engine_restart (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The window period is its only open item, listed under the ECO's name with the figure and cause of
release 1.1. ``--record`` wrote the restart configuration's 16 figures into ``runs/signoff.csv``
beside those of release 1.1, which were rewritten unchanged.

=========================================  ==============  ==============
figure                                     release 1.1     release 1.2
=========================================  ==============  ==============
setup, func, SS (ps)                       +30.1           +30.1
setup, shift, SS (ns)                      +5.25           +5.22
hold, both modes, FF (ps)                  +5.7            +5.0
port register skew, func, SS (ps)          12.2            12.3
clock pin slew, TT (ps)                    49.3            49.3
drop, VDD / VSS                            1.48% / 1.28%   1.48% / 1.28%
power, workload (mW)                       39.42           39.45
synthesized cells                          51,622          52,138
routed cells (no fill, decap or taps)      59,193          59,606
cell area (um2)                            9,005.7         9,043.9
utilization, routed                        50.79%          50.96%
registers                                  8,983           8,986
lines, branches covered                    99.5%, 98.9%    99.5%, 98.9%
mutants, all and control                   26/30, 19/20    26/30, 19/20
cells added / removed / moved / resized    -               445 / 32 / 0 / 0
nets rerouted                              -               999
=========================================  ==============  ==============

The worst path through the new logic was read on the final DEF and SPEF of this build in
OpenROAD, with the functional constraints and one corner at a time (``report_checks -through`` the
424 cells named ``eco_restart*``; the script was not kept). At SS it is the step's subtraction
into ``u_coef_store.write_data[203]``, which ends in the new AND gate ``eco_restart_cell_323``
(29.7 ps) and meets setup by 32.7 ps, 2.6 ps above the block's worst path. At FF the worst hold
through new cells is +26.9 ps, into ``u_coef_store.write_data[240]``. The crossing path into
``staging[50]`` has 712 ps left of its bound. The worst hold path is the scan hop into ``u_coef_store.distributed[3]`` noted under Clock
slew of the new registers, at the block's hold figure of +5.0 ps.

The project's checks passed on both layouts: scan shift through 16 chains, the four-state reset on
the RTL and the final netlist, the floorplan and layout checks (SLVT 11.59% of 59,606 cells on
the ECO layout), the port register clocks, the gate bench on the synthesized and final netlists
(four runs, among them ``restart`` and ``restart_requests``, on the ECO), the hand-off views with
their read-back, and the tiling, each with its failing cases.

A release run started beside the clean-checkout run on the build of commit ``27e8996`` with the
ECO rebuilt at ``1b7a49a`` was stopped by hand when the machine's free memory fell to 2 GB, since
two whole sign-off runs do not fit in 48 GB together. It decided nothing.

``signoff run signoff/fde_engine_restart.toml --release -j 8 --out build/signoff/release_restart``
then ran on the same build (38 min 42 s) and ended ``SIGNOFF FAIL``::

  FAIL  mutants      1 of 2 items passed, 1768 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
  PASS  rtl          7 of 7 items passed, 2270 s
  FAIL  goals        6 of 7 items passed, 0 s
          fail bench_window_cycles: 312 (at most 256)
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL fde_engine_restart (not signed off): 28 passed; failed: mutants, goals; not applicable: antenna, rebuilt, levels, faults

The release bars count the main testbench alone for mutants, which cannot see the three mutants
of the datapath clock gate (runs/mutants.rst), so they read 25 of 30 where the whole run, with the
gate bench, reads 26. Release 1.2 (doc/release-1.2.rst) is made on this build.
