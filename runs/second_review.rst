Second review cases
===================

A second reading of the plan gave five cases (review table, Second review). Each was given a
directed test, which was run on the design as it stood at commit ``6baf913``, with the RTL of the
freeze at ``5d3f8d0``. Three cases failed there and were fixed at their cause, and two were
already handled. The fixes changed the RTL, so the outline was derived again and the block was
laid out a third time. Its whole sign-off run is in runs/signoff.rst.

Directed tests
--------------

The "before" column gives the first lines of each failure on the earlier design, the "after"
column the same test at commit ``a0e50d9``.

=====  ==============================================  ==========================================  ==============
case   test                                            before                                      after
=====  ==============================================  ==========================================  ==============
15     ``test_open_adaptations_after_core_reset``      fails, length 8 used from adaptation 1      passes
15     tap-energy unit test                            fails at cycle 34, length 8 for 32          passes
15     bench run ``active_length``                     fails, first readback 8 for 32              passes
16     ``test_tail_lags_stay_bounded``                 fails, tail 2.16 then 4.15 LSB rms          passes, 1.40
                                                       after 768 and 3,072 adaptations             then 1.31
17     synchronizer unit test                          fails, 36 mismatches (assertion without     passes
                                                       a clock edge at all seven phases)
17     bench run ``ring_drop``                         fails, ``ring_out_cmd`` expected 2 got 0    passes
                                                       at cycle 2618
17     sign-off crossings                              passed only with an entry that let the      passes, 10 of
                                                       raw reset reach every register              10, no such
                                                                                                   entry
18     bench run ``spacing``                           passes                                      passes
19     bench run ``ring_reset``                        passes (two updates in one transfer)        passes
19     bench run ``updates``                           fails at cycle 4872, but on the new reset   passes
                                                       timing that it expects, not on the updates
=====  ==============================================  ==========================================  ==============

Each new check was also seen to fail on a bad input: the bench run ``spacing`` with the new set
applied at window ``8p + 1`` or ``8p + 9``, ``updates`` with a ring side that keeps the first
update, ``active_length`` with the window opened only once, the tail test with the tail applied
to every filter or with a shift limit of 9, and the schedule checker with the tail store written
before the reads of its period.

Tail of the filters
-------------------

The fix feeds lags 32 to 63 of the last energy transform back into the constraint of that
filter, shifted left by ``s = min(max(19 - b, 4), 8)`` bits, where ``b`` is the leading one of
the step size. Runs of 12,288 adaptations of the model on noisy QPSK gave the tail below, in
accumulator LSB rms per tap. A fixed shift of 4 let the tail rise at the two smaller step sizes.

=============  =====  ===========  ==============  =====================================
step size      ``s``  tail, none   tail, fixed     symbol mean-square error, none to
                                                   fixed
=============  =====  ===========  ==============  =====================================
65535          4      8.51         1.41            138.21 to 137.31
4096           7      4.03         1.34            226.15 to 226.24
256            8      1.05         0.88            259.64 to 259.59
=============  =====  ===========  ==============  =====================================

The fix adds no job to the program, which is unchanged at 376 cycles. The energy jobs write the
tail store through the register file's read port 5, and the constraint jobs read it a cycle
ahead of their lag mask. Synthesis grew from 46,654 to 48,612 cells, of which 839 are
registers.

Layout
------

The fixes moved four things in the layout, each seen in a sign-off check on a partial run and
mended before the whole run:

- The reset synchronizers' flops lost their asynchronous clear and became scan flops. Four of
  them were left on the ``scan_en`` port net, so electrical failed on ``scan_en`` without a port
  buffer and shift hold failed by 23.7 ps at SS (``scan_en`` to ``u_core_reset.stage2_q/SE``).
  The clock tree stage now treats a scan enable pin as logic when it buffers the ports, and the
  flow repairs hold on ``scan_en`` with the shift mode's zero minimum budget. Both checks then
  passed (setup +45.7 ps, hold +7.8 ps).
- Synthesis merged the synchronizer's test-mode bypass into an OA222 with a redundant term
  through which the raw core reset reached every register while ``test_mode`` was low (1,348
  crossings with no entry). The bypass is now a kit AND-OR cell, and crossings passed 10 of 10.
- The tail store took the first placement in the old outline to 48.41%. The outline was derived
  again from the new netlist at 46% and 1.3 : 1, 177.255 x 136.350 um, and the first placement
  reads 45.90%.
- Both spectrum SRAM clock pins then fell on one register leaf, and after a first fix the
  coefficient SRAM's pin on another, and the clock slew at those leaves' registers read 89.7 ps
  and 84.3 ps at TT against 60. Each SRAM clock pin now has a leaf buffer of its own, fed by the
  net that feeds the nearest register leaf.

Not checked
-----------

- At a step size of 256 the tail still grows, by about 9% per doubling of the adaptations
  (1.04, 1.14 and 1.25 LSB at 24,576, 49,152 and 98,304), because the tail is measured on the
  active set at 1/16 of an accumulator LSB.
- The bench runs use step sizes of 20,000 and above, so only shifts of 4 and 5 reach the bench.
  A mutant with a shift of 7 in place of 8 passes the bench and is caught by the engine run and
  the tail store's unit test.
- The directed test of case 15 loads the tap at lag 24 rather than growing it by adaptation.
- Reset pin edges inside the synchronizer's setup window are avoided in the bench, not tested.
