Power recovery of release 2.0
=============================

Release 2.0 keeps the function, the window period, the outline and the pins of release 1.2 and
lowers the power of the workload. At 39.4 mW an engine and 624 engines, the equalizer array of
release 1.2 draws about 25 W. This plan takes the breakdown of the revision's starting point,
estimates what each means can save, and names the means that are built.

Starting point
--------------

The starting point is the RTL of release 1.2 with the restart taken in, built by ``make gds`` at
commit 554a4a0 and measured by ``signoff run signoff/fde_engine.toml --only power`` on the
workload run (run record Power breakdown). It draws 38.97 mW:

================================== ========= ==================================================
part                               mW        note
================================== ========= ==================================================
SRAM macros, Liberty               14.04     10.76 of it on the five clock pins
SRAM macros, added for the drop    12.00     3 mW each, fixed by the requirements
clock network                      4.01      581 tree buffers 3.36, 889 clock gates 0.65
registers                          5.10      8,986 registers
combinational logic                3.82      48,008 cells
leakage, standard cells            0.12      included in the rows above
================================== ========= ==================================================

The four macros' Liberty views charge 1.345 pJ at every edge of each clock pin, whatever the chip
enable, so each clock pin draws 2.69 mW at 1 GHz. The input buffer's macro has two clock pins.
The macros are clocked in every cycle, while the workload enables them in 6 to 32% of the cycles:

=================== ========== ============== ========================
macro               clock pin  enable duty    clock pin power, mW
=================== ========== ============== ========================
coefficient         clk        18.8%          2.69
spectrum a          clk        31.8%          2.69
spectrum b          clk        31.8%          2.69
input buffer        wclk       12.4%          2.69
input buffer        rclk       6.2%           2.69
=================== ========== ============== ========================

The registers are gated already. Synthesis infers a clock gate for every register group with an
enable (889 gates), so the register file's 768 entries draw 0.14 mW, and the datapath gate stops
the operand, fold and error registers between slots. The largest register groups that still
take every edge are the butterfly history of the operand select (672 registers, 0.89 mW), the
sequencer's control word (302, 0.43 mW) and the token pipelines of the six job engines (772,
0.97 mW).

Means
-----

================================================ ============== ===============================
means                                            estimate, mW   decision
================================================ ============== ===============================
clock gate in front of each SRAM clock pin,      -10.6          built
opened by the macro's own enable
enables on the job engines' token pipelines,     -0.6           built after the first build
so that they load only while a token is in                      missed the prediction
flight
clock gate on the butterfly history,             -0.4           not built
opened while a valid operand is in flight
register file write enables as gated clocks      0              already inferred by synthesis
operand isolation of idle lanes                  about 0        the lanes' operand registers
                                                                are enabled and hold when idle
threshold-voltage and size recovery on paths     under -0.05    standard-cell leakage is
with slack                                                      0.12 mW at the typical corner
a clock tree with fewer levels                   under -0.3     not built, the tree's power is
                                                                in its leaf wires and pins
================================================ ============== ===============================

The estimate of the SRAM gates is each clock pin's 2.69 mW times the fraction of cycles in which
its enable is low, 10.74 mW for the five pins, less about 0.15 mW for the five gate cells and the
buffer that the tree builder puts behind each. The enable is registered in the sequencer's control
word (in the input buffer, by its own write register), so the gate's enable path starts at a
register and the macro sees the same edges that its enable would accept. A gate takes no reset
term, because a macro holds no reset state and its outputs hold while its clock is stopped, as
they do with the enable low. The figure rests on the macros' Liberty, which charges the clock pin
whether the macro is enabled or not, so it is an estimate of the model. A macro whose clock pin
draws little with the enable low would save less.

The butterfly history and the remaining means would save at most 0.8 mW together, each with
its own gate, span and checker, and are left for a later revision.

First builds
------------

The first build with the SRAM gates (commit 368a1c2, ``make gds`` and the power check) drew
28.59 mW, 0.19 mW above the prediction. The SRAMs' Liberty power fell from 14.05 to 3.31 mW, as
estimated, but the new layout's clock tree had 650 buffers where the starting point had 581
(+0.22 mW), and its combinational logic drew 0.18 mW more. The second means was therefore built
as well. Its first form (commit 890f53c) put the enable under the pipelines' synchronous reset,
and synthesis gates no register whose reset stands over its enable, so none of the pipelines'
registers was gated. That build drew 28.21 mW, but only 0.05 mW of the fall was in the registers,
and the rest was the spread of another netlist and tree. A whole-run candidate of the same RTL
with the released pins drew 28.46 mW. In the second form (commit a76c738) the valid bits keep the
reset and the other fields shift under an enable free of it. Synthesis then gates 6,535 register
bits behind 983 gates, against 5,912 behind 892, and the build (commit 0d726ab, the same RTL
before the clock tree change of the register file's region) drew 27.82 mW, with 0.63 mW less in
the registers than the candidate (run record Power breakdown).

Goal
----

With the SRAM gates the plan predicts 38.97 - 10.6 = 28.4 mW for the workload. That figure
stands as the goal ``power_mw`` in the sign-off configuration, written before the change.
