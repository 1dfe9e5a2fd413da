Tiling check of the third layout
================================

``scripts/check_tiling.py`` places four copies of the abstract in a 2 x 2 array and holds the
array to the integration notes. The integration notes stated no pitch, so the array is taken at
the block's own size, abutted on all four sides: 177.255 x 136.350 um, 354.510 x 272.700 um in
all. Copy (0,0) stands at the array origin, columns count east and rows north. The ring runs as a
daisy chain east along row 0, north into row 1 and west along it, so the array has three hops.

The check ran by ``make check-tiling check-tiling-fails`` at commit ``af569ca`` on the views that
``make views`` wrote from the layout rebuilt from that commit, which is the third layout.
``build/views/sources.txt`` names the commit and the database's checksums (``10_final.odb``
``a9aebcc9d018``, ``10_final.def`` ``171eecd28891``). The targets took 0.9 s and 1.8 s. The check
reads the site, the manufacturing grid and the M7 width from the kit's LEF files that the flow
reads, the M7 tracks from the kit's track file, the wire RC from the kit's layer RC file that the
flow sources (``setRC.tcl``, M6 11.86 ohm and 0.176 fF per um, M7 12.53 ohm and 0.147 fF per
um), the feed points from the sign-off configuration, the spine band pitch from the flow
settings, the ring clock, its budgets and derates from the constraints, and the pin table from
the integration notes.

The block does not tile at this pitch. The check ended with ``TILING FAIL``::

  FAIL copy (1,0) at x = 177.255, y = 0.000 um is off the site grid in x (3282.5 sites)
  FAIL VDD feed points of copy (0,1): 0 of 126 where the drop analysis put them, M8 rows cross at y = 8.650 + 20.000k um in place of 5.000 + 20.000k um
  FAIL M7 spine share 20 of 150 tracks (13.3%) at x = 169.600 to 179.168 um, below a third
  FAIL 68 west pins of 2 copies face a neighbour closer than one track and cannot be reached
  FAIL 88 north pins of 2 copies face a neighbour closer than one track and cannot be reached
  FAIL 82 east pins of 2 copies face a neighbour closer than one track and cannot be reached
  FAIL ring SS: transition at ring_out_* above its max_transition on 7 of 9 pin pairs, worst 468.9 against 320.0 ps (ring_out_cmd[0] of (1,1) to ring_in_cmd[0] of (0,1))
  FAIL ring SS: transition at ring_in_* above its max_transition on 7 of 9 pin pairs, worst 475.1 against 319.8 ps (ring_out_cmd[0] of (1,1) to ring_in_cmd[0] of (0,1))
  TILING FAIL

One line of each kind is shown. The site grid fails for both copies of column 1, and the feed
points fail for both copies of row 1, on VSS as on VDD.


Checks
------

========================  =====================================================  ===================
check                     figure, abutted at 177.255 x 136.350 um                result
========================  =====================================================  ===================
overlap                   0 um^2 between copies                                  pass
manufacturing grid        outline and every shape on 0.001 um                    pass
site grid                 width 3282.5 sites of 0.054 um, height 505 rows        fail, column 1
                          of 0.270 um
M7 straps                 18 per net at 9.600 um, VDD from 8.640 um, VSS from    pass
                          7.680 um; 14.055 um across the seam
feed points               126 VDD and 108 VSS in row 0 as assumed, none in row   fail, row 1
                          1 (M8 rows 3.650 um further north)
spine share               smallest 20 of 150 tracks (13.3%) at x = 169.600 to    fail, every seam
                          179.168 um; 920 of 2,770 tracks free in column 0,
                          919 of 2,769 in column 1
pin edges and order       west 34, north 44, east 41 as in the notes             pass
pin access                238 of 476 signal pins face a neighbour                fail
ring transition, SS       up to 468.9 ps at ``ring_out_*`` and 475.1 ps at       fail, 7 of 9 pairs
                          ``ring_in_*`` against 320 ps
