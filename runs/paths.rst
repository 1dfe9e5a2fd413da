Worst path of each path group
=============================

The first section gives the layout of release 2.0, and the sections after it that of commit
``3a1608b``.


Release 2.0
-----------

The release 2.0 layout is the build of commit ``09a0bf2`` by ``make signoff`` from a clean
checkout, in the build folder ``/var/cache/fde_final``. Its final DEF and SPEF were reported by
the same script, ``scripts/report_paths.tcl`` as at commit ``817a29b``, from a checkout of commit
``1fdce8d``, whose scripts equal those of ``09a0bf2``::

  make paths FINAL=/var/cache/fde_final/flow/10_final PATHS_DIR=/var/cache/fde_scratch/paths_final THREADS=4

Both modes ended with ``report_paths: 0 failures``. The flow's own figures for this layout at its
final stage are +27.3 ps for ``clk`` and +97.7 ps for ``rf_read`` at SS, and a ``clk`` hold slack
of +5.8 ps at FF. Registers are named without the suffix that synthesis gives them.

Functional mode, setup at SS, 1.0 ns:

==================  ================================  ================================  ==========  =====================================
group               start                             end                               slack (ps)  limiting stage
==================  ================================  ================================  ==========  =====================================
clk                 g_lane[1].u_lane.result[18]       u_fold.folded[43]                 +28.0       35 cells into the fold, CLK to QN
                                                                                                    62.3 ps
ring_clk            ring_in_cmd[1]                    u_ring.held[44]                   +5322.0     4.0 ns input delay, then an OR2x2,
                                                                                                    65.0 ps
rf_read             u_sequencer.control[193]          g_lane[0].u_lane.a_q[6]           +107.3      last stage into lane 0, AO221x2,
                                                                                                    89.3 ps
rf_write            u_sequencer.control[178]          u_regfile.entries[750]            +272.8      CLK to QN, 103.1 ps
sram_read           spectrum SRAM b rd_out[44]        u_spectrum_store.captured[92]     +678.9      SRAM read, 239.8 ps (estimate)
path delay          rst_n                             u_core_reset.stage1_q             +688.9      BUFx2 port buffer, 24.8 ps
coef from capture   u_coef_store.captured[0]          u_coef_store.write_data[12]       +122.5      22 cells of the accumulator update,
                                                                                                    CLK to QN 97.1 ps
coef to lanes       u_coef_store.distributed[23]      g_lane[0].u_lane.a_q[11]          +322.9      INVx1, 100.2 ps
==================  ================================  ================================  ==========  =====================================

Functional mode, hold at FF:

==================  ================================  ================================  ==========  =====================================
group               start                             end                               slack (ps)  limiting stage
==================  ================================  ================================  ==========  =====================================
clk                 scan_in[13]                       u_tail_store.entries[24]          +5.8        hold buffer BUFx4, 18.4 ps
                                                      (scan input)
ring_clk            scan_in[15]                       u_ring.config_data[5]             +5.8        hold buffer BUFx2, 11.8 ps
                                                      (scan input)
rf_read             u_regfile.entries[278]            u_operands.delayed[86]            +70.8       CLK to QN, 44.4 ps
rf_write            u_butterfly.c[48]                 u_regfile.entries[288]            +48.7       CLK to QN, 31.7 ps
sram_read           coefficient SRAM rd_out[197]      u_coef_store.captured[197]        +160.9      SRAM read, 196.2 ps (estimate)
coef from capture   u_coef_store.captured[175]        u_coef_store.round_word[106]      +9.0        CLK to QN, 29.5 ps
                                                      (scan input)
coef to lanes       u_coef_store.distributed[46]      g_lane[0].u_lane.result[9]        +15.4       CLK to QN, 39.6 ps
                                                      (scan input)
==================  ================================  ================================  ==========  =====================================

Shift mode, setup at SS, with the core clock at 10 ns:

