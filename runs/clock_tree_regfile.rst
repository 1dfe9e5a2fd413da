Clock tree of the register file region
======================================

The register file's 768 registers stand in an inclusive region at the centre of the core, together
with its read logic and the 40 read address registers of the sequencer (run record Register file
region). The registers are clocked through 128 clock gates of six registers each. The ``rf_read``
group runs from the read address registers and the file's registers to 984 capture registers:
the operand registers of five lanes, ``u_operands.delayed`` and the tail store.

The runs below were made on the RTL with clock gates in front of the SRAM macros (commit
``368a1c2``) with ``make cts`` and ``make gds`` on 4 threads. Every stage ahead of the clock tree
is the same in all of them. Figures at the tree stage are the flow's own after its repair, on
estimated wires (``reports/6_cts_timing.txt`` and ``6_cts_tree_repaired.txt``). Figures at the
final stage are those of ``reports/10_final_timing.txt`` and ``10_final_tree.txt`` on extracted
wires. Clock arrivals are late arrivals at SS, and early arrivals at FF, with the 5% derates.


Cause
-----

The final tree report of commit ``368a1c2`` gave::

    213.1         network latency u_tail_store.entries[11]$_DFFE_PP_/CLK
            304.7 network latency u_regfile.entries[558]$_DFFE_PP_/CLK
  ---------------
    213.1   304.7 latency
             91.6 skew

The report sets the early against the late arrival, so its skew includes the derates. After the
tree no cell stood inside the region other than its members and the tap cells. Placement and the
tree builder keep every other cell out, although the region is inclusive. The 128 gates stood
on the region's edges, 22 of them 10 um or more from the centre of their registers. Behind 27
gates, whose six registers spread over up to 24 um (half perimeter), the tree builder put a
BUFx12, again on the edge. The latest leaves were of this kind: ``clockgate$_275`` received the
clock at 212.5 ps and its registers at 301.2 to 302.0 ps on the tree stage's estimate.

The worst read has a different cause. It starts at a read address register
(``u_sequencer.control[199]``, 275.3 ps) and is captured in lane 1 (``a_q[11]``, early arrival
227.6 ps), which puts 47.7 ps between the two clocks in the report. Late against late they are
9.5 ps apart. The other 38.2 ps is the spread of early and late arrival at the capture register
under the derates, of which reconvergence pessimism gives back 8.6 ps. The address registers
are ungated and take their clock from leaves that also serve other sequencer registers outside
the region.


Fix
---

After setup repair, the tree stage (``flow/6_cts.tcl``) moves every clock gate and tree buffer
whose loads all belong to the region's group into that group, at the centre of its loads, and
legalizes. That took the 128 gates and 32 buffers (the 27 behind gates and 5 leaves that feed
only gates of the file). Hold repair and every later stage then see the new tree::

  cts: 128 clock gates and 32 tree buffers moved among the register file's cells