ring timing               see the table below                                    pass
========================  =====================================================  ===================

The block is 3282.5 sites wide, so every second column is off the site grid. The
drop analysis feeds the block where M8 rows at y = 5 + 20k um (VDD) and 15 + 20k um (VSS) cross
its straps. The row pitch 136.350 um is no multiple of 20 um, so the chip's M8 grid crosses the
second row 3.650 um away from the points analysed. Both counts stay the same (126 and 108), but
the drop of that row has not been analysed. The spine bands repeat at 9.6 um inside the block,
but the width is 18.46 periods. At an abutted seam the last band (176.0 um to the east edge,
20 tracks) meets the neighbour's first 3.2 um of M7 obstruction, so a span of one period there
holds only 20 free tracks. Abutting also puts the west, east and north pins against a
neighbour's obstruction, where the chip cannot reach them.

The ring wires are 136.6 um (north into the next row) to 181.5 um (along a row), taken as M6
across and M7 along the columns. The block's constraints load every output with 10 fF, and
the 32 fF of a hop along a row takes the ring outputs' transition above the models' 320 ps
limit. At FF the transitions stay within it. Every timing figure passes with a wide margin. The
margins are the worst over the clock transitions that the models' tables cover (0 to 317.7 ps),
with both engines at the same transition and the clock at both pins at once, and with the 5%
derates on the clock-to-output arcs and the wire:

==============================================  =========  =========
figure (ps)                                     SS         FF
==============================================  =========  =========
setup margin at 100 MHz, 0.3 ns uncertainty     8,582.6    9,163.3
hold margin, 8 ps uncertainty                   247.8      129.6
left of the 4 ns output budget                  3,472.9    3,698.0
left of the 4 ns input budget                   3,351.3    3,720.8
above the 0 ns minimum output delay             95.4       54.9
above the 0 ns minimum input delay              171.2      96.3
==============================================  =========  =========

The output budget counts the insertion delay of the launching engine, the wire and the setup
time of the receiving engine. The input budget counts the clock-to-output of the launching engine
and the wire, less the insertion delay of the receiving one.


Spoiled abstracts
-----------------

``check-tiling-fails`` writes two spoiled copies of the abstract to
``build/views/work/tiling_faults``, one with ``win_valid`` moved to the east edge at the same
height and one with the third VDD strap from the west moved 0.1 um east. It also requires that
the unspoiled views give neither of the expected lines. Both copies were rejected::

  FAIL pin win_valid is on the east edge, not the west
  FAIL pin order on the west edge differs from the integration notes at place 34: nothing in the abstract, win_valid in the notes
  FAIL M7 strap of VDD at x = 27.940 um is off the 9.600 um pitch (9.700 um from the strap before)
  FAIL VDD feed points of copy (0,0): 119 of 126 where the drop analysis put them, 126 crossings on straps that the analysis did not feed


Pitch with channels
-------------------

To separate what the pitch causes from what the block causes, the check was run once more by hand
at 179.712 x 140.400 um (``--pitch 179.712 140.4``). The column pitch is a whole number of sites
and of M7 tracks (3,328 and 2,808) and leaves 2.457 um between columns. The row pitch is 520 rows
and leaves 4.050 um between rows. At this pitch the site grid, the spine share (smallest 50 of
150 tracks, 33.3%) and the pin access passed. The feed points of row 1 still missed (M8 rows
0.400 um further south), and so did the ring transitions (worst 473.5 ps at ``ring_out_*``, on
wires of 140.7 to 183.9 um). A column pitch of 177.984 um, the nearest such multiple, leaves
0.729 um and gave a smallest spine share of 31 tracks (20.7%).

No row pitch on the 0.27 um row grid below 540 um is a multiple of 20 um, so the feed points can
only match in every row if the chip's M8 pitch or the drop analysis changes.


Not checked
-----------