==================  ================================  ================================  ==========  =====================================
group               start                             end                               slack (ps)  limiting stage
==================  ================================  ================================  ==========  =====================================
clk                 scan_en                           u_datapath_gate.u_icg (SE)        +8374.0     1.0 ns input delay, then 3 levels
                                                                                                    of the enable tree and a BUFx6f
                                                                                                    rebuffer, leaf BUFx4 82.0 ps
ring_clk            ring_in_cmd[1]                    u_ring.held[44]                   +5322.0     as in functional mode
rf_read             u_sequencer.control[193]          g_lane[0].u_lane.a_q[6]           +9107.0     as in functional mode
rf_write            u_sequencer.control[178]          u_regfile.entries[750]            +9273.0     as in functional mode
sram_read           spectrum SRAM b rd_out[44]        u_spectrum_store.captured[92]     +9679.0     SRAM read, 239.8 ps (estimate)
path delay          scan_en                           u_ring.config_data[44] (SE)       +8375.0     1.0 ns input delay, then the enable
                                                                                                    tree, leaf BUFx4 104.0 ps
coef from capture   u_coef_store.captured[0]          u_coef_store.write_data[12]       +9122.0     as in functional mode
coef to lanes       u_coef_store.distributed[23]      g_lane[0].u_lane.a_q[11]          +9323.0     as in functional mode
==================  ================================  ================================  ==========  =====================================

Hold at FF in shift mode gives the same paths and slacks as in functional mode, and the two FF
reports differ only in their first line and in the name of the constraints file. As on the older layout, the
``path delay`` group has no hold check and the ``asynchronous`` group has no path. The enable
tree is reported as::

  scan_en tree: 271 buffers, depth 4, 9976 enable pins; port to pin at SS 221.8 to 287.1 ps (early), 258.1 to 342.2 ps (late)

``make regfile-figures`` on the same build gave the worst read of each port at SS:

=====  ==========================  ================================  ==========  ==========
port   start                       end                               slack (ps)  3a1608b
                                                                                 (ps)
=====  ==========================  ================================  ==========  ==========
0      u_sequencer.control[189]    u_operands.delayed[6]             +160.5      +105.0
1      u_sequencer.control[193]    g_lane[0].u_lane.a_q[6]           +107.3      +102.3
2      u_sequencer.control[200]    g_lane[1].u_lane.a_q[6]           +230.3      +116.2
3      u_sequencer.control[203]    g_lane[2].u_lane.a_q[9]           +125.7      +136.6
4      u_sequencer.control[207]    u_tail_store.entries[86]          +227.0      +278.1
5      u_sequencer.control[215]    u_tail_store.entries[495]         +260.0      +247.8
6      u_sequencer.control[217]    g_lane[4].u_lane.a_q[3]           +220.0      +198.8
7      u_sequencer.control[225]    g_lane[5].u_lane.a_i[7]           +128.4      +151.5
=====  ==========================  ================================  ==========  ==========

On the placed DEF, with wires estimated from placement, the same report gave +173.1 ps for the
worst read.

Against the older layout, ``clk`` setup rose from +25.6 to +28.0 ps on a path of the same kind,
from a lane's result into the fold. ``rf_read`` rose from +102.3 to +107.3 ps on the same read of
port 1 into ``g_lane[0].u_lane.a_q[6]``, now launched by ``control[193]``. Its launching clock
arrives at 260.0 ps against 281.5 ps and its capturing clock at 225.5 ps against 231.2 ps, which
gains 15.8 ps. The data takes 15.5 ps longer, with 55.5 ps of wire against 30.7 ps, and the
remainder lies in the setup time and the reconvergence pessimism. The release flow moves the
file's clock gates and tree buffers into its region after setup repair (run record Clock tree of
the register file region, section Fix), which the older layout did not do. The read address
registers keep their own leaves under that move, so it does not explain the earlier launch, whose
cause was not sought. The flow's final tree report gives the file 256.3 to 282.8 ps at SS
and the read address registers 258.8 to 279.1 ps, and a file register
(``u_regfile.entries[473]``) is again the latest leaf of ``clk``, with a skew of 73.3 ps.