The move only brings the file's clocks earlier. The setup checks that it touches keep more than
250 ps (writes into the file, and the gates' enables at +300.2 ps at the final stage), so setup
repair runs ahead of it. Done before setup repair, the same move gave the same clocks but sent the
repair on another course (see Failed and not checked).

Useful skew on the read address registers was not tried. Their own inputs come from the
sequencer's address arithmetic (``u_sequencer.u_forward_bin.position``) and had +99.1 ps at the
final stage, against +95.7 ps for the reads that they launch (+95.2 against +134.0 at the tree
stage). Clocking them earlier gives the reads only what it takes from their inputs, at most
2 ps at the final stage.

The tree stage also lost its steps that held the SRAM clock pins off the tree and gave each a
leaf buffer of its own. Since every SRAM clock now has its own gate, they found no pin
(``cts: 0 SRAM clock pins held off the tree``). The stage now fails unless every SRAM clock pin is
reached from a clock gate through buffers alone, with a slew of at most 60 ps at SS. On both
runs the five pins were driven by a BUFx12 behind their gate::

  cts: u_coef_store.u_coef_sram.u_macro/clk behind u_coef_store.u_coef_sram.u_clock_gate.u_icg, slew 28.0 ps at SS

with 27.9 to 30.2 ps at the tree stage and 27.4 to 28.4 ps at the final stage. The check failed as
it should on a limit of 20 ps and on a pin wired to the clock port, in a copy of the stage run on
the tree stage's database. The tree reports now list the SRAM clock pins and the arrival at the
groups below.


Results
-------

Clock arrival by group (ps):

==================  =====  =====================  =====================  =====================  =====================
group               pins   tree stage, before     tree stage, after      final, before          final, after
                           min / mean / max       min / mean / max       min / mean / max       min / mean / max
==================  =====  =====================  =====================  =====================  =====================
file                768    261.4 / 272.0 / 302.0  258.0 / 268.0 / 283.5  260.7 / 273.0 / 304.7  257.2 / 268.6 / 282.6
read address        40     272.6 / 281.0 / 287.5  274.1 / 280.9 / 287.2  274.8 / 279.7 / 286.2  277.6 / 280.0 / 285.6
read capture        984    257.2 / 272.3 / 283.1  257.2 / 272.3 / 283.1  248.4 / 266.4 / 275.4  249.0 / 267.2 / 276.4
lanes               1314   257.2 / 269.9 / 283.5  257.2 / 269.9 / 283.5  248.5 / 267.3 / 283.0  249.1 / 268.3 / 280.9
operand select      960    265.6 / 267.7 / 274.5  265.6 / 267.7 / 274.5  264.0 / 269.2 / 275.9  264.9 / 270.2 / 276.6
all registers       8799   254.7 / 271.1 / 302.0  254.7 / 270.8 / 288.0  248.4 / 268.8 / 304.7  249.0 / 269.2 / 285.7
==================  =====  =====================  =====================  =====================  =====================

The file's registers are no longer the latest leaves. Those are now ungated registers of the
input buffer and the sequencer (``u_input_buffer.oldest[53]`` at 285.7 ps at the final stage).
The file's earliest arrival at FF went from 121.0 to 120.7 ps and its latest from 144.5 to
137.9 ps. Its worst clock pin slew at SS fell from 90.1 ps (``u_regfile.entries[611]``) to
68.1 ps.

At the tree stage:

=====================================  ==========  ==========
figure                                 before      after
=====================================  ==========  ==========
tree report, latency at SS (ps)        214.9 to    214.9 to
                                       302.0       288.0
tree report, skew (ps)                 87.1        73.2
mean register arrival, SS / FF (ps)    251.8 /     251.4 /
                                       140.8       140.6
``clk`` setup, SS (ps)                 +40.6       +40.6
``rf_read`` setup, SS (ps)             +134.0      +133.7
``rf_write`` setup, SS (ps)            +364.1      +358.1
``clk`` hold, FF (ps)                  +5.1        +5.1
``rf_read`` hold, FF (ps)              +63.8       +62.5
``rf_write`` hold, FF (ps)             +59.5       +63.8
hold buffers                           2,453       2,434
cells / cell area (um2)                58,135 /    58,116 /
                                       8,916.3     8,915.0
=====================================  ==========  ==========

At the final stage (setup at SS, hold at FF):

=====================================  ==========  ==========
figure                                 before      after
=====================================  ==========  ==========
tree report, latency at SS (ps)        213.1 to    213.6 to
                                       304.7       285.7
tree report, skew (ps)                 91.6        72.1
mean register arrival, SS / FF (ps)    249.5 /     249.9 /
                                       141.6       141.9
``clk`` setup / hold (ps)              +40.7 /     +40.6 /
                                       +7.0        +6.8
``rf_read`` setup / hold (ps)          +95.7 /     +102.3 /
                                       +68.9       +62.8
``rf_write`` setup / hold (ps)         +329.6 /    +326.1 /
                                       +59.4       +61.0
``sram_read`` setup / hold (ps)        +642.1 /    +643.9 /
                                       +153.1      +152.6
``ring_clk`` setup / hold (ps)         +5313.2 /   +5310.3 /
                                       +7.8        +6.8
path delay setup (ps)                  +636.7      +635.0
TNS, setup and hold (ps)               0           0
global route overflow / DRC            0 / 0       0 / 0
cells / cell area (um2)                58,959 /    58,944 /
                                       8,985.2     8,984.3
=====================================  ==========  ==========

The worst read is the same kind of path in both, now from ``u_sequencer.control[195]`` into
``g_lane[0].u_lane.a_i[2]``, with the clocks again 47.7 ps apart (278.1 ps late against 230.4 ps
early). It gained 6.6 ps in the sizes that repair chose, not in its clocks. The ``rf_read`` hold
fell by 6.1 ps because the file's registers now launch earlier into ``u_operands.delayed``.
The ``ring_clk`` tree did not change, and its 1.0 ps lies within what routing alone moves (see
Failed and not checked).


Sign-off checks
---------------

The checks slack, clocks and electrical of the sign-off were run on the final DEF of both, with
``signoff run signoff/fde_engine.toml --only slack,clocks,electrical -j 4``.

Both ended ``SIGNOFF PARTIAL`` with the three checks passed, in 11 min 51 s before and 10 min
46 s after. The run on the routed block of commit ``82d4232`` printed::

  PASS  electrical   13 of 13 items passed, 356 s
  PASS  slack        36 of 36 items passed, 356 s
  PASS  clocks       16 of 16 items passed, 645 s
  figures: period_ns=1 setup_slack_ns=0.045968 hold_slack_ns=0.004114

=================================  =========================  =========================
item                               before                     after
=================================  =========================  =========================
setup, func, SS                    +45.5 ps                   +46.0 ps
setup, func, TT                    +299.6 ps                  +301.0 ps
hold, both modes, FF               +7.1 ps                    +4.1 ps
hold, both modes, SS / TT          +14.9 / +12.9 ps           +13.9 / +8.5 ps
clock pin slew, TT, at most 60 ps  57.5 ps                    42.3 ps
                                   (``entries[611]``)         (``entries[270]``)
port skew, func, SS, clk,          10.6 ps                    11.0 ps
at most 50 ps
farthest register from the mean,   34.9 ps                    19.5 ps
shift, SS                          (``entries[444]``, late)   (``u_tail_store``, early)
electrical                         no pin over                no pin over
=================================  =========================  =========================

The worst setup path is the same in both (``g_lane[0].u_lane.product_q_1[0]`` to
``result[18]``). The worst hold at FF moved from a scan hop in the sequencer
(``u_gradient.token[12]`` to ``token[13]``) to the scan input ``scan_in[6]`` into
``g_lane[0].u_lane.a_i[2]``. The flow reads that path at +9.8 ps before and +9.1 ps after, with
the capturing clock 0.4 ps later and less delay on the port's net. Its sign-off figure before the
change was not read, beyond being at least +7.1 ps. The holds at TT are also scan inputs into
registers outside the file. The clock pin slew at TT now keeps 17.7 ps from its limit, where it
kept 2.5 ps.


Failed and not checked
----------------------

- Moving the file's gates to the centre of their registers before the tree was built did not
  help. The tree builder then put the buffers behind 12 gates on the region's edge again (13 um
  from the gate for the two latest), and the latest file leaf stayed at 300.9 ps at the tree
  stage, where the ``clk`` setup slack fell to +9.7 ps and hold repair took 2,541 buffers. Adding
  the buffer move after the tree brought the file to 281.2 ps, but the tree that the moved gates
  gave clocked the input buffer SRAM later. Hold repair took 3,097 buffers, and the added hold
  misses lay mostly on that SRAM's write pins. Neither was routed.
