Workload power by kind, unit and clock gate
===========================================

The sign-off's power check simulates the workload test of the testbench (27 windows in
13,977.5 ns) on the final netlist, annotates the activity of every pin and computes the power
with OpenROAD at the typical corner on extracted parasitics. ``scripts/power_breakdown.py``
splits that figure. It reads the check's instance table, its clock groups and pin activities, the
report and the final DEF, and it fails when the instances do not add up to the report's figures
within 0.1%. Combinational cells take their unit from the net vote of
``scripts/unit_picture.py``, and each clock buffer or gate is shared out among the units of the
registers and macros below it in the DEF.

The figures come from five runs:

=====================  ===================================  ==========================  ========
run                    build                                sign-off                    power
=====================  ===================================  ==========================  ========
restart in the RTL     commit 554a4a0, ``make gds           ``signoff run               38.97 mW
                       THREADS=8``                          signoff/fde_engine.toml
                                                            --only power``
release 1.2            commit 1b7a49a, ``make signoff``     the whole run               39.42 mW
SRAM clock gates       commit 368a1c2, ``make gds           ``--only power``            28.59 mW
                       THREADS=4``
token enables, first   commit 890f53c, ``make gds           ``--only power``            28.21 mW
                       THREADS=4``
token enables, second  commit 0d726ab, ``make gds           ``--only power``            27.82 mW
                       THREADS=8``
=====================  ===================================  ==========================  ========

The tables below are those of the restart RTL (commit 554a4a0), the start of the current
revision, unless they name another run. The release 1.2 run is the main configuration's, whose
netlist has 8,983 registers, the count of release 1.1, so it is the block without the restart.

Sign-off total and the macro allowance
--------------------------------------

The sign-off adds ``[power] macro_mw`` of ``signoff/fde_engine.toml`` (3.0 mW for each SRAM
macro, the figure that the specification gives for the static drop analysis) to each macro's own
Liberty power, in ``power_mw`` and in ``macro_power_mw``. The instance table holds the Liberty
part alone, and so do the report's internal, switching and leakage figures::

  report power_mw 38.974 = Liberty 26.974 + macro_mw 12.000 (4 macros), within 0.1 %

The 12 mW do not depend on the workload. They are shown apart in every table below.

By kind
-------

Clock buffers and clock gates are the cells that the check's clock groups list on a clock
network, and registers are its sequential cells without the macros. The 80,884 fill, tap and
decap cells carry no power in the Liberty and are left out.

=======================  ======  ========  =========  =======  ======  =====
kind (mW)                 cells  internal  switching  leakage   total      %
=======================  ======  ========  =========  =======  ======  =====
clock buffers               581     0.963      2.398    0.003   3.364    8.6
clock gates                 889     0.534      0.110    0.003   0.646    1.7
registers                  8986     4.580      0.488    0.028   5.096   13.1
combinational             48008     1.487      2.252    0.084   3.823    9.8
SRAM macros, Liberty          4    13.461      0.068    0.516  14.045   36.0
SRAM macros, macro_mw                                          12.000   30.8
total                     58468    21.026      5.316    0.633  38.974  100.0
=======================  ======  ========  =========  =======  ======  =====

The standard cells draw 12.93 mW, and 9.11 mW of it is clocking: the clock network and the
registers. The registers' power is nearly all internal power, which a flop draws on its clock pin
and on data changes. The script does not split the two.

By unit
-------

``free-running`` counts the registers that no clock gate is above. The 42 cells that the vote
leaves without a unit draw under 0.5 uW together.

======================  =========  ============  ========  =====  =====  ======  ======
unit (mW)               registers  free-running  register  logic  clock   macro   total
======================  =========  ============  ========  =====  =====  ======  ======
lane 0                        219             2     0.144  0.389  0.150           0.683
lane 1                        219             2     0.141  0.412  0.146           0.698
lane 2                        219             2     0.123  0.368  0.128           0.619
lane 3                        219             2     0.071  0.226  0.120           0.417
lane 4                        219             2     0.083  0.234  0.126           0.443
lane 5                        219             2     0.062  0.175  0.116           0.354
register file                 768             0     0.136  0.272  0.333           0.740
operand select                960             0     1.257  0.610  0.338           2.206
butterfly, twiddles           300             1     0.241  0.298  0.194           0.734
fold                          556             0     0.052  0.137  0.149           0.337
sequencer                    1200          1192     1.547  0.204  0.636           2.388
coefficient store            1345           193     0.391  0.234  0.583   2.834   4.042
input, spectrum stores        540           214     0.351  0.094  0.325  11.211  11.981
adaptation                    970            21     0.154  0.053  0.306           0.513
output                        718            78     0.162  0.114  0.272           0.549
ring, resets                  315           309     0.179  0.002  0.088           0.269
scan_en tree                    0             0     0.000  0.001  0.000           0.001
SRAM macro_mw                                                            12.000  12.000
total                        8986          2020     5.096  3.823  4.010  26.045  38.974
======================  =========  ============  ========  =====  =====  ======  ======

