Register file region
====================

On the release layout the register file had no place in the floorplan. Timing-driven placement
put its flops in the south-west of the core beside the sequencer, 48 to 107 um from the six lanes,
and the lanes spread over the core, so every read port and the 256-bit coefficient word fanned out
over about 100 um. The ``rf_read`` group also named only ports 0 to 5, while lanes 4 and 5 read
ports 6 and 7, and placement repaired with no dont-use list, so that 14,494 cells stood on listed
masters (xp and x1p sizes and 47 SDFHx4), among them an INVxp33 on the coefficient word's path.

The runs below were made on the released RTL with the constraints of commit ``df4f803`` and the
dont-use list of commit ``3f99a28``, each with ``make route`` or its stages on 8 threads. The
region came in with commit ``3c5ff27`` and the ``scan_en`` tree with commit ``3a1608b``. Figures at
placement are the flow's own (``reports/5_place_timing.txt``) and those of ``make regfile-figures``
(``scripts/report_regfile.tcl`` on estimated wires). Figures at route are the flow's final stage
and the same script on the final DEF and SPEF.


Region
------

The floorplan stage now gives the file an inclusive region, a square at the centre of the core.
Its members are found by query: the 768 registers named ``u_regfile.*``, the 3,365 cells of read
select and decode found by walking back from the drivers of the 192 ``rf_read_data`` nets to the
first registers, and the 40 read address registers of the sequencer at which that walk ends. The
square is sized for 55% density of their area, with flops counted at their scan twins, and snapped
to sites and rows. The scan swap keeps each swapped flop in its group. From the floorplan log::

  register file: 4173 cells (3365 read logic, 40 address registers), 743.6 um2 in 36.774 x 36.720 um at (70.254, 49.680)

The region is inclusive so that repair buffers, hold buffers and the clock tree's leaves can
stand among the file's cells. The lanes, the butterfly and the operand select have no region of
their own. Regions that held the lanes', the butterfly's and the operand select's flops in a ring
round the file were tried at placement. They pulled the flops away from their own logic, which
synthesis names without the hierarchy. The placed ``rf_read`` slack fell to +102.4 and +112.8 ps,
with the read nets three times as long, so they were dropped.


Before and after
----------------

Two pairs were run, each with and without the region and otherwise the same flow. In the first
pair ``scan_en`` was still buffered by placement repair. In the second it has the tree of the
placement stage, and the run with the region is the layout that was kept. The run without the
region in the second pair removed the region just before global placement, so its placement
differs from the first pair's run without the region. The two runs without the region show the
spread that such a small change gives, about 10 ps at route.

At placement (ideal clocks, estimated wires, SS):

=================================  ===========  ===========  ===========  ===========
figure                             no region 1  region 1     no region 2  region 2
=================================  ===========  ===========  ===========  ===========
``clk`` (ps)                       +0.2         -49.6        +45.1        -49.6
``rf_read`` (ps)                   +179.6       +172.5       +179.5       +172.5
``rf_read`` port 6 / port 7 (ps)   +183.8 /     +290.4 /     +215.1 /     +290.4 /
                                   +216.6       +240.7       +260.0       +240.7
``rf_write`` (ps)                  +371.9       +131.1       +377.8       +130.6
coef from capture (ps)             +72.3        +44.3        +98.2        +44.3
coef to lanes (ps)                 +532.6       +440.9       +507.1       +440.8
read nets, summed HPWL (um)        2,596.4      2,386.5      3,200.9      2,386.5
read nets, longest HPWL (um)       47.3         30.5         54.0         30.5
=================================  ===========  ===========  ===========  ===========

At route (the flow's final stage, extracted wires, SS for setup and FF for hold; the script's
figures in the second block):

=================================  ===========  ===========  ===========  ===========
figure                             no region 1  region 1     no region 2  region 2
=================================  ===========  ===========  ===========  ===========
``clk`` setup, flow (ps)           +38.1        +7.6         +39.1        +24.4
``rf_read`` setup, flow (ps)       +112.1       +81.5        +113.0       +88.7
``rf_write`` setup, flow (ps)      +306.0       +177.9       +325.6       +196.8
``clk`` hold at FF, flow (ps)      +8.5         +6.5         +7.4         +5.9
``rf_read``, script (ps)           +112.0       +81.8        +114.0       +102.3
``rf_read`` port 6 / port 7 (ps)   +126.4 /     +192.0 /     +157.2 /     +198.8 /
                                   +112.0       +156.1       +190.4       +151.5
