Scan, reset and layout checks
=============================

These checks cover what the sign-off command does not measure: the scan chains by a shift
simulation, the four-state reset, and the floorplan targets and port register clocks of the final
block. ``make checks`` runs each of them on the final layout and then on its failing case, which
must fail. They were run with the scripts of commit ``4519c69`` on the final database of the first
layout pass (``10_final.def``, ``10_final.v`` and ``10_final.spef`` with the ``5_place.def`` of the
same run, built at commit ``7d77746`` and recorded in runs/layout_first.rst). The layout stages
were being run again in ``build/flow`` at the time, so the files were first copied to
``build/checks/first_pass`` and named with ``FINAL`` and ``PLACED``. Every check passed, and every
failing case failed.

=====================  ============================================================  ========  =====
target                 what it holds                                                 result    time
=====================  ============================================================  ========  =====
check-scan             a shift through all 16 chains of the final netlist            pass      8 s
check-scan-fails       two swapped scan inputs, a broken chain, a missing chain      rejected  6 s
check-reset            the four-state reset on the RTL and on the final netlist      pass      3 s
check-reset-fails      the RTL with the output unit's symbol order left unreset      rejected  1 s
check-layout           floorplan targets at placement and final, port clocks         pass      154 s
check-layout-fails     SLVT share, pin order, spine band, port register, parasitics  rejected  96 s
=====================  ============================================================  ========  =====

Each target ran alone on one thread. No figure missed, so none of these checks stands in
``signoff/pending``.


Scan shift
----------

``scripts/check_scan.tcl`` traces each chain in the final DEF from ``scan_in`` to ``scan_out``,
through the buffers and inverters that the repairs put on the scan hops, and writes the chain's
length and its count of inversions. Every flop inverts, because the kit's scan flop has only a QN
output, and so does every inverter. The testbench ``tests/scan/scan_tb.sv`` runs the final netlist
in the simulator in four states, with the kit's cell models renamed at run time from RVT to LVT and
SLVT. It holds ``test_mode`` and ``scan_en`` high, clocks both domains at 10 ns and shifts a
random pattern into all 16 chains at once. Each ``scan_out`` must give the pattern delayed by
exactly the chain's length and inverted by the chain's parity, for 256 bits after the chain has
filled. A mismatch, an unknown bit or a chain missing from the table fails the check.

============  ========  ===========  =========  ==================
chains        clock     flops each   inverters  bits that differed
============  ========  ===========  =========  ==================
0 to 14       clk       519          0 to 10    0
15            ring_clk  183          0          0
============  ========  ===========  =========  ==================

The inverters stand in pairs, so every chain's parity is that of its length. The failing case
swaps the scan inputs of the first and the last flop of chain 3, which leaves a chain of one flop
and a loop of the rest, and 134 of the 256 bits differed. With the last flop's scan input left
open all 256 bits were unknown, and a chain table without chain 15 stopped the testbench with
``chain 15 is missing from the chain table``.


Four-state reset
----------------

``tests/reset/reset_tb.sv`` starts with every register and memory unknown, and fails if
``sym_valid`` is already known then. It asserts ``ring_rst_n`` alone and then ``rst_n``, releases
the ring reset and then the core reset, reads the ring word back by a capture, writes a
configuration and sends one window. It then asserts ``rst_n`` in the middle of a second window,
applies a ring reset alone and reads the ring word again. From the second rising edge of a
domain's clock after its reset pin falls, the checks are:

- ``sym_valid``, ``sym_data``, ``ring_out_cmd`` and ``ring_out_data`` are never unknown.
- While the core reset is held ``sym_valid`` is low, and while the ring reset is held
  ``ring_out_cmd`` is idle and ``ring_out_data`` zero.
- After a core reset ``sym_data`` stays zero until the next symbol.
- The first readback gives ``L`` = 32 and zero fields, and the window gives 16 symbol beats.
- From release 2.1 both readbacks give the revision in bits 63:60 and zero in bits 59:57.

The last item reaches the control state behind the ports: the length pushed by the core after
its reset, the ring-side copy, the configuration crossing and the sequencer. The RTL and the final
netlist both passed, with the word ``0080000000000000`` at both readbacks and 16 beats.