Among the other groups, ``rf_write`` rose from +197.1 to +272.8 ps, ``sram_read`` from +611.1 to
+678.9 ps and ``coef from capture`` from +84.9 to +122.5 ps. ``coef to lanes`` fell from +401.9 to
+322.9 ps, with 40.9 ps of wire against 18.4 ps. The hold slacks of ``clk`` and ``ring_clk`` are
both +5.8 ps (were +5.9 and +8.6 ps), each on a scan input port through two hold buffers, and
``rf_write`` holds by +48.7 ps (was +55.6 ps). The enable tree is one level shallower, and its
latest pin is reached 342.2 ps after the port against 444.4 ps.

Every SRAM clock pin now stands behind its own clock gate, and the flow's final tree report names
the gate of each of the five. On the worst ``sram_read`` path at SS the gate of spectrum SRAM b
switches at 213.6 ps, and through a BUFx12 the macro's pin at 255.7 ps (late arrival). The read delay rests on the macros' typical-only view with
a 10% derate, so it is an estimate. ``make clock-figures`` on the same build gave the clock
arrival at each macro pin, midway between early and late:

=============================================  ==========  ==========
clock pin                                      SS (ps)     FF (ps)
=============================================  ==========  ==========
u_spectrum_store.u_spec_sram_a.u_macro/clk     240.0       140.0
u_spectrum_store.u_spec_sram_b.u_macro/clk     239.4       138.8
u_coef_store.u_coef_sram.u_macro/clk           227.6       127.9
u_input_buffer.u_input_sram.u_macro/wclk       229.5       133.2
u_input_buffer.u_input_sram.u_macro/rclk       230.0       133.5
registers of clk, mean of 8,800                243.9       139.9
=============================================  ==========  ==========

The five pins thus arrive 3.9 to 16.3 ps ahead of the registers' mean at SS, where the
coefficient SRAM's pin on the older layout came 35.3 ps after it (289.7 ps). The flow's final
tree report gives their slew as 27.6 to 29.1 ps at SS.

Not run: the typical corner and the sign-off's own extraction. The logs of both modes and of the
clock report carry one warning that an object ``NULL`` was not found, whose source was not traced.


Commit 3a1608b
--------------

The worst path of every path group was reported in both modes, setup at SS and hold at FF, on the
layout of commit ``3a1608b``: the released RTL with the ``rf_read`` group over all eight read
ports, the dont-use list applied at placement, the register file's region at the centre and the
``scan_en`` tree of the placement stage (run record Register file region). The flow's own figures
for it at its final stage are a setup slack of +24.4 ps in the ``clk`` group and a hold slack of
+5.9 ps at FF. The run read the final DEF and SPEF of that build as they stood::

  make paths THREADS=8

It runs ``scripts/report_paths.tcl`` (commit ``817a29b``) once for each mode, with the SS and FF
corners of the flow loaded, clocks propagated and the constraints read as the flow reads them
after the clock tree. Each arrival is split into the launching clock's insertion delay, the
external input delay, cell delay and wire delay, and the report names the largest single stage
and the slowest wire of the path. The reports are ``build/paths/func_ss.txt``, ``func_ff.txt``,
``shift_ss.txt`` and ``shift_ff.txt``. Both modes reported no failure, and the two took 3 min 44 s.

Besides the groups, the report gives two paths of the coefficient word after its read: the worst
path from the capture registers (``u_coef_store.captured``, row ``coef from capture``) and the
worst path from their copy (``u_coef_store.distributed``) into the lanes (row ``coef to lanes``).
Registers are named below without the suffix that synthesis gives them, and every figure of an
SRAM path rests on the macros' typical-only view with a 10% derate, so it is an estimate.


Functional mode
---------------