- No chip flow read the abstract. Pin access is judged from the gap to the next copy alone (at
  least one track of the pin's layer), not from the routing that a channel must carry.
- The wire of each hop is a Manhattan run between the pin centres with an Elmore delay, not a
  routed and extracted wire, and the ring clock is taken as ideal between the engines.
- Timing was checked on the ring ports alone, with the models' functional arcs. Scan chain 15,
  which also shifts on ``ring_clk``, was not checked across engines.
- The models hold the SRAMs' typical-only view, so every figure of an SRAM path in them is an
  estimate. No ring path passes through an SRAM.
- The drop of a row fed at other M8 crossings was not analysed.
- The M8 and M9 grid of the chip and its tracks over the block were not modelled beyond the feed
  points, and no M7 track of the spine was checked against the chip's own spine plan.


Tiling at the array pitch
-------------------------

The array pitch is now 179.712 x 139.860 um and stands in the integration notes, from which the
check reads it. The column pitch is the one of the run by hand above (3,328 sites, 2,808 M7
tracks, a channel of 2.457 um). The row pitch is 518 rows, a channel of 3.510 um, and exactly
seven periods of a chip M8 grid at 19.980 um per net. With ``chip_m8_pitch`` at 19.98 in the flow
settings and VDD and VSS still at a quarter and three quarters of the pitch, every engine row is
crossed at the same points, VDD at y = 4.995 + 19.980k um and VSS at y = 14.985 + 19.980k um from
its origin. The feed points in the sign-off configuration are now written by
``make power-sources`` from the M7 straps of ``build/flow/10_final.def`` (the third layout) and
that pitch. It wrote 126 VDD and 108 VSS points, the same counts and straps as before, each up to
0.125 um further south.

The ring outputs are now loaded with the longest hop in place of 10 fF. That hop runs east along
a row from ``ring_out_data`` to the next ``ring_in_data``, 183.936 um, or 32.40 fF of M6 at the
kit's 0.176146 fF per um. The ``BUFx2_ASAP7_75t_L`` input at the far pin adds 0.520 fF at SS and
0.596 fF at FF, so the constraints load ``ring_out_data`` and ``ring_out_cmd[*]`` with 33 fF. The
check reads that load from the constraints, holds it against the longest hop at each corner, and
takes the transition at both ends of every hop from the models' tables at that load.

Both targets ran on the views of the third layout (``build/views/sources.txt`` as above), with
the notes, constraints, settings and sign-off configuration of the commit that adds this section.
They ran as ``make -o build/flow/10_final.odb -o constraints/fde_engine.sdc check-tiling
check-tiling-fails``, because the changed constraints and settings would otherwise start the flow
again from synthesis. ``check-tiling`` ended with ``TILING FAIL`` on the ring transition alone::

  ring SS: longest hop 183.936 um, 32.40 fF of wire and 0.520 fF of a BUFx2_ASAP7_75t_L input, 32.92 fF (ring_out_data of (0,0) to ring_in_data of (1,0))
  FAIL ring SS: transition at ring_out_* above its max_transition on 9 of 9 pin pairs, worst 477.7 against 320.0 ps (ring_out_cmd[0] of (1,1) to ring_in_cmd[0] of (0,1))
  FAIL ring SS: transition at the far ring_in_* above its max_transition on 9 of 9 pin pairs, worst 484.0 against 319.8 ps (ring_out_cmd[0] of (1,1) to ring_in_cmd[0] of (0,1))
  ring FF: at 33 fF the transition at the far ring_in_* is up to 241.0 ps against 319.8 ps (ring_out_cmd[0] of (1,1) to ring_in_cmd[0] of (0,1))
  TILING FAIL

========================  ==============================  ==============================
check                     abutted, 177.255 x 136.350 um   at 179.712 x 139.860 um
========================  ==============================  ==============================
site grid                 fail, 3282.5 sites              pass, 3,328 sites and 518 rows
feed points               fail, none in row 1             pass, 126 VDD and 108 VSS in
                                                          every copy
spine share               fail, 20 of 150 tracks          pass, 50 of 150 tracks
pin access                fail, 238 of 476 pins blocked   pass, 476 of 476 reachable
ring load                 not checked                     pass, 33 fF against 32.92 fF
                                                          (SS) and 33.00 fF (FF)
ring transition, SS       fail, 468.9 and 475.1 ps        fail, 477.7 and 484.0 ps on 9
                          on 7 of 9 pairs                 of 9 pairs at 33 fF
ring transition, FF       pass                            pass, 228.0 and 241.0 ps
setup margin, SS and FF   8,582.6 and 9,163.3 ps          8,579.0 and 9,160.9 ps
hold margin, SS and FF    247.8 and 129.6 ps              251.0 and 131.8 ps
output budget left        3,472.9 and 3,698.0 ps          3,471.4 and 3,696.7 ps
input budget left         3,351.3 and 3,720.8 ps          3,348.1 and 3,718.6 ps
========================  ==============================  ==============================

The ring transition still fails because the third layout sized the ring outputs for 10 fF. The
weakest, ``ring_out_cmd[0]``, already gives 354.2 ps at 10 fF. The next layout, which reads the
33 fF load, must size the drivers. The layout was not run again here, so the drop at the new
feed points was not measured either.

``check-tiling-fails`` passed. Besides the two spoiled abstracts it now runs the check with
constraints that load the ring outputs with 10 fF, which gave
``FAIL ring SS: the constraints load ring_out_* with 10 fF, below the 32.92 fF of the longest hop``
and the same line at FF (33.00 fF). By hand, the check failed on the integration notes without a
pitch table (``0 column pitches in the table under Tiling in the array``) and on the sign-off
configuration with the feed points at 20 um (``the feed points of VDD repeat every 20.000 um, the
flow settings give an M8 pitch of 19.980 um``, and none of row 1 in place). ``power_sources.py``
exited with an error on a copy of the DEF without the VSS straps on M7 (``the DEF has no M7 strap
of VSS``) and on a copy of the configuration without either marker line.

The far end of a hop in the load is the kit's buffer input, as the constraints state it. The
models give ``ring_in_*`` 0.742 fF at SS and 0.818 fF at FF, because they include the block's
wire to that buffer, and with them the longest hop comes to 33.14 fF and 33.22 fF, just above the
33 fF of the constraints. The timing figures use the models' pin capacitance.


Release layout
--------------

``check-tiling`` and ``check-tiling-fails`` ran inside the ``make checks`` of the release layout,
make signoff at commit ``137c511``, on the views that the same make had written (runs/views.rst,
Release layout). The north pins now stand in one fixed order with each ring output beside the
ring inputs, and the constraints load the ring outputs with 34 fF. ``check-tiling`` ended with
``TILING PASS``::

  array: 2 x 2 copies of fde_engine at the pitch of the integration notes, 179.712 x 139.860 um, 356.967 x 276.210 um
  spine: 1878 of 5578 M7 tracks free across the array; smallest share in 150 tracks (9.600 um) is 50 (33.3%) at x = 0.000 to 9.568 um
  pins: 476 of 476 signal pins of the array face a channel or the array edge
  ring SS: longest hop 180.000 um, 31.71 fF of wire and 0.520 fF of a BUFx2_ASAP7_75t_L input, 32.23 fF (ring_out_data of (1,1) to ring_in_data of (0,1))
  ring SS: at 34 fF the transition at ring_out_* is up to 215.8 ps against 320.0 ps (ring_out_data of (0,0) to ring_in_data of (1,0))
  ring SS: at 34 fF the transition at the far ring_in_* is up to 229.1 ps against 319.8 ps (ring_out_data of (1,1) to ring_in_data of (0,1))
  TILING PASS

========================  ==============================  ==============================
check                     third layout, 33 fF             release layout, 34 fF
========================  ==============================  ==============================
site grid                 pass                            pass, 3,328 sites and 518 rows
feed points               pass, 126 VDD and 108 VSS in    pass, 126 VDD and 108 VSS in
                          every copy                      every copy
spine share               pass, 50 of 150 tracks          pass, 50 of 150 tracks, 920 of
                                                          2,770 free in each column
pin edges and order       pass                            pass, west 34, north 44, east 41
pin access                pass, 476 of 476 reachable      pass, 476 of 476 reachable
ring wires                up to 183.936 um                140.1 to 180.000 um
ring load                 pass, 32.92 fF (SS) and         pass, 32.23 fF (SS) and
                          33.00 fF (FF)                   32.30 fF (FF)
ring transition, SS       fail, 477.7 and 484.0 ps        pass, 215.8 and 229.1 ps
ring transition, FF       pass, 228.0 and 241.0 ps        pass, 103.5 and 129.1 ps
setup margin, SS and FF   8,579.0 and 9,160.9 ps          9,053.2 and 9,345.6 ps
hold margin, SS and FF    251.0 and 131.8 ps              215.1 and 115.5 ps
output budget left        3,471.4 and 3,696.7 ps          3,547.1 and 3,737.4 ps
input budget left         3,348.1 and 3,718.6 ps          3,752.3 and 3,857.1 ps
========================  ==============================  ==============================

The longest hop now runs west along row 1, from ``ring_out_data`` of one engine to
``ring_in_data`` of the next, one column pitch plus 0.288 um. The 34 fF of the constraints covers
it at both corners with 1.7 fF to spare. The ring outputs, sized for that load, keep their
transition at SS to 67% of the 320 ps limit at the output and 72% at the far pin, where the third
layout's exceeded it on every pin pair. The hold margin fell by 35.9 ps at SS and 16.3 ps at FF,
which fits the faster outputs, and stays above 115 ps. The smallest margins above the 0 ns minimum delays are 96.9 ps (output side)
and 136.1 ps (input side) at SS, and 56.5 ps and 80.1 ps at FF.

``check-tiling-fails`` passed. The unspoiled views gave none of the expected lines, and the
spoiled copies were rejected::

  FAIL pin win_valid is on the east edge, not the west
  FAIL M7 strap of VDD at x = 27.940 um is off the 9.600 um pitch (9.700 um from the strap before)
  FAIL VDD feed points of copy (0,0): 119 of 126 where the drop analysis put them, 7 crossings on straps that the analysis did not feed
  FAIL ring SS: the constraints load ring_out_* with 10 fF, below the 32.23 fF of the longest hop (ring_out_data of (1,1) to ring_in_data of (0,1))
  FAIL ring FF: the constraints load ring_out_* with 10 fF, below the 32.30 fF of the longest hop (ring_out_data of (1,1) to ring_in_data of (0,1))

Not checked, as on the third layout: a read of the abstract by a chip flow, routed and extracted
hop wires, scan chain 15 across engines and the drop of an engine in the array beyond the feed
points.


Layout corrections
------------------

``make check-tiling check-tiling-fails`` ran on the views of the whole run of commit ``41445eb``
(runs/views.rst, Layout corrections) and ended ``TILING PASS``. The longest ring hop is again
180.0 um (32.23 fF at SS with the far input), and at the 34 fF that the constraints give the
ring outputs the transition is at most 217.0 ps at the output and 230.2 ps at the far input,
against 320 ps. The setup margin at 100 MHz is 8997.8 ps and the hold margin 202.1 ps, both at
SS. The fault check rejected the moved pin, the shifted strap and the short ring load as before.


Release 1.1
-----------

``make check-tiling check-tiling-fails`` ran again within ``make signoff`` from a clean checkout of
commit ``9af4cc7`` (runs/signoff.rst, Release 1.1), on views written from the same final database,
and ended ``TILING PASS``, with the fault check rejecting the same three spoiled inputs.