- The move as kept, but ahead of setup repair, gave the same clocks (file at 258.2 to 283.2 ps at
  the tree stage, 2,442 hold buffers), and ended the final stage with ``clk`` at +16.0 ps and
  ``rf_read`` at +79.7 ps. The worst ``clk`` path was then in the sequencer
  (``u_forward_bin.position[0]`` to ``control[114]``), whose clocks had moved by under 3 ps and
  whose data path came out 91 ps slower in other cell sizes and thresholds (+50.4 ps on the same
  path before). Its setup repair had started 1.2 ps lower and taken another course.
- As a probe of routing alone, one leaf buffer of the output stage was moved by one site after the
  tree of commit ``368a1c2``. The tree stage came out identical. At the final stage ``clk`` read
  +40.1 ps, ``rf_read`` +99.2 ps and the skew 95.2 ps (latest ``u_regfile.entries[444]`` at
  309.1 ps), so single figures at the final stage move by 3 to 5 ps from routing.
- The sign-off's worst hold at FF fell from +7.1 to +4.1 ps, on a scan input path that the tree
  change does not reach. It was not repaired.
- Each version is a single placement and a single run. No other placement was compared.
- The read address registers keep their clocks, and with them 9.5 to 10.4 ps of tree skew on the
  worst read. The derates, not the tree, set most of the 47.7 ps between its clocks.
- The whole sign-off was not run, and neither were ``make clock-figures``, ``make
  regfile-figures`` or the scan, reset and view checks. The clock figures in the integration notes
  are still those of the layout of commit ``3a1608b``.
- The floorplan stage still gives the region as inclusive so that repair and tree buffers may
  stand among the file's cells, which placement does not allow. Hold and repair buffers of later
  stages still stand outside it.