Setup at SS, 1.0 ns:

==================  ================================  ================================  ==========  =====================================
group               start                             end                               slack (ps)  limiting stage
==================  ================================  ================================  ==========  =====================================
clk                 g_lane[2].u_lane.result[1]        u_fold.folded[30]                 +25.6       34 cells into the fold, CLK to QN
                                                                                                    61.5 ps
ring_clk            ring_in_cmd[0]                    u_ring.shift_reg[0]               +5247.0     4.0 ns input delay, then an OR2x2,
                                                                                                    65.0 ps
rf_read             u_sequencer.control[192]          g_lane[0].u_lane.a_q[6]           +102.3      operand select AO221x1, 102.8 ps
rf_write            u_sequencer.control[179]          u_regfile.entries[642]            +197.1      write decode AND3x2, 103.4 ps
sram_read           spectrum SRAM b rd_out[40]        u_spectrum_store.captured[88]     +611.1      SRAM read, 239.8 ps (estimate)
path delay          rst_n                             u_core_reset.stage1_q             +627.5      BUFx4 rebuffer, 41.7 ps
coef from capture   u_coef_store.captured[32]         u_coef_store.write_data[41]       +84.9       20 cells of the accumulator update,
                                                                                                    CLK to QN 102.6 ps
coef to lanes       u_coef_store.distributed[154]     g_lane[0].u_lane.a_i[10]          +401.9      INVx1 rebuffer, 100.0 ps
==================  ================================  ================================  ==========  =====================================

Hold at FF:

==================  ================================  ================================  ==========  =====================================
group               start                             end                               slack (ps)  limiting stage
==================  ================================  ================================  ==========  =====================================
clk                 u_tail_store.entries[141]         u_tail_store.entries[189]         +5.9        CLK to QN, 28.1 ps
                                                      (scan input)
ring_clk            scan_in[15]                       u_ring.length_copy[4]             +8.6        wire of 127.3 um, 15.3 ps
                                                      (scan input)
rf_read             u_regfile.entries[274]            u_operands.delayed[34]            +65.1       CLK to QN, 47.0 ps
rf_write            u_butterfly.c[20]                 u_regfile.entries[44]             +55.6       CLK to QN, 35.4 ps
sram_read           input buffer SRAM rdata_out[4]    u_input_buffer.captured[4]        +148.8      SRAM read, 196.2 ps (estimate)
coef from capture   u_coef_store.captured[128]        u_coef_store.distributed[137]     +11.3       CLK to QN, 34.4 ps
                                                      (scan input)
coef to lanes       u_coef_store.distributed[166]     g_lane[4].u_lane.result[19]       +16.6       CLK to QN, 31.1 ps
                                                      (scan input)
==================  ================================  ================================  ==========  =====================================

The ``path delay`` group holds the one-period bounds of the reset ports and the clock crossings,
which have no hold check, and the ``asynchronous`` group has no path in either mode.


Shift mode
----------

Setup at SS, with the core clock at 10 ns:

==================  ================================  ================================  ==========  =====================================
group               start                             end                               slack (ps)  limiting stage
==================  ================================  ================================  ==========  =====================================
clk                 scan_en                           u_datapath_gate.u_icg (SE)        +8334.0     1.0 ns input delay, then 4 cells
                                                                                                    of the enable tree, a leaf BUFx4
                                                                                                    114.0 ps
ring_clk            ring_in_cmd[0]                    u_ring.shift_reg[0]               +5247.0     as in functional mode
rf_read             u_sequencer.control[192]          g_lane[0].u_lane.a_q[6]           +9102.0     as in functional mode
rf_write            u_sequencer.control[179]          u_regfile.entries[642]            +9197.0     as in functional mode
sram_read           spectrum SRAM b rd_out[40]        u_spectrum_store.captured[88]     +9611.0     SRAM read, 239.8 ps (estimate)
path delay          scan_en                           u_ring.shift_reg[63] (SE)         +8276.0     1.0 ns input delay on ring_clk,
                                                                                                    then the enable tree
