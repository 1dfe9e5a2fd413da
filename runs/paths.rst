Worst path of each path group
=============================

The worst path of every path group was reported in both modes, setup at SS and hold at FF, on the
release layout, make signoff at commit ``137c511``. This is the fourth layout: the streamed RTL at
a window period of 312 cycles and six lanes, the north pins in one fixed order and the ring outputs
loaded with 34 fF. The flow's own figures for it at its final stage are a setup slack of +34.5 ps
in the ``clk`` group and a hold slack of +9.2 ps at FF. The run read the final DEF and SPEF of that
build as they stood::

  taskset -c 12-14 make paths FINAL=/work/final/build/flow/10_final THREADS=3

It runs ``scripts/report_paths.tcl`` once for each mode, with the SS and FF corners of the flow
loaded, clocks propagated and the constraints read as the flow reads them after the clock tree.
Each arrival is split into the launching clock's insertion delay, the external input delay, cell
delay and wire delay, and the report names the largest single stage and the slowest wire of the
path. The reports are ``build/paths/func_ss.txt``, ``func_ff.txt``, ``shift_ss.txt`` and
``shift_ff.txt``. Both modes reported no failure, and the two took 4 min 4 s.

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
clk                 g_lane[0].u_lane.product_q_1[0]   g_lane[0].u_lane.result[16]       +34.8       25 cells of the lane's add and
                                                                                                    saturation, CLK to QN 65.4 ps
ring_clk            ring_in_cmd[0]                    u_ring.shift_reg[47]              +5314.0     4.0 ns input delay, then a BUFx3
                                                                                                    rebuffer, 53.0 ps
rf_read             u_sequencer.control[196]          g_lane[0].u_lane.a_q[5]           +53.6       address register CLK to QN, 100.6 ps
rf_write            u_sequencer.control[180]          u_regfile.entries[551]            +303.7      address register CLK to QN, 118.7 ps
sram_read           spectrum SRAM b rd_out[4]         u_spectrum_store.captured[52]     +648.3      SRAM read, 239.8 ps (estimate)
path delay          rst_n                             u_core_reset.stage1_q             +690.5      port buffer, 22.8 ps
coef from capture   u_coef_store.captured[144]        u_coef_store.write_data[151]      +41.1       21 cells of the accumulator update,
                                                                                                    CLK to QN 81.5 ps
coef to lanes       u_coef_store.distributed[112]     g_lane[0].u_lane.a_q[4]           +376.3      INVxp33 rebuffer, 106.3 ps
==================  ================================  ================================  ==========  =====================================

Hold at FF:

==================  ================================  ================================  ==========  =====================================
group               start                             end                               slack (ps)  limiting stage
==================  ================================  ================================  ==========  =====================================
clk                 g_lane[1].u_lane.ctrl_0[7]        g_lane[1].u_lane.b_q[3]           +9.2        CLK to QN, 25.0 ps
                                                      (scan input)
ring_clk            u_ring.shift_reg[23]              u_ring.shift_reg[24]              +10.4       CLK to QN, 28.5 ps
                                                      (scan input)
rf_read             u_regfile.entries[569]            u_tail_store.entries[281]         +72.6       CLK to QN, 48.3 ps
rf_write            u_butterfly.c[80]                 u_regfile.entries[80]             +66.0       CLK to QN, 35.7 ps
sram_read           input buffer SRAM rdata_out[44]   u_input_buffer.captured[44]       +153.8      SRAM read, 196.2 ps (estimate)
coef from capture   u_coef_store.captured[190]        u_coef_store.round_word[173]      +11.1       CLK to QN, 32.3 ps
                                                      (scan input)
coef to lanes       u_coef_store.distributed[183]     g_lane[2].u_lane.result[6]        +17.2       CLK to QN, 39.7 ps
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
clk                 scan_en                           clockgate$_31 (SE)                +7629.0     1.0 ns input delay, then 15 buffers
                                                                                                    of the enable tree, 1083.0 ps
ring_clk            ring_in_cmd[0]                    u_ring.shift_reg[47]              +5314.0     as in functional mode
rf_read             u_sequencer.control[196]          g_lane[0].u_lane.a_q[5]           +9054.0     as in functional mode
rf_write            u_sequencer.control[180]          u_regfile.entries[551]            +9304.0     as in functional mode
sram_read           spectrum SRAM b rd_out[4]         u_spectrum_store.captured[52]     +9648.0     SRAM read, 239.8 ps (estimate)
path delay          scan_en                           clockgate$_34 (SE)                +7642.0     1.0 ns input delay on ring_clk,
                                                                                                    then the same 15 buffers
coef from capture   u_coef_store.captured[144]        u_coef_store.write_data[151]      +9041.0     as in functional mode
coef to lanes       u_coef_store.distributed[112]     g_lane[0].u_lane.a_q[4]           +9376.0     as in functional mode
==================  ================================  ================================  ==========  =====================================

Hold at FF gives the same paths and slacks as in functional mode.

The enable tree of ``scan_en`` is a chain in this layout. Behind the port buffer 14 buffers
stand in series, and 11 of them drive 64 to 66 loads each. The chain spends 1083.0 ps of the
10 ns, and the slack falls from +8049.0 ps on the third layout, whose largest stage on this path
was one BUFx12f of 67.0 ps, to +7629.0 ps.


Register file
-------------

