Spare cells at placement
========================

Release 2.1 places spare cells and the four revision trios in a stage of their own between global
placement and scan stitching (``flow/5_spares.tcl``). The stage reads the global placement, finds the
rows, taps, macro halos, the register file's region and the M7 spine bands by query, and fixes every
spare on free sites outside those areas. Lattice groups stand at the centres of equal cells of the
core, each cell at most ``spare_lattice_pitch`` (26 um) on a side. Control groups are then added, one
at a time, at the register that has the most uncovered control registers within 10 um, until every
register of the sequencer, ring, crossings, input and output units lies within 13 um of each gate
kind and of a spare flop of its own clock, which leaves 2 um for legalization and repair. A group that
serves a ``ring_clk`` register also holds two ``ring_clk`` flops. The stage ties every gate input to
its group's ties, leaves every gate output open, hangs the flops on their clock's root net and on
``scan_en``, checks the result by query and writes ``reports/5_spares.txt``. Scan stitching then takes
the spare flops as ordinary scan flops of their clock, and never ends a chain on one.

The figures below come from three builds with ``make gds`` on 8 threads: release 2.0 (the release
build of commit ``09a0bf2``), a trial of the spares alone on the netlist of release 2.0 (build of
branch w_flow at commit ``4f4b64a``, without the revision trios), and the spares with the revision
field (build of branch w_flow at commit ``81f6ada``, whose RTL holds the revision wrapper). Placed
figures are from ``reports/5_place_*.txt``, tree and final figures from ``reports/6_cts_timing.txt``
and ``reports/10_final_timing.txt`` (setup at SS, hold at FF). Sign-off figures come from
``signoff run signoff/fde_engine.toml --only slack,electrical`` and ``--only power`` on each final
layout.


Spares
------

The build of commit ``81f6ada`` holds 1,039 spare cells in 57 groups, 40 on the lattice and 17 at
control registers, 4 of which hold ``ring_clk`` flops. They are 1.70% of the 60,940 standard cells of
the final layout. Two lattice points lie deep in the coefficient SRAM (16.3 and 25.8 um from a free
place) and are left out, since the lattice points round the macro cover its edges.

==========  ====================  =====
kind        cell                  count
==========  ====================  =====
flop        SDFHx1_ASAP7_75t_L       74
ring_flop   SDFHx1_ASAP7_75t_L        8
nand2       NAND2x1_ASAP7_75t_L     131
nor2        NOR2x1_ASAP7_75t_L      131
aoi21       AOI21x1_ASAP7_75t_L      57
aoi22       AOI22x1_ASAP7_75t_L      57
oai21       OAI21x1_ASAP7_75t_L      57
oai22       OAI22x1_ASAP7_75t_L      57
xor2        XOR2x1_ASAP7_75t_L       74
inv         INVx1_ASAP7_75t_L       131
buf         BUFx2_ASAP7_75t_L       131
tiehi       TIEHIx1_ASAP7_75t_L      57
tielo       TIELOx1_ASAP7_75t_L      74
==========  ====================  =====

The largest distances, cell centre to site or cell centre, were read by the stage at placement and by
the project's spare check (``scripts/check_spares.py`` of commit ``d3b17ca``) on the final DEF of
the same build. On the final DEF every one of the 1,354,151 sites lies within 20.0 to 20.8 um of
each gate kind and of a ``clk`` flop, the farthest near the middle of the register file's region.

==================================  ===========  ===================
registers                           count        largest (um)
==================================  ===========  ===================
sequencer, outside the file region  1,161        12.5
sequencer, inside the file region   40           19.1
ring                                185          11.1
crossings                           126          11.2
input unit                          312          12.2
output unit                         718          11.7
every ``ring_clk`` register         187          11.1 to a ring flop
==================================  ===========  ===================

The 40 sequencer registers inside the region are the register file's read address registers, which
belong to its group. Global placement put up to 14.2 um of region between some of them and the
nearest site open to spares, so no spare outside the region can come within 15 um. On the final
layout 14 of them are more than 15 um, and up to 19.1 um, from a spare of some gate kind. The stage only reports them
(``file_register_distance_um``), and the plan's two rules (15 um from each control register, no spare
in the region) cannot both hold for them.