coef from capture   u_coef_store.captured[32]         u_coef_store.write_data[41]       +9085.0     as in functional mode
coef to lanes       u_coef_store.distributed[154]     g_lane[0].u_lane.a_i[10]          +9402.0     as in functional mode
==================  ================================  ================================  ==========  =====================================

Hold at FF gives the same paths and slacks as in functional mode.

The ``scan_en`` enable is a buffer tree. The placement stage halves the 9,872 enable pins (8,983
scan flops and 889 clock gates) by location into 256 groups of 38 or 39, each driven by a BUFx4 at
its centre, then the 256 buffers into 8 groups under BUFx8 cells, and hangs one BUFx12 at the
port on those 8. That is 265 buffers in 3 levels. The repairs of later stages added 6 buffers to
it, two BUFx2 on the root's net and four BUFx8 and BUFx10 on leaf nets, so the final tree has 271
buffers and a depth of 5. The report of this run gives::

  scan_en tree: 271 buffers, depth 5, 9872 enable pins; port to pin at SS 211.6 to 372.9 ps (early), 247.7 to 444.4 ps (late)

The latest enable pin is thus reached 444.4 ps after the port at SS, against 1083.0 ps through the
chain of 14 buffers on the release layout. The slowest wire of the tree is the port's own net to
the root buffer at the centre of the core, 113.9 um and 40.0 ps.


Register file
-------------

``make regfile-figures`` (``scripts/report_regfile.tcl``) on the same final DEF and SPEF gave the
worst read of each port at SS:

=====  ==========================  ================================  ==========
port   start                       end                               slack (ps)
=====  ==========================  ================================  ==========
0      u_sequencer.control[190]    u_operands.delayed[17]            +105.0
1      u_sequencer.control[192]    g_lane[0].u_lane.a_q[6]           +102.3
2      u_sequencer.control[199]    g_lane[1].u_lane.a_q[9]           +116.2
3      u_sequencer.control[205]    g_lane[2].u_lane.a_q[9]           +136.6
4      u_sequencer.control[211]    u_tail_store.entries[84]          +278.1
5      u_sequencer.control[216]    u_tail_store.entries[508]         +247.8
6      u_sequencer.control[220]    g_lane[4].u_lane.a_q[5]           +198.8
7      u_sequencer.control[225]    g_lane[5].u_lane.a_q[7]           +151.5
=====  ==========================  ================================  ==========

Ports 6 and 7, which feed lanes 4 and 5 and which the group left out on the release layout, meet
with +198.8 ps and +151.5 ps. The worst read of all runs from a read address register through the
address decode, where an OR3x1 drives 9 loads (72.5 ps) and a BUFx4 rebuffer 34 (70.7 ps),
through the 32-entry select of read port 1 and the operand select of lane 0 into
``g_lane[0].u_lane.a_q[6]``. It arrives at 1072.8 ps, of which 281.5 ps is the launching clock,
760.8 ps is 14 cells and 30.7 ps is wire, and the capturing clock arrives at 231.2 ps. The last two
stages drive 14.2 fF and 9.8 fF towards lane 0 (78.4 ps and 103.8 ps). The worst write, from a
write address register to ``u_regfile.entries[642]``, has +197.1 ps with 38.6 ps of wire. At FF
the reads hold by +65.1 ps and the writes by +55.6 ps.

``python3 scripts/unit_positions.py build/flow/10_final.def`` gave the centre of every datapath
unit, as the median of its cells' positions, and the extent of the middle 90% of them. The script
counts only cells whose names keep the unit's hierarchy, such as the register file's 768 flops and
the flops and tie cells of each lane. The decode and select logic, which synthesis names without
it, is not counted.

==================  ======  ================  ==============  =====================
unit                cells   centre (um)       extent (um)     from the register
                                                              file (um)