The failing case applies ``tests/reset/output_order_without_reset.patch`` to a copy of the RTL,
which removes the reset of ``present`` and ``next`` in ``fde_output``. ``sym_valid`` was unknown
from 122 ns, the first functional edge after the core reset, to the end of the run (2,281
errors).


Layout
------

``scripts/check_floorplan.tcl`` now takes a stage. At placement it holds the starting utilization
of 46% within one point, and on the final block it reports the utilization, which has no limit.
At both stages it also holds the SLVT share to 32% of the cells (taps and fill left out), the
window and symbol buses in index order along their edges, and the M7 reservation. For the
reservation, every M7 track inside a spine band must be clear of all M7 metal of the block (supply
straps, vias, pins and routed wires), every band not cut by the die edge must keep 50 free tracks
of every 150, and the bands must reach both side edges within one pitch. Scan chains are now
followed through inverters, which the repairs add after placement.

========================================  ===================================  ===================================
figure                                    placement                            final
========================================  ===================================  ===================================
utilization (cells, taps, macros)         45.95%                               47.71%
SLVT share                                7.42% of 48,213 cells                4.82% of 52,117 cells
M7 tracks free for the spine              900 of 2,698 (33.4%), 18 bands       900 of 2,698 (33.4%), 18 bands
routed M7 shapes, inside a band           none                                 6,354, none inside a band
west pins                                 win_data[0] to win_valid, south      the same
                                          to north
east pins                                 sym_data[0] to sym_valid, south      the same
                                          to north
scan flops in the 16 chains               7,968                                7,968
========================================  ===================================  ===================================

The outline, macro places and orientations, keep-outs, pin edges and supply pins passed at both
stages as before.

``scripts/check_port_clocks.tcl`` finds the registers behind every ``win_*`` and ``ring_in_*``
input and ahead of every ``sym_*`` and ``ring_out_*`` output, clock gates left out, and reads
their clock arrival at each corner from the final DEF and SPEF with the functional constraints.
The arrival is taken midway between early and late, as the port budgets count from the mean
arrival. It fails when a port has no register or an arrival can't be read, and records the
figures without judging them.

==========  ========  ======  =========  ========  =========  ========  ========
ports       clock     corner  registers  min (ps)  mean (ps)  max (ps)  spread
                                                                        (ps)
==========  ========  ======  =========  ========  =========  ========  ========
win_*       clk       SS      34         214.8     215.9      216.4     1.6
win_*       clk       FF      34         119.0     119.7      120.1     1.1
sym_*       clk       SS      41         211.7     212.7      213.4     1.7
sym_*       clk       FF      41         117.3     118.2      118.8     1.5
ring_in_*   ring_clk  SS      117        83.1      85.8       87.4      4.3
ring_in_*   ring_clk  FF      117        46.5      49.2       51.5      5.0
ring_out_*  ring_clk  SS      3          83.8      85.0       87.4      3.6
ring_out_*  ring_clk  FF      3          47.1      48.3       50.7      3.6
==========  ========  ======  =========  ========  =========  ========  ========

The failing case, ``scripts/check_layout_faults.tcl``, writes a copy of the final DEF with 40% of
the cells swapped to SLVT, ``win_data[0]`` and ``win_data[5]`` trading places, an M7 strap of VSS
in the first spine band and no load on ``win_data[3]``. The floorplan check reported::

  FAIL SLVT share 40.00 % of 52117 cells (at most 32)
  FAIL pin order on the west edge: 34 pins from win_data[0] to win_valid, out of order
  FAIL M7 spine bands with fewer than 50 free tracks of every 150: 1 {3.20 um: 49 of 50}
  FAIL M7 nets inside the spine bands: 1 VSS

and the port clock script ``FAIL window: no register behind win_data[3]`` on that copy and
``FAIL no parasitics`` on the final DEF without its SPEF.


Not checked
-----------

- The shift runs with zero-delay cells and both clocks from one source, so it shows the chains'
  connection, length and inversion but not their shift timing, which the sign-off times in the
  shift mode. A chain whose flops trade places keeps its length and inversions and passes.
- In RTL simulation an unknown condition takes the else branch, so the RTL run can miss an
  unknown that the netlist run shows. Both runs must pass. The failing case runs on the RTL only.
