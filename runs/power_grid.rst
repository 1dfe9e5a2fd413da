Power grid: M5 strap pitch
==========================

The placement record gave a static drop of 3.85% on VDD and 4.13% on VSS, against the 2% limit
and the block's aim of about 1%. The grid in ``flow/4_pdn.tcl`` had its M5 straps at a pitch of
5.4 um, so the M2 rails ran up to 2.7 um to the nearest strap of their net, and the drop along a
rail grows with the square of that length. The M5 pitch is now 2.16 um. M6 (5.4 um) and the M7
straps in the free two thirds of each 9.6 um spine period are unchanged, so the spine bands and
the M6 tracks that the register file escapes on keep their room.

How the drop is estimated
-------------------------

``scripts/ir_estimate.tcl`` runs the static analysis on a saved stage at the slow corner
(0.63 V), with a uniform activity of 0.1 and 3 mW in each SRAM macro. The block is fed where the
chip's M8 straps cross its M7 straps. The chip grid is not known yet, so the M8 straps are taken
at a pitch of 20 um (``chip_m8_pitch`` in ``flow/settings.tcl``), VDD at a quarter and VSS at
three quarters of each pitch, which gives 119 VDD and 102 VSS source points on the 17 M7 straps
of each net. The workload's activity does not exist yet, so these are estimates.

Results
-------

Both grids were built on the same saved stages and analysed the same way:

===================================  ===============  ===============
stage and grid                       VDD worst        VSS worst
===================================  ===============  ===============
placed, M5 at 5.4 um (as before)     17.9 mV, 2.84%   19.1 mV, 3.03%
placed, M5 at 2.16 um                13.4 mV, 2.13%   13.8 mV, 2.19%
routed, M5 at 5.4 um                 8.2 mV, 1.30%    7.8 mV, 1.24%
routed, M5 at 2.16 um (this grid)    6.0 mV, 0.95%    5.7 mV, 0.91%
===================================  ===============  ===============

The placed design has no clock tree, and its worst point is one clock gate
(``u_datapath_gate.u_icg``) that alone drives the clock pins of the whole datapath, so the
placed figures overstate the drop at one cell. Once the tree is built that power is spread over
the tree's buffers, and the worst point of the routed block is the input buffer SRAM on the west
edge, which draws its 3 mW through its M4 pins. In the routed block 99% of the cells see under
1.8 mV. The total power in these runs is 29.9 mW, 12 mW of it in the macros.

A further placed run with M6 at 2.7 um as well gave 2.06% and 2.10%, so denser M6 straps gain
little and were not taken. At global route the M5 use is 11.2% of its tracks, with no overflow.

The earlier figure of 3.85% came from a four-lane placement with sources on every M7 supply pin
and 73.3 mW, a power that this analysis did not reproduce (29.8 mW for the six-lane placement at
the same activity). It is not compared with the table above.

Not checked
-----------

- The chip's M8 pitch is assumed, and the sign-off configuration does not yet name these source
  points, so the sign-off ir check feeds the grid its own way.
- Activity is uniform, not the workload's, and the corner is SS. The sign-off check uses the
  workload at the typical corner.
- Current density was not looked at. ASAP7 states no limits.