Apart from the SRAMs, the sequencer and the operand select units draw the most. The sequencer's
registers run on the free clock (1,192 of 1,200), and the operand select's 960 delay registers
(``u_operands.delayed`` and ``older``) have no enable, so they are clocked whenever the datapath
gate is open. Together they hold 2.80 mW of the 5.10 mW of register power. Lanes 0 to 2 draw
0.62 to 0.70 mW each and lanes 3 to 5 draw 0.35 to 0.44 mW.

Threshold voltage and leakage
-----------------------------

The cell name's suffix gives the threshold voltage. Shares of cells are of the standard cells
without fill, tap and decap.

===========  =====  =======  ======  =======  =========
Vt (mW)      cells  cells %   total  leakage  leakage %
===========  =====  =======  ======  =======  =========
LVT          53319     91.2  12.281    0.071       11.3
SLVT          5145      8.8   0.648    0.046        7.2
RVT              0      0.0   0.000    0.000        0.0
SRAM macros      4           14.045    0.516       81.5
===========  =====  =======  ======  =======  =========

Leakage is 0.633 mW, 1.6% of the total. 0.516 mW of it is the macros' Liberty leakage (128.9 uW
each), so the standard cells leak 0.117 mW, and the SLVT cells give 39% of that from 8.8% of the
cells.

Clock gates
-----------

A gate's open fraction is the rising edges of its GCLK against those of its clock, taken from the
annotated toggle rates. Its registers are those below it through the clock buffers of the DEF,
gates below it included.

=========================  =====  ======  ========  =========  ===========  =====
gate                       clock    open  ENA duty  registers  gates below  uW
=========================  =====  ======  ========  =========  ===========  =====
``u_datapath_gate.u_icg``  clk    0.6786    0.6786       1636           82  1.9
888 inferred gates         clk    0.0874                 5886            0  644
=========================  =====  ======  ========  =========  ===========  =====

The inferred gates draw 644 uW together, and their open fraction is weighted by their registers
(0.0873 unweighted). The largest
of them by power are open 0.380 of the cycles, drive 6 or 7 registers and draw 1.7 to 1.8 uW each.
556 of the datapath gate's registers sit below 82 inferred gates that it feeds. The registers by
the gates above them:

========  ======================  =========  ======
clock     gates above             registers  macros
========  ======================  =========  ======
clk       none                         1833       4
clk       inferred                     5330       0
clk       datapath and inferred         556       0
clk       datapath                     1080       0
ring_clk  none                          187       0
========  ======================  =========  ======

SRAM macros
-----------

The clock column gives each clock pin's transitions against those of ``clk``, and the enables
their duty.

=======================  =================  ===============  ==================  ========  =======  =======  =====
macro (mW)               cell               clock            enable duty         internal  leakage  Liberty  model
=======================  =================  ===============  ==================  ========  =======  =======  =====
coefficients             fakeram7_64x256    clk 1.000        ce 0.188, we 0.057     2.693    0.129    2.834  2.690
input buffer             fakeregfile_64x64  wclk 1.000,      wen 0.124,             5.380    0.129    5.512  5.380
                                            rclk 1.000       ren 0.062
spectrum a               fakeram7_128x64    clk 1.000        ce 0.318, we 0.152     2.694    0.129    2.854  2.690
spectrum b               fakeram7_128x64    clk 1.000        ce 0.318, we 0.152     2.694    0.129    2.845  2.690
=======================  =================  ===============  ==================  ========  =======  =======  =====

The SRAM figures are estimates of the model. Each of the kit's Liberty files
(``fakeram7_128x64.lib``, ``fakeram7_64x256.lib`` and ``fakeregfile_64x64.lib``) charges 1.345 pJ
at every rise and every fall of a clock pin, with no condition on ``ce_in`` or on ``wen_in`` and
``ren_in``, and 0.013 pJ at a transition of any other pin. The model column is the clock pins'
transitions times that energy, and it accounts for 13.45 mW of the 14.05 mW, or 35% of the
block's total. With the clocks running every cycle the model charges 2.69 mW for each clock pin
whatever the enables, which are asserted between 6% and 32% of the time.

Where the power goes
--------------------

Of the 38.97 mW, 12.00 mW is the drop analysis's macro allowance and 13.45 mW is the fakeram
clock pin charge, so both rest on assumptions rather than on the design. The standard cells draw
12.93 mW, of which clocking (clock network and registers) is 9.11 mW and combinational logic
3.82 mW. The sequencer's free-running registers and the operand registers, which only the
datapath gate stops, hold 2,160 of the 8,986 registers and draw 2.80 mW of the 5.10 mW of
register power.

Release 1.2 and the SRAM clock gates
------------------------------------

=======================  ===========  ==============  ================
kind (mW)                release 1.2  restart in RTL  SRAM clock gates
                         1b7a49a      554a4a0         368a1c2
=======================  ===========  ==============  ================
clock buffers            3.617        3.364           3.584
clock gates              0.611        0.646           0.612
registers                5.076        5.096           5.080
combinational            4.078        3.823           4.000
SRAM macros, Liberty     14.038       14.045          3.311
SRAM macros, macro_mw    12.000       12.000          12.000
total                    39.419       38.974          28.586
=======================  ===========  ==============  ================

