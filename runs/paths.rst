Worst path of each path group
=============================

The worst path of every path group was reported in both modes, setup at SS and hold at FF, on the
layout rebuilt from commit ``af569ca`` by ``make gds``. This is the third layout, and the flow's own
figures for it (setup +34.1 ps, hold +5.5 ps) are those of its routed row in the table of runs. The
run was::

  taskset -c 12-14 make paths THREADS=3

It runs ``scripts/report_paths.tcl`` once for each mode on ``build/flow/10_final.def`` and
``build/flow/10_final.spef``, with the SS and FF corners of the flow loaded, clocks propagated and
the constraints read as the flow reads them after the clock tree. Each arrival is split into the
launching clock's insertion delay, the external input delay, cell delay and wire delay, and the
report names the largest single stage and the slowest wire of the path. The reports are
``build/paths/func_ss.txt``, ``func_ff.txt``, ``shift_ss.txt`` and ``shift_ff.txt``. The
constraints were read once as committed at ``af569ca`` and once with a 33 fF load on the ring
outputs, and every group figure below is the same in both.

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
clk                 u_coef_store.write_data[192]      u_tap_energy.hit_1                +40.5       FAx1 A to SN, 97.3 ps, of 22 cells
ring_clk            ring_in_cmd[1]                    u_ring.shift_reg[43]              +5253.0     4.0 ns input delay, then INVxp67,
                                                                                                    83.0 ps
rf_read             u_sequencer.control[190]          g_lane[0].u_lane.a_i[0]           +100.2      address register CLK to QN, 105.2 ps
rf_write            u_sequencer.control[178]          u_regfile.entries[592]            +336.2      AND3x1 of the write decode, 103.1 ps
sram_read           coefficient SRAM rd_out[114]      u_coef_store.captured[114]        +639.3      SRAM read, 239.8 ps (estimate)
path delay          rst_n                             u_core_reset.stage1_q             +636.3      port buffer, 49.4 ps
coef from capture   u_coef_store.captured[160]        u_coef_store.write_data[166]      +50.8       22 cells of the accumulator update,
                                                                                                    none above 56.6 ps
coef to lanes       u_coef_store.distributed[176]     g_lane[2].u_lane.a_i[8]           +375.4      copy register CLK to QN, 108.9 ps
==================  ================================  ================================  ==========  =====================================

Hold at FF:

==================  ================================  ================================  ==========  =====================================
group               start                             end                               slack (ps)  limiting stage
==================  ================================  ================================  ==========  =====================================
clk                 scan_in[13]                       g_lane[4].u_lane.product_i_1[22]  +5.5        hold buffer, 14.3 ps, and 11.3 ps of
                                                      (scan input)                                  wire over 94.2 um from the pin
ring_clk            u_ring.held[0]                    u_ring.held[11] (scan input)      +9.7        CLK to QN, 29.1 ps
rf_read             u_regfile.entries[211]            u_operands.delayed[43]            +66.4       CLK to QN, 44.1 ps
rf_write            g_lane[1].u_lane.result[3]        u_regfile.entries[555]            +48.8       CLK to QN, 25.3 ps
sram_read           input buffer SRAM rdata_out[24]   u_input_buffer.captured[24]       +146.0      SRAM read, 196.2 ps (estimate)
coef from capture   u_coef_store.captured[127]        u_coef_store.write_data[81]       +9.3        CLK to QN, 31.8 ps
                                                      (scan input)
coef to lanes       u_coef_store.distributed[187]     g_lane[5].u_lane.b_i[2]           +24.2       CLK to QN, 44.7 ps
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
clk                 scan_en                           clockgate$_820 (SE)               +8049.0     1.0 ns input delay, then a BUFx12f
                                                                                                    of the enable tree, 67.0 ps
ring_clk            ring_in_cmd[1]                    u_ring.shift_reg[43]              +5253.0     as in functional mode
rf_read             u_sequencer.control[190]          g_lane[0].u_lane.a_i[0]           +9100.0     as in functional mode
rf_write            u_sequencer.control[178]          u_regfile.entries[592]            +9336.0     as in functional mode
sram_read           coefficient SRAM rd_out[114]      u_coef_store.captured[114]        +9639.0     SRAM read, 239.8 ps (estimate)
path delay          scan_en                           clockgate$_707 (SE)               +8069.0     1.0 ns input delay on ring_clk,
                                                                                                    then the BUFx12f, 67.0 ps