- The port clock figures rest on the final stage's own extraction. The sign-off extracts afresh
  and judges the arrival of the port registers against the mean in its clocks check.
- The layout stages are being run again, and the checks must be repeated on the next final
  database.


Second layout
-------------

``make checks FINAL=$PWD/build/flow/10_final PLACED=$PWD/build/flow/5_place`` was run again at
commit ``07a0404`` on the final database of the second layout (commit ``06e6cd3``, the port
buffers and the M6 straps at 2.7 um), together with the view checks, in 5 min 43 s. Every check
passed and every failing case failed.

================================  ======================================
figure                            second layout
================================  ======================================
scan shift                        16 chains pass
four-state reset                  pass on RTL and final netlist
utilization, placement and final  45.95%, 47.76%
SLVT share, final                 3.16% of 52,117 cells
M7 spine tracks free              900 of 2,698 (33.4%), no M7 shape of the block in a band
================================  ======================================


Third layout
------------

``make checks THREADS=3`` was run at commit ``a0e50d9`` on the final database of the third
layout (the reset synchronizers, the opened active length and the tail store, in the outline
derived again, and each SRAM clock pin on a leaf buffer of its own), together with the view
checks, in 6 min 35 s. Every check passed and every failing case failed. The scan chains now
hold the two reset synchronizers' flops as well, each first stage ahead of its second.

================================  ======================================
figure                            third layout
================================  ======================================
scan shift                        16 chains pass
four-state reset                  pass on RTL and final netlist
utilization, placement and final  45.90%, 47.51%
SLVT share, placement and final   8.37% of 50,942 cells, 7.79% of 54,767
M7 spine tracks free              920 of 2,770 (33.2%) in 19 bands, no M7 shape of the block in a
                                  band
port registers, spread at SS      ``win_*`` 2.3 ps, ``sym_*`` 7.4 ps, ``ring_in_*`` 3.0 ps
================================  ======================================


Release layout
--------------

``make checks`` ran inside the release layout, make signoff at commit ``137c511``, right after the
whole sign-off run, on the final database of the fourth layout (the streamed RTL at six lanes, the
north pins in one fixed order and the ring outputs loaded with 34 fF). It took 4 min 55 s on the
run's 8 threads and ended with exit status 0. Every check passed and every failing case failed,
and the log of the run shows each target's lines.

================================  ======================================
figure                            release layout
================================  ======================================
scan shift                        16 chains pass, 0 bits of 256 differed
                                  in each
four-state reset                  pass on RTL and final netlist
utilization, placement and final  47.57%, 49.09%
SLVT share, placement and final   8.86% of 54,154 cells, 8.46% of 57,467
M7 spine tracks free              920 of 2,770 (33.2%) in 19 bands, none of the 10,107 routed M7
                                  shapes in a band
port registers, spread at SS      ``win_*`` 1.5 ps, ``sym_*`` 4.0 ps, ``ring_in_*`` 3.0 ps,
                                  ``ring_out_*`` 0.4 ps
views                             pass, the failing cases rejected (runs/views.rst)
================================  ======================================

The utilization at placement is reported and has no band, because the outline is frozen
(47.57% for the streamed RTL in the outline derived at 46%).

``scripts/check_scan.tcl`` traced the chains in the final DEF:

============================  ========  ==========  =========  ==================
chains                        clock     flops each  inverters  bits that differed
============================  ========  ==========  =========  ==================
0, 1, 3, 5, 7, 9, 11, 13      clk       587         0 to 10    0
2, 4, 6, 8, 10, 12, 14        clk       586         0 to 10    0
15                            ring_clk  185         0          0
============================  ========  ==========  =========  ==================

The chains hold 8,983 flops, from ``u_sequencer.u_transform.token[79]`` at the head of chain 0 to
``u_core_reset.stage2_q`` at the tail of chain 14 and ``u_ring_reset.stage2_q`` at the tail of
chain 15. The inverters stand in pairs (chain 13 has 10, so 597 inversions for 587 flops). The
swap of the first and last scan inputs of chain 3 (``u_output.buffer[171]`` and
``u_regfile.entries[270]``) gave 121 differing bits of 256, the broken chain 256 unknown bits, and
the table without chain 15 ``chain 15 is missing from the chain table``.