Commit 368a1c2 puts an ICG in front of each macro clock, and of each port clock of the input
buffer, opened by the macro's enable. The gates open as often as the enables are
asserted (coefficients 0.188, spectra 0.318, input buffer write 0.124 and read 0.062), so the
model's clock charge falls from 13.45 mW to 2.72 mW and the macros' Liberty power from 14.05 mW
to 3.31 mW. The standard cells of the new layout draw 0.35 mW more, 0.19 mW of it in a clock
network with five more gates and 69 more buffers. The total falls by 10.39 mW to 28.59 mW.
Release 1.2 draws 0.45 mW more than the restart RTL, nearly all of it in the clock buffers and
combinational logic of another netlist and layout.

Means judged
------------

Each means was judged on a build through routing and the power check, since a build to the
routed block takes about three minutes here. The slack figures are the flow's own at the final
stage (build/flow/reports/10_final_timing.txt), setup of ``clk`` and ``rf_read`` at SS and hold
of ``clk`` at FF, and the tree figures are those of the final tree report.

=========================  ==========  ==========  ========  ========  =========  ======  ======
build                      power, mW   setup clk   rf_read   hold clk  clock      tree    hold
                                       SS, ps      SS, ps    FF, ps    buffers    skew    buffers
=========================  ==========  ==========  ========  ========  =========  ======  ======
554a4a0, restart in RTL    38.97       +13.1       +94.1     +6.2      581        137.2   2,641
368a1c2, SRAM gates        28.59       +40.7       +95.7     +7.0      650        91.6    2,453
890f53c, token enables     28.21       +24.6       +94.2     +6.1      563        73.7    2,963
0d726ab, second form       27.82       +24.9       +96.9     +6.3      646        91.6    2,286
=========================  ==========  ==========  ========  ========  =========  ======  ======

The first form of the token enables gated nothing. The pipelines' registers kept a synchronous
reset over their enable, and synthesis gates no such register (the synthesis log of both builds counts
892 gates for 5,912 bits; tools/README.rst), so its 0.37 mW are the spread of a new netlist and tree, 0.05 mW of it in
the registers. In the second form the valid bits alone keep the reset. Synthesis then counts 983
gates for 6,535 bits, and the registers draw 0.63 mW less than in a whole-run candidate of the
first form with the released pins (28.46 mW, build of commit 8d0e2c2 at six threads). That
candidate ran the whole sign-off (``make gds THREADS=6`` and ``signoff run
signoff/fde_engine.toml -j 6``) and ended SIGNOFF FAIL with 26 checks passed: the goal
``power_mw`` (28.456 against 28.4), the window period, the mutants (24 of 30, not yet in the
pending list) and the record, whose figures were those of release 1.2. Its setup slack was +52.4
ps at SS and its hold slack +4.7 ps at FF, with no DRC marker and every other check passed.

The SRAM gates cost no slack. Each gate's enable comes from a register and reaches the gate with
several hundred picoseconds to spare, and the tree builder drives each macro's clock pin from a
BUFx12 beside it behind the gate. The token enables take the job pipelines off the free-running
clock, 86 clock buffers fewer, and their setup slack of +24.6 ps stays within the spread that a
new netlist gives at this stage. The hold buffer count moves by several hundred between netlists
with no change in hold slack.

Release build
-------------

The release build of release 2.0 (``make signoff`` from a clean checkout of commit ``09a0bf2``,
which runs ``make power-breakdown`` on its whole run) drew 27.81 mW: 3.28 mW in the SRAMs' Liberty
power, 12.00 mW of the drop analysis' allowance, 4.19 mW in the clock network, 4.41 mW in the
registers and 3.94 mW in the combinational logic. Of the sequencer's 1,201 registers 550 take
every edge of ``clk``, against 1,167 before the second form of the token enables, and the
sequencer draws 1.71 mW against 2.37 mW. The operand select is now the largest unit outside the
SRAMs, at 2.28 mW, 1.28 mW of it in its 960 registers behind the datapath gate alone.

Failing inputs
--------------

The script was run on three spoiled copies of the restart RTL's sign-off folder, and it stopped
with exit status 1 on each::

  FAIL build/checks/power_faults/truncated/power/instances.tsv:40000 does not parse: FILLER_29_2552 ...
  FAIL the instances add up to 38.9744 mW, the report's power_mw is 138.9744 mW
  FAIL no file build/checks/power_faults/missing/activity/activity.tcl

The first copy has its instance table end in a 40,000th line without its last column, the second
has a report whose ``power_mw`` is 100 mW higher, and the third lacks the activity file.

Not checked
-----------

- The activity comes from a simulation without cell delays, so glitch power is left out.
- Only the typical corner was analysed, as the sign-off does.
- The SRAM power is that of the fakeram Liberty model plus the allowance, not of a memory.
- A combinational cell's unit is that of the net vote, not of the RTL hierarchy, and the clock
  network is shared out by the number of registers below each cell, not by its wire.
- The script checks its sums against the report. It does not compute any power itself.