coef from capture (ps)             +69.0        +115.6       +102.7       +84.9
coef to lanes (ps)                 +477.6       +411.6       +472.2       +401.9
read nets, summed HPWL (um)        2,597.9      2,329.2      3,200.8      2,402.0
read nets, longest HPWL (um)       47.3         30.1         54.0         30.5
read nets on M7 (um)               16.6         1.2          166.3        1.5
file's register nets on M7 (um)    353.7        181.2        1,455.9      15.7
=================================  ===========  ===========  ===========  ===========

For the kept layout the flow's final stage gives ``rf_read`` +88.7 ps and ``make paths`` on its
DEF and SPEF +102.3 ps, on the same path. The cause of the difference was not sought.

The region brings the file to the centre, 33.3 to 58.4 um from the six lanes (``unit_positions.py``
on the final DEF, against 48 to 107 um on the release layout). It shortens the longest read net by
a third and keeps the file's wires almost off M7. It does not improve the ``rf_read`` slack. In
both pairs the worst read with the region is 12 to 31 ps lower at route, and ``rf_write`` loses
about 130 ps, because the writers now reach the file at the centre from the lanes around it.
The worst read of the kept layout starts at a read address register, whose clock arrives at
281.5 ps against 231.2 ps at the lane register that captures it, and spends 503.9 ps in the
address decode and the 32-entry select before the last two stages drive 14.2 fF and 9.8 fF to
lane 0 (78.4 ps and 103.8 ps). The read is set by the decode, the select and the late clock of the
address registers, not by the distance to the lanes.

The region was kept, because it places the file where the specification's floorplan puts it,
beside the lanes, and it leaves M7 to the block's straps and the spine. Every group still meets
setup at SS and hold at FF with it, and the cost in ``rf_read`` slack is recorded above. Two
variants were routed with the tree and dropped: an exclusive region gave ``clk`` +10.7 ps and
``rf_read`` +76.8 ps, and the region without the 40 address registers gave +21.4 ps and
+59.5 ps.


Escape under the spine
----------------------

The spine bands are M7 routing blockages 3.2 um wide at a pitch of 9.6 um over the whole height
(``flow/2_floorplan.tcl``), and the block's M7 straps stand between them. The file's square spans
x = 70.3 to 107.0 um, under four bands. Routed length by layer of the kept layout
(``make regfile-figures``)::

  routed um                  M2      M3      M4      M5      M6      M7
  read nets               260.9   317.9  1237.3   237.9   392.3     1.5
  register nets          4115.7  5830.7  5474.6   620.8   236.8    15.7

The 192 read nets leave the file mostly on M4 and M6, and the 1,634 nets on the file's registers
on M2 to M4. Of their 18,742 um of wire, 17.2 um lies on M7, where the block routes only between
the bands. The final layout check found no M7 net inside a band and 920 of the 2,770 M7 tracks
free (33.2%), as on the release layout.

The region gathers the routing demand of the file. Global routing left no overflow, and its
tightest area now lies inside the region::

  [INFO GRT-9011] Tightest area (76.4, 67.3) (78.7, 69.5) um: 116% of what detailed routing can fill; 0.9% of the die is above 100%.

On the release layout that figure was 106% at (42.2, 36.5) um, with 0.3% of the die above 100%.
Detailed routing ended with no violation.


Scan enable and the dont-use list
---------------------------------

The same runs carry two other changes, judged on the kept layout. Placement now applies the
dont-use list before global placement, and no listed cell stands in the placed or the final
netlist (``PASS dont-use cells in the netlist: 0`` at both stages). Cell area at placement rose
from 8,238.3 to 8,470.0 um2 (47.43% to 48.44%). The ``scan_en`` tree of the placement stage has
265 buffers in 3 levels (256 BUFx4, 8 BUFx8, one BUFx12 at the port). The repairs of later stages
added 6 buffers to it, two BUFx2 on the root's net and four BUFx8 and BUFx10 on leaf nets, so the
final tree has 271 buffers and a depth of 5. In shift mode at SS its delay
from the port to the 9,872 enable pins is 247.7 to 444.4 ps (late) and 211.6 to 372.9 ps (early),
against a chain of 1,083 ps on the release layout (runs/paths.rst).


Pins and tiling
---------------