The reset check gave the ring word ``0080000000000000`` at both readbacks and 16 symbol beats, on
the RTL and on the final netlist. With ``tests/reset/output_order_without_reset.patch`` applied
``sym_valid`` was unknown from 132.0 ns on, and the testbench counted 2,232 errors.

The port clock script read the final DEF and SPEF:

==========  ========  ======  =========  ========  =========  ========  ========
ports       clock     corner  registers  min (ps)  mean (ps)  max (ps)  spread
                                                                        (ps)
==========  ========  ======  =========  ========  =========  ========  ========
win_*       clk       SS      34         241.3     242.3      242.8     1.5
win_*       clk       FF      34         130.1     131.8      134.1     4.0
sym_*       clk       SS      41         240.5     242.0      244.4     4.0
sym_*       clk       FF      41         130.9     131.5      132.4     1.5
ring_in_*   ring_clk  SS      117        82.6      84.1       85.6      3.0
ring_in_*   ring_clk  FF      117        45.8      47.4       48.7      3.0
ring_out_*  ring_clk  SS      3          82.8      83.1       83.2      0.4
ring_out_*  ring_clk  FF      3          46.7      46.9       47.1      0.4
==========  ========  ======  =========  ========  =========  ========  ========

At SS these equal the figures of ``make clock-figures`` on the same DEF and SPEF (integration
notes, Clocks). At FF they read 1.7 to 6.4 ps earlier than that report, for example a ``win_*``
mean of 131.8 ps against 137.6 ps. Both scripts take the arrival midway between early and late. The cause
of the difference at FF was not sought, and the integration notes give the figures of
``make clock-figures``.

The failing case, on a copy of this DEF and with the SPEF left out, gave::

  FAIL SLVT share 40.00 % of 57467 cells (at most 32)
  FAIL pin order on the west edge: 34 pins from win_data[0] to win_valid, out of order
  FAIL M7 spine bands with fewer than 50 free tracks of every 150: 1 {3.20 um: 49 of 50}
  FAIL M7 nets inside the spine bands: 1 VSS
  FAIL window: no register behind win_data[3]
  FAIL no parasitics at build/checks/layout/missing.spef

Not checked on this layout, as before: the shift timing of the chains in simulation (the sign-off
times the shift mode, setup +5.32 ns at SS and hold +8.8 ps at FF) and the failing reset case on
the netlist.


SRAM clocks in the shift
------------------------

The gate testbench holds ``scan_en`` low, so until now no run showed the edges that the test
enable of the five SRAM clock gates gives. The scan shift simulation now watches the macro clock
pins as well. A checker bound to the three macro models, once for each clock pin, finds every pin
of the netlist by the model it belongs to and counts its rising edges and unknown values. Each pin
must rise exactly once in every cycle of the shift and never be unknown, and the testbench fails
unless it has found exactly five pins. This holds in the shift whatever the gate's own enable does,
because every SRAM gate takes ``scan_en`` on its test enable.

``make check-scan check-scan-fails FINAL=/var/cache/fde_final/flow/10_final`` was run on the final
netlist of release 2.0 (the build of commit ``09a0bf2``), read in place, in 16 s. The chains
passed as before, and each macro clock rose in all 843 cycles of the shift::

  macro clock scan_tb.dut.u_coef_store.u_coef_sram.u_macro.clk_pin: 843 shift cycles, 0 without exactly one rising edge
  macro clock scan_tb.dut.u_input_buffer.u_input_sram.u_macro.wclk_pin: 843 shift cycles, 0 without exactly one rising edge
  macro clock scan_tb.dut.u_input_buffer.u_input_sram.u_macro.rclk_pin: 843 shift cycles, 0 without exactly one rising edge
  macro clock scan_tb.dut.u_spectrum_store.u_spec_sram_a.u_macro.clk_pin: 843 shift cycles, 0 without exactly one rising edge
  macro clock scan_tb.dut.u_spectrum_store.u_spec_sram_b.u_macro.clk_pin: 843 shift cycles, 0 without exactly one rising edge
  PASS scan shift of /var/cache/fde_final/flow/10_final.v through 16 chains, with every SRAM macro clock running (1 s)