==================  ======  ================  ==============  =====================
register file       768     84.7, 67.5        35.4 x 35.1
operands            960     74.2, 37.3        63.0 x 45.9     32.0
lane 4              225     86.9, 100.7       32.9 x 25.7     33.3
butterfly           204     118.1, 46.6       20.1 x 19.2     39.4
lane 3              225     53.5, 101.5       30.9 x 24.3     46.2
fold                556     115.3, 32.1       26.4 x 76.7     46.8
coefficient store   1,346   123.1, 94.8       82.5 x 46.7     47.1
lane 1              225     35.6, 48.1        73.4 x 24.8     52.8
lane 5              225     73.5, 119.6       30.9 x 37.8     53.3
lane 2              224     44.8, 30.1        60.6 x 36.2     54.7
lane 0              225     31.6, 91.8        24.6 x 28.6     58.4
sequencer           1,237   142.2, 57.0       110.1 x 54.5    58.4
==================  ======  ================  ==============  =====================

The file stands at the centre of the core in its region, and the six lanes lie 33.3 to 58.4 um
from it, against 48 to 107 um on the release layout. How its wires escape under the spine bands,
and how the region was judged against the same flow without it, is given in the run record
Register file region.


Coefficient word
----------------

The coefficient SRAM stands in the north-east corner with its pins facing west onto the lanes. Its
read is captured in the cycle of the read by registers placed near its pins, and the 256-bit word
is copied once more before it reaches the lanes, so the fan-out to every lane has a cycle of its
own. The worst ``sram_read`` path on this layout is a read of spectrum SRAM b (+611.1 ps,
``rd_out[40]`` into ``u_spectrum_store.captured[88]``, 239.8 ps of read and 20.2 ps of wire over
78.8 um), so the coefficient SRAM's own read was not reported. Its clock pin arrives at 289.7 ps at
SS, 35.3 ps after the mean of the registers (``make clock-figures`` on the same files). All of
these are estimates.

From the copy into the lanes the worst path, to ``g_lane[0].u_lane.a_i[10]``, has +401.9 ps, with
496.9 ps in 8 cells and 18.4 ps of wire. Its largest stage is an INVx1 rebuffer of 100.0 ps, where
the release layout had an INVxp33 of 106.3 ps, a size that the dont-use list now bars. The tightest
path from the capture registers is the accumulator update into ``u_coef_store.write_data`` at
+84.9 ps, 20 cells with 11.5 ps of wire.


Figures of other runs
---------------------

The setup slack of the ``clk`` and ``rf_read`` groups on this layout, in the timers that have read
it:

=======================================================  ==========  ==========
run                                                      clk setup   rf_read
=======================================================  ==========  ==========
flow, final stage (``reports/10_final_timing.txt``)      +24.4 ps    +88.7 ps
this run, DEF and the flow's SPEF                        +25.6 ps    +102.3 ps
=======================================================  ==========  ==========

The flow times the database in its own session, and the cause of the 13.6 ps between the two
``rf_read`` figures was not sought. The sign-off's own figures for this layout, from a run of its
slack, electrical, clocks and routing checks, are in the run record Register file region.


Checks of the script
--------------------

The script was seen to fail on a missing SPEF (``FAIL no file``), on the constraints with an added
group that matches no path (``FAIL func ss max: no path in group empty_group``, at both corners)
and on a platform without the FF libraries (the FF Liberty could not be read). It also fails when
a driver with a load has no parasitics, a case that was not tried on a bad SPEF. In shift mode it
fails when the ``scan_en`` paths do not reach every enable pin. Its first form failed on this
layout because it counted one path per input delay of ``scan_en`` (19,744 for 9,872 pins), and
this run is of the corrected form. ``scripts/report_regfile.tcl`` was seen to fail on the release
netlist, which holds 144 of the 192 read nets.

Not run: the typical corner, which the sign-off also times, and the sign-off's own extraction.
