First placement at four lanes
=============================

The flow was run from a clean checkout of commit ``fc1480b`` with an empty build folder
(``make ci-flow``), at the committed four lanes, on 8 threads. It built the design through
synthesis, floorplan, scan swap, power grid and placement with 16 stitched chains, held the placed
design to the floorplan and scan targets, and proved the placed netlist equal to the RTL with
scan_en held at 0. Every step passed.

Timing is that of the placed design at the slow corner (SS, 0.63 V, 100 C) in functional mode,
with 5% OCV on cells and wires, 10% on the SRAM macros, the clock uncertainty and ideal clocks.
Wires are estimated from the placement. No timing repair has run yet.

Results
-------

=============  ========  ========  =========
group          WNS (ps)  TNS (ps)  endpoints
=============  ========  ========  =========
clk            +53.0     0         14,669
rf_read        +168.9    0         192
rf_write       +367.2    0         768
sram_read      +690.4    0         416
ring_clk       +5258.6   0         368
path delay     +375.2    0         1,345
asynchronous   +940.0    0         4
=============  ========  ========  =========

====================================  ================
figure                                value
====================================  ================
placed cells (no taps, no fill)       41,247
sequential cells                      8,191
SLVT share                            6.9%
cell area                             6,424.7 um2
taps                                  67.2 um2
macros                                2,512.5 um2
core                                  19,520.1 um2
utilization (cells, taps, macros)     46.13%
die                                   164.268 x 126.360 um
scan_en tree                          171 buffers, 8,151 loads
====================================  ================

The worst path of each group, from the placement reports:

- clk: ``g_lane[1].u_lane.result[29]`` to ``u_fold.folded[40]``, an arrival of 888.1 ps against a
  required 941.1 ps, 28 cells deep through the fold's sums.
- rf_read: ``u_sequencer.control[163]`` (a read address bit) through read port 4 to
  ``g_lane[1].u_lane.a_q[8]``.
- rf_write: ``u_sequencer.control[145]`` (a write address bit) to ``u_regfile.entries[552]``.
- sram_read: the input buffer macro to ``u_input_buffer.captured[36]``.
- path delay: ``rst_n`` through the clear of the core reset synchronizer to
  ``u_sequencer.control[117]``, against the one-period bound on the reset.

Step times on 8 threads: synthesis 23 s, floorplan 2 s, scan swap, power grid and placement 15 s,
floorplan check 9 s, its failing case 11 s and the equivalence proof 32 s, so 1 min 31 s in all.

Scan chain order
----------------

The placement before this fix had clk at -9.1 ps. Its legalization report showed the
wire length jump from 242,157 um after global placement to 421,437 um once the chains were in,
about 180 mm of scan wire on the flop outputs. The chains were meant to walk each band of 16 rows
before the next, alternating direction, but the two sorts were nested the wrong way, so the order
ran by x over the whole height of the core and every hop crossed the die. With the band as the
outer key the chains add 15 mm.

==========================================  ========  ========
figure                                      before    after
==========================================  ========  ========
wire length added by the chains (um)        179,280   15,316
clk WNS (ps)                                -9.1      +53.0
clk TNS (ps)                                -89.4     0
rf_read WNS (ps)                            +94.3     +168.9
placed cells                                41,304    41,247
==========================================  ========  ========

Checks seen to fail
-------------------

Each check of the placement step was run once on a bad input made from this run's power-grid
checkpoint, and stopped the step:

========================================  ==================================================
bad input                                 what stopped the step
========================================  ==================================================
a false path from a register that does    the constraints' warning that nothing matched
not exist
sym_valid without a max output delay      one output port missing its delay, one
                                          unconstrained endpoint
coefficient SRAM moved onto the tap       the legality check: 297 overlaps
cells beside it
M4 to M5 vias of VDD removed              the grid check: parts of VDD cut off from the pins
========================================  ==================================================

The floorplan check rejects its own failing case in every run: a copy of the placed DEF with the
input buffer turned by 90 degrees and ``win_data[0]`` moved to the north edge.

Power grid estimate
-------------------

A static drop analysis was run on the placed design with 0.63 V on the M7 supply pins and the
power of a uniform input activity of 0.1 at the slow corner (73.3 mW, 14.0 mW of it in the four
macros). It is an estimate made before the workload's activity exists, and the sign-off check
will use that activity and the chip's feed points instead.

============================  ==========  ==========
grid                          VDD worst   VSS worst
============================  ==========  ==========
as built (M5, M6 at 5.4 um)   24.3 mV     26.0 mV
                              3.85%       4.13%
============================  ==========  ==========

The mean drop is 2 mV (0.3%). The worst drops lie in the north third of the core, over the
sequencer, and fall to under 4 mV in the south half, so they follow where the power is dense.
Four further runs on copies of the grid found the M5 straps, and the rail and via stacks between
them, to be what limits it: M5 at a pitch of 2.7 um brought the worst VDD drop to 13.9 mV (2.21%),
M6 at 2.7 um alone to 21.7 mV (3.45%), both to 11.7 mV (1.85%), and M5 straps of 0.216 um at the
old pitch to 19.7 mV (3.13%). So more M5 straps help more than wider ones. The grid was left as it
is until the workload's power is known, since a denser M5 mesh takes routing tracks that the
register file needs.

Not checked
-----------

- Hold, the fast corner and shift mode were not timed at placement. The clock tree is not built.
- The sign-off command's early run on this DEF passed lock, placement (taps), constrained and
  exceptions, and failed sdc: the specification's limits give no port budget for the scan ports
  in either mode, nor for any port in shift mode, so every delay that the constraints set there is
  unmatched. The constraints themselves were not changed for it.
- The static drop was only estimated, as above.
- Figures on the SRAM paths rest on the macros' typical view and are estimates.
- The equivalence proof compares functional mode only, with both clocks, so glitches and crossings
  are not judged by it. Scan shift through the chains was not simulated.