The worst read runs from a read address register of the sequencer through the address decode,
where an OR3x1 drives 14 loads (73.0 ps) and an OR2x2 drives 24 (96.1 ps), through the 32-entry
select of read port 1, whose output ``rf_read_data[41]`` is ready at 893.6 ps, and through the
operand select of lane 0 into ``g_lane[0].u_lane.a_q[5]``. It arrives at 1124.0 ps, of which
262.2 ps is the launching clock, 834.5 ps is 17 cells and 27.3 ps is wire, and its slack is
+53.6 ps. The slowest wire on it, the decode net with 24 loads, is 8.4 ps over 10.0 um, so the
read is still limited by the decode and the select logic rather than by the distance to the lanes.
The worst write, from a write address register to ``u_regfile.entries[551]``, has +303.7 ps with
17.3 ps of wire. At FF the reads hold by +72.6 ps and the writes by +66.0 ps.

``python3 scripts/unit_positions.py /work/final/build/flow/10_final.def`` gave the centre of
every datapath unit, as the median of its cells' positions, and the extent of the middle 90% of
them. The script counts only cells whose names keep the unit's hierarchy, such as the register
file's 768 flops (32 entries of 24 bits) and the 219 flops and 6 tie cells of each lane. The
decode and select logic, which synthesis names without it, is not counted.

==================  ======  ================  ==============  =====================
unit                cells   centre (um)       extent (um)     from the register
                                                              file (um)
==================  ======  ================  ==============  =====================
register file       768     41.9, 27.8        32.0 x 48.6
operands            960     83.1, 51.7        32.9 x 53.5     47.6
lane 1              225     43.6, 76.1        29.5 x 22.4     48.4
lane 3              225     36.9, 95.0        24.8 x 24.0     67.4
butterfly           204     98.0, 70.5        19.9 x 16.5     70.4
fold                556     112.5, 56.7       18.4 x 51.8     76.3
lane 2              225     56.9, 104.0       21.9 x 31.9     77.6
sequencer           1,237   122.6, 28.4       89.2 x 67.0     80.7
lane 0              225     73.3, 109.1       18.5 x 30.8     87.1
lane 4              225     97.2, 109.1       26.2 x 27.3     98.3
coefficient store   1,346   125.2, 87.5       79.3 x 41.3     102.4
lane 5              225     142.1, 64.8       32.0 x 23.0     106.8
==================  ======  ================  ==============  =====================

The register file's flops lie where placement put them, in the south-west of the core beside the
operand select and lane 1, and from 48 to 107 um from the six lanes. The floorplan stage places
the macros with their halos, the pins and the M7 spine bands (``flow/2_floorplan.tcl``), and it
gives the register file no region or guide, so its place beside the lanes, which the
specification gives under Floorplan, is left to timing-driven global placement. The ``rf_read``
slack that results is +53.6 ps at SS, against +100.2 ps on the third layout, and the worst read
ends in lane 0, 87 um from the file. This run does not check how the file's wires escape under
the spine bands.


Coefficient word
----------------

The coefficient SRAM stands in the north-east corner with its pins facing west onto the lanes. Its
read is captured in the cycle of the read by registers placed near its pins, and the 256-bit word
is copied once more before it reaches the lanes, so the fan-out to every lane has a cycle of its
own. The worst ``sram_read`` path on this layout is a read of spectrum SRAM b (+648.3 ps,
``rd_out[4]`` into ``u_spectrum_store.captured[52]``, 239.8 ps of read and 20.5 ps of wire over
87.0 um), so the coefficient SRAM's own read, which is not the worst of its group, was not
reported. Its clock pin arrives at 215.2 ps at SS, 23.7 ps ahead of the mean of the registers
(``make clock-figures`` on the same files, integration notes, Clocks), which helps its read.
All of these are estimates.

From the copy into the lanes the worst path, to ``g_lane[0].u_lane.a_q[4]``, has +376.3 ps, with
507.2 ps in 7 cells and 12.9 ps of wire, the slowest 6.2 ps over 32.2 um. The tightest path from
the capture registers is the accumulator update into ``u_coef_store.write_data`` at +41.1 ps, 21
cells of subtraction (14 full adders of the carry chain) and saturation with 2.6 ps of wire. It is
the word's read-modify-write rather than its distribution that comes nearest the period, within
6.3 ps of the worst ``clk`` path.


Figures of other runs
---------------------

The setup slack of the ``clk`` group on this layout, in the timers that have read it:

=======================================================  ==========
run                                                      clk setup
=======================================================  ==========
flow, final stage (``reports/10_final_timing.txt``)      +34.5 ps
this run, DEF and the flow's SPEF                        +34.8 ps
whole sign-off run of the same build (``slack``)         +40.5 ps
=======================================================  ==========

The flow times the database in its own session, and the sign-off extracts the parasitics afresh.
All three name the same path, ``g_lane[0].u_lane.product_q_1[0]`` to
``g_lane[0].u_lane.result[16]``. The sign-off's hold at FF, +8.8 ps, is on the scan hop of the
``clk`` row of the hold table, which this run reads at +9.2 ps.
The other group figures of this run are within 0.5 ps of the flow's at SS and within 0.1 ps at
FF, except two. The ``ring_clk`` setup reads +5314.0 ps here and +5305.5 ps in the flow, and the
``rf_write`` hold at FF +66.0 ps here and +56.9 ps in the flow. The cause was not sought.


Checks of the script
--------------------

The script was seen to fail on a missing SPEF (``FAIL no file``), on the constraints with an added
group that matches no path (``FAIL func ss max: no path in group empty_group``, at both corners)
and on a platform without the FF libraries (the FF Liberty could not be read). It also fails when
a driver with a load has no parasitics, a case that was not tried on a bad SPEF. The clock figure
run on the same SPEF counted 65 unannotated drivers, and since this run passed, none of them has a
load.

Not run: the typical corner, which the sign-off also times, and the sign-off's own extraction.
