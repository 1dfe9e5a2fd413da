Power grid: M5 and M6 strap pitch
=================================

The placement record gave a static drop of 3.85% on VDD and 4.13% on VSS, against the 2% limit
and the block's aim of about 1%. The grid in ``flow/4_pdn.tcl`` had its M5 straps at a pitch of
5.4 um, so the M2 rails ran up to 2.7 um to the nearest strap of their net, and the drop along a
rail grows with the square of that length. The M5 pitch is now 2.16 um. In this first step M6
(5.4 um) and the M7 straps in the free two thirds of each 9.6 um spine period were left as they
were, to keep the spine bands and the M6 tracks that the register file escapes on.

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

M6 pitch after the first sign-off
---------------------------------

The first whole sign-off failed the drop on VDD at 2.12% (14.8 mV), at the input buffer SRAM. That
run adds the configuration's 3 mW to each macro's own Liberty power, which gave 5.85 mW for each
fakeram7 and 8.51 mW for the input buffer. The estimate above, given those macro powers and 0.7 V,
read 14.8 mV, the sign-off figure, so the same script was used to find the cause. The current of
the macro climbs from its M4 pins through M5 and M6 to the one M7 strap over it, and the M6 to M7
vias, where M6 straps at 5.4 um cross it, set most of the drop:

=========================================  ===============  ===============
grid, sign-off's macro powers at 0.7 V     VDD worst        VSS worst
=========================================  ===============  ===============
M6 at 5.4 um (first layout)                14.8 mV, 2.11%   14.2 mV, 2.03%
M6 at 5.4 um, straps 0.576 um wide         11.4 mV, 1.63%   11.2 mV, 1.60%
M6 at 3.6 um                               11.6 mV, 1.66%   11.1 mV, 1.59%
M6 at 5.4 um, 1.35 um over the macros      13.2 mV, 1.89%   12.0 mV, 1.71%
M6 at 2.7 um (this grid)                   10.0 mV, 1.42%   9.9 mV, 1.41%
=========================================  ===============  ===============

M6 is now at 2.7 um. Its straps cut the M6 capacity at global route by 18% (438,180 from
531,528), M6 use there is 16.2%, and global routing still ends with no overflow. The sign-off drop
of the second layout is 1.51% on VDD (10.5 mV) and 1.27% on VSS (8.9 mV), from ``--only ir``. At
the specification's 3 mW per macro the flow's estimate for it is 0.64% on VDD and 0.63% on VSS.

Not checked
-----------

- The chip's M8 pitch is assumed. The sign-off configuration feeds the grid at the same points.
- Activity is uniform, not the workload's, and the corner is SS. The sign-off check uses the
  workload at the typical corner.
- Current density was not looked at. ASAP7 states no limits.