coef from capture   u_coef_store.captured[160]        u_coef_store.write_data[166]      +9051.0     as in functional mode
coef to lanes       u_coef_store.distributed[176]     g_lane[2].u_lane.a_i[8]           +9375.0     as in functional mode
==================  ================================  ================================  ==========  =====================================

Hold at FF gives the same paths and slacks as in functional mode.

Register file
-------------

The worst read runs from a read address register of the sequencer through the address decode,
the 32-entry select of read port 1 (``rf_read_data[24]``) and the operand select of lane 0 into
``g_lane[0].u_lane.a_i[0]``. It arrives at 1071.0 ps, of which 255.4 ps is the launching clock,
801.9 ps is 14 cells and 13.7 ps is wire, and its slack is +100.2 ps, a tenth of the period. The
slowest wire on it is 3.1 ps over 7.4 um. The address register takes 105.2 ps into a fanout of 6,
and on the way to the select a NAND2xp5 drives 12 loads (90.8 ps) and a rebuffer 15 (98.6 ps).
The read is therefore limited by the decode and the select logic, not by the distance from the
file to the lanes. The worst write, from a write address register to
``u_regfile.entries[592]``, has +336.2 ps with 7.3 ps of wire. At FF the reads hold by +66.4 ps
and the writes by +48.8 ps.

The floorplan stage places the macros with their halos, the pins and the M7 spine bands
(``flow/2_floorplan.tcl``). The register file gets no region or guide, so its place beside the
lanes, which the specification gives under Floorplan, is left to timing-driven global placement.
The wire figures above show that placement kept the file's read and write paths short, but this
run does not check where the file stands or how its wires escape under the spine bands.

Coefficient SRAM read
---------------------

The coefficient SRAM stands in the north-east corner with its pins facing west onto the lanes. Its
read is captured in the cycle of the read by registers placed near its pins, and the 256-bit word
is copied once more before it reaches the lanes, so the fan-out to every lane has a cycle of its
own.
The worst read, ``rd_out[114]`` into ``u_coef_store.captured[114]``, has +639.3 ps. Its clock
reaches the macro at 285.4 ps through the macro's own leaf buffer, the read takes 239.8 ps and the
wire 9.2 ps over 45.2 um, while the capture register's clock arrives at 217.9 ps, so the macro's
later clock costs 67.5 ps of the slack. All of these are estimates. From the copy into the lanes
the worst path, to ``g_lane[2].u_lane.a_i[8]``, has +375.4 ps, with 509.2 ps in 8 cells and 12.5 ps
of wire, the slowest 5.4 ps over 49.2 um. The tightest path from the capture registers is the
accumulator update into ``u_coef_store.write_data`` at +50.8 ps, 22 cells of subtraction and
saturation with 1.9 ps of wire, and it is the word's read-modify-write rather than its distribution
that comes nearest the period.

Figures of other runs
---------------------

The setup slack of the clk group on this layout differs between the timers that have read it:

=======================================================  ==========
run                                                      clk setup
=======================================================  ==========
flow, final stage (``reports/10_final_timing.txt``)      +34.1 ps
this run, DEF and the flow's SPEF                        +40.5 ps
whole sign-off run on the earlier build of this layout   +48.9 ps
=======================================================  ==========

The flow times the database in its own session, and the sign-off extracts the parasitics afresh.
The path is the same in the flow and in this run (``u_coef_store.write_data[192]`` to
``u_tap_energy.hit_1``), with arrivals of 1137.2 and 1131.0 ps. The other group figures of this
run are within 1 ps of the flow's at SS and within 0.1 ps at FF.

Checks of the script
--------------------

The script was seen to fail on a missing SPEF (``FAIL no file``), on the constraints with an added
group that matches no path (``FAIL func ss max: no path in group empty_group``, at both corners)
and on a platform without the FF libraries (the FF Liberty could not be read). It also fails when
a driver with a load has no parasitics, a case that was not tried on a bad SPEF. Ninety-four
drivers are unannotated in this SPEF, unused outputs of full and half adders and 32 data outputs
of the spectrum SRAMs, and none of them has a load.

Not run: the typical corner, which the sign-off also times, and the sign-off's own extraction.