The failing case is a copy of the final netlist in which the test enable pin of each of the five
SRAM gate cells is tied low, found by the gate's instance name. The gates then follow their own
enables, which the shifted pattern drives, and every pin lost its edge in most cycles::

  ERROR macro clock scan_tb.dut.u_coef_store.u_coef_sram.u_macro.clk_pin missed its shift edge in 600 of 843 cycles, first in cycle 0
  ERROR macro clock scan_tb.dut.u_input_buffer.u_input_sram.u_macro.wclk_pin missed its shift edge in 665 of 843 cycles, first in cycle 0
  ERROR macro clock scan_tb.dut.u_input_buffer.u_input_sram.u_macro.rclk_pin missed its shift edge in 620 of 843 cycles, first in cycle 0
  ERROR macro clock scan_tb.dut.u_spectrum_store.u_spec_sram_a.u_macro.clk_pin missed its shift edge in 618 of 843 cycles, first in cycle 0
  ERROR macro clock scan_tb.dut.u_spectrum_store.u_spec_sram_b.u_macro.clk_pin missed its shift edge in 631 of 843 cycles, first in cycle 0

The counts depend on the pattern and the chains, so ``make check-scan-fails`` matches each line
with any count. Not checked: the synthesized netlist, which has no chains and does not go through
this simulation, and the timing of the test enable path, which the sign-off times in the shift
mode.


Revision in the reset check
---------------------------

From release 2.1 a capture gives the metal revision in bits 63:60, where the reset check used to
require zero. ``scripts/check_reset.sh`` now takes the expected value from the one line of
``fde_revision.sv`` that sets ``REVISION``, in the RTL that the run simulates: the file that the
design.json (``DESIGN``) lists, or its copy when a patch is applied. A netlist is held to the
constant of the RTL that ``DESIGN`` names, because it was built from that RTL. The script fails
before the simulation when the design lists no such file or when the line is missing, repeated or
not of the form ``localparam logic [3:0] REVISION = 4'dN;``, and it passes the value to the
testbench, which requires it in bits 63:60 at both readbacks and zero in bits 59:57. ``REVISION``
in the environment overrides the expected value, for the failing case alone. ``make check-reset``
now also runs the synthesized netlist.

No routed netlist of release 2.1 existed yet, so ``make check-reset check-reset-fails`` ran on the
RTL of the revision wrapper merged at commit ``afa9914``, with its synthesized netlist
(``make synth``, 51,644 cells) standing in as ``FINAL``, in 11 s::

  PASS four-state reset on RTL of design.json, expecting revision 0 from rtl/fde_revision.sv (0 s)
  PASS four-state reset on build/flow/1_synth/netlist.v, expecting revision 0 from rtl/fde_revision.sv (2 s)

Both readbacks gave ``0080000000000000`` and the window 16 symbol beats. The failing cases:

==================================================  =============================================
case                                                result
==================================================  =============================================
``tests/reset/revision_one.patch`` (constant 1)     passes, word ``1080000000000000``, expecting
                                                    revision 1 from the copy
``REVISION=15`` on the RTL                          ``ring word 0080000000000000 after the
                                                    resets: revision 0, expected 15``
``tests/reset/revision_missing.patch``              ``FAIL reset: no line sets REVISION in ...``
``tests/reset/revision_repeated.patch``             ``FAIL reset: 2 lines set REVISION in ...,
                                                    one expected``
``tests/reset/revision_unreadable.patch`` (4'h1)    ``FAIL reset: cannot read the revision in ...
                                                    from: localparam logic [3:0] REVISION =
                                                    4'h1;``
netlist with ``g_bit[0].u_buffer`` on 1'b1, the     ``ring word 1080000000000000 after the
constant left at 0                                  resets: revision 1, expected 0``
==================================================  =============================================

A run with ``DESIGN`` naming a copy of the RTL whose constant is 1 also passed with the word
``1080000000000000``. Not checked: the netlist kind on a routed netlist of release 2.1, which must
be run once the layout has one, and the patched failing cases with a ``DESIGN`` whose constant is
not 0, since their patches hold the line of release 2.1.