The revision trios stand abutted in one row each, low tie, high tie and buffer from west to east, 0.35
to 0.51 um from the registers that capture bits 60 to 63 on the final layout.


Timing, hold buffers and power
------------------------------

==============================================  ============  ============  ============
figure                                          release 2.0   spares alone  spares and
                                                (09a0bf2)     (4f4b64a)     revision
                                                                            (81f6ada)
==============================================  ============  ============  ============
placed cells                                    54,595        55,588        54,764
utilization at placement (%)                    48.59         49.08         48.88
placed ``clk`` WNS / TNS (ps)                   -28.7 /       -29.1 /       -15.6 /
                                                -176.2        -186.5        -101.3
placed ``rf_read`` / ``rf_write`` WNS (ps)      +169.6 /      +169.5 /      +166.6 /
                                                +373.0        +371.5        +279.4
placed ``sram_read`` / ``ring_clk`` WNS (ps)    +687.5 /      +687.4 /      +674.0 /
                                                +5,338.6      +5,339.1      +5,328.6
hold buffers, tree stage                        2,281         3,020         3,579
hold buffers in the final layout                3,161         -             5,322
final ``clk`` setup / hold (ps)                 +27.3 / +5.8  +31.8 / +6.6  +10.0 / +8.3
final ``rf_read`` setup (ps)                    +97.7         +82.9         +65.5
final ``ring_clk`` hold (ps)                    +5.8          +6.0          +11.9
sign-off setup / hold (ps)                      +30.8 / +5.6  +37.8 / +3.4  +16.1 / +7.5
workload power (mW)                             27.807        28.004        27.888
==============================================  ============  ============  ============

On the netlist of release 2.0 the spares moved the placed WNS of the groups in the table by 1.5 ps
at most. The build with the revision field has a new netlist (51,644 cells from synthesis against
52,549 for the RTL of release 2.0) and its own placement, so its figures differ from both columns
by more than the spares do. Its worst final ``clk`` path runs from
``g_lane[0].u_lane.product_i_1[0]`` through a lane's multiplier, and its worst read from
``u_sequencer.control[195]`` to ``g_lane[0].u_lane.a_q[5]``. Each has cells within 4 um of a spare
(3.8 and 3.5 um), and the share of the spares in these figures was not told apart from that of the
netlist.

The power check's instance table puts the 82 spare flops at 0.095 mW and the 957 tied gates and
ties at 0.7 uW. The power breakdown (``make power-breakdown``), which counts the spare flops in its
row of clocks without sinks, gives them 0.162 mW with their share of the clock tree. The power stays 0.51 mW under the goal of 28.4 mW.

Hold buffers are counted from the tree stage's log (``hold_buffers``) and as the instances named
``hold*`` in the final DEF. Both layouts with spares took more of them. In the final layout hold
buffers stand in front of 2,338 scan inputs, 324 data inputs and 91 SRAM pins, against 1,649, 213
and 11 in release 2.0, and 2,096 of them drive another hold buffer, against 840. The routed repair added 868 of them, because the routed hold slack was +1.9
ps, under the flow's margin of 5 ps, where release 2.0 read more than the margin and added none.


Failed and not checked
----------------------

- The cause of the extra hold buffers was not found. The tree stage on the placement of the spares
  alone took 3,222 hold buffers with the spare flops' clock pins disconnected, and 3,014 with every
  spare's dont_touch cleared, while the same stage on the placement of release 2.0 gave 2,281 again.
  Hold at FF read by ``report_checks`` before hold repair was alike on both placements (180 against
  198 violating endpoints), so the difference lies in what the repair reads, not in the clocks.
- The repair inside timing-driven global placement took out the four revision buffers, which
  synthesis had kept. The global placement stage now holds all twelve revision cells and their tie
  nets before it places.
- The repair reports each spare tie cell with up to 15 loads as holding too many pins (RSZ-9918, 131
  ties) and leaves them so, because they are held. Without the hold it put 1,183 buffers behind them.
- The 14 read address registers named above miss the 15 um of the plan.
- The tree-stage hold buffer counts of the trial and of ``81f6ada`` are each from one run. The final
  hold buffer count of the trial was not read.