The pins keep their order and edges, but their places along the edges moved. Pin placement follows
the netlist, and the read nets that the constraints now name changed it: the north group moved from
x = 98.220 um to 78.540 um with the constraints of commit ``df4f803``, and to 61.836 um with the
region. The symbol pins moved from y = 18.828 um to 21.900 um and then to 26.412 um.
``make check-tiling`` on the views of the kept layout ended with ``TILING PASS``, with the longest
ring hop at 32.23 fF against 34 fF and the ring's hold at FF at +109.1 ps. The views were not
checked by ``make check-views``.


Sign-off checks
---------------

Four checks of the sign-off were run on the kept layout, after ``make gds``::

  signoff run signoff/fde_engine.toml --only slack,electrical,clocks,routing --out build/signoff/partial -j 8

It took 9 min 13 s and ended ``SIGNOFF PARTIAL``, with all four checks passed::

  PASS  electrical   13 of 13 items passed, 272 s
  PASS  slack        36 of 36 items passed, 273 s
  PASS  routing      6 of 6 items passed, 463 s
  PASS  clocks       16 of 16 items passed, 551 s
  figures: wire_length_um=4.2011e+05 period_ns=1 setup_slack_ns=0.030062 hold_slack_ns=0.005706

=============================  =====================  ========================================
item                           figure                 path or pin
=============================  =====================  ========================================
setup, func, SS                +30.1 ps               ``g_lane[2].u_lane.result[1]`` to
                                                      ``u_fold.folded[30]``
setup, func, TT / FF           +285.0 / +340.5 ps
setup, shift, SS               +5.25 ns               ``ring_in_cmd[0]`` to ``u_ring.shift_reg[0]``
hold, both modes, FF           +5.7 ps                scan hop ``u_tail_store.entries[141]`` to
                                                      ``u_tail_store.entries[189]``
hold, both modes, SS / TT      +14.1 / +10.4 ps
port skew, func, clk           12.2 ps (SS), at most  ``u_regfile.entries[228]``
                               50 ps
clock pin slew, TT             49.3 ps, at most 60    ``u_regfile.entries[680]``
slew, capacitance              no pin over            worst slew 222.5 ps of 320 at a port
                                                      buffer (SS)
port buffers                   none missing
routing                        0 opens, 0 shorts,
                               0 violations
=============================  =====================  ========================================

On the release layout the whole sign-off gave +40.5 ps of setup and +8.8 ps of hold. The worst
setup path is the one that the flow and ``make paths`` name, and the worst hold is the same scan
hop that ``make paths`` reports at +5.9 ps.


Failed and not checked
----------------------

- Placed timing of the kept layout misses in the ``clk`` group by 49.6 ps (TNS 787.5 ps), from a
  lane's result register into the fold (``g_lane[2].u_lane.result[1]`` to ``u_fold.folded[29]``).
  On the final DEF lane 2 stands about 70 um west of the fold's centre. The clock tree stage's
  repair closes the miss, and the final stage meets with +24.4 ps, where the worst ``clk`` path
  is again lane 2's result into the fold. The other runs show that this figure moves by up to
  95 ps from one placement to the next.
- The spread of the ``clk`` register arrivals at SS is 65.4 ps on the kept layout (241.5 to
  306.9 ps), against 23.0 ps on the second run without the region and 28.4 ps on the release
  layout (``scripts/report_clocks.tcl`` on each final DEF and SPEF). The latest registers are the
  file's own (``u_regfile.entries[670]`` at 306.5 ps in the sign-off's clocks check), so the
  region costs clock skew. The read address registers that launch the worst read stand in it too. The
  file's 128 clock gates were added to the region in one more routed run, which gave a spread of
  54.0 ps and ``rf_read`` +72.7 ps, and was dropped. The tree inside the region was not
  studied further.
- Each pair is a single placement. No seeds were compared at route.
- The whole sign-off was not run, only the four checks under Sign-off checks. The scan shift,
  reset, view and drop checks were not run on the kept layout, and runs/signoff.csv still holds
  the release run's figures, against which this layout's setup slack (+30.1 ps against +40.5 ps)
  lies outside the 2% that the sign-off's record check allows.
- The dont-use check passes SDFHx1 to SDFHx3 and ICGx1 as the scan swap's and synthesis's own
  cells, so it cannot tell a repair that resized a scan flop within those three sizes.
- Pin places move with the netlist, so each layout hands the chip new pin coordinates, though in
  the same order.
