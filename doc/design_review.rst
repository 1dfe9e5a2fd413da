fde_engine design review
========================

The plan was reviewed before any design work by three reviewers who had no
part in it and were given only the requirements and the plan. Each hunted one
kind of failure: ordinary operation, limits and errors and mode changes, and
the budgets. They worked concrete cases through the plan step by step,
recomputed its budgets, and reported only faults that they could show with a
failing case. The plan was then fixed as listed below, and the specification
and the interface manual carry the fixes. A later change to the architecture
gets the same review.

The status column gives the outcome of each covering test or run as it now
stands: passed, failed with its figure, or not yet run. The runs named there
are the following.

=========================== ====================================================
name                        run
=========================== ====================================================
model tests                 ``make test-model`` (model and schedule checker
                            tests) at commit a0e50d9: 78 passed
Schedule record             the Schedule run record, checker at three to six
                            lanes
whole sign-off              ``signoff run signoff/fde_engine.toml`` on the
                            third routed layout (layout of commit a0e50d9,
                            configuration of commit 0500900), with the bench
                            check playing all nine bench runs at six lanes;
                            SIGNOFF OPEN, 26 checks passed
placement record            First placement at six lanes, commit 5d3f8d0
layout record               First layout pass at six lanes, commit 7d77746
checks record               Scan, reset and layout checks, ``make checks`` at
                            commit a0e50d9 on the final block of the third
                            layout
review record               Second review cases, the directed tests before and
                            after the fixes
=========================== ====================================================

The bench runs are played by ``tb/fde_tb.sv`` from the data files in
``tests/cases/bench/`` and are named here by their run.

.. list-table::
   :header-rows: 1
   :widths: 3 27 7 23 20 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - status
   * - 1
     - The constant-modulus update had the wrong sign. With one tap ``h``,
       ``|x| = 1`` and ``R = 1``, adding ``mu e x*`` gives
       ``h <- h (1 + mu (|h|^2 - 1))``, so ``h = 1.1`` grows without bound and
       ``h = 0.9`` decays to zero.
     - serious
     - The step size times the constrained gradient is subtracted from the
       accumulators, with ``e = y (|y|^2 - R^2)``.
     - ``tests/model/test_model_findings.py``
       (``test_cma_converges_from_perturbed_centre_tap``). Bench runs
       ``workload`` and ``active_length``, bit-exact against the model.
     - Passed: model tests. Bench runs ``workload`` and
       ``active_length`` passed in the whole sign-off.
   * - 2
     - The active length counted from lag 0 while the main tap sits at lag
       16. At ``L = 8`` lags 8 to 31, the main tap among them, never adapt,
       and a rule on the last lag above threshold can never give ``L`` below
       17.
     - serious
     - The active window is centred on lag 16 (lags ``16 - L/2`` to
       ``16 + L/2 - 1``). ``L`` covers the outermost lags above threshold on
       both sides with a guard of two lags, and resets to 32.
     - ``tests/model/test_model_findings.py`` (``test_window_lags``,
       ``test_active_length_rule``,
       ``test_engine_length_from_taps_and_next_constraint``). Bench run
       ``active_length``, where ``L`` is held at 32 for the first eight
       adaptations, then goes to 18, 22, 32, 16 and 8 between adaptations,
       and the threshold is set once exactly at the largest tail sum and
       once one above it.
     - Passed: model tests. Bench run ``active_length`` passed in the
       whole sign-off.
   * - 3
     - Accumulating time-domain taps and transforming them is not the
       required update. Rounding at every scaling breaks linearity (a
       two-point transform scaled by 1/2 gives [2, 2] one way and [1, 1] the
       other), and the taps lost 4 bits on entering the 12-bit datapath.
     - serious
     - The update follows the requirement. The gradient is inverse
       transformed, zeroed outside the window, forward transformed and
       subtracted from the 16-bit frequency-domain accumulators, which are
       then rounded to the 12-bit active set. Tap energies come from one
       inverse transform of one filter per adaptation, in rotation, and are
       stored in the spare bits of the active words.
     - ``tests/model/test_model_findings.py``
       (``test_constrained_update_hand_case``,
       ``test_inverse_constraint_rounds_at_every_stage``,
       ``test_engine_adaptation_hand_case``). Bench run ``workload``, with
       four adaptation periods bit-exact against the model.
     - Passed: model tests. Bench run ``workload`` passed in the whole
       sign-off.
   * - 4
     - The register file cannot hold both polarizations for the inverse
       transform. The bin stage yields 64 folded values for 32 entries, and
       the symbol port needs ``X(m)`` and ``Y(m)`` in one beat, so the 16 X
       symbols had nowhere to wait.
     - serious
     - The folded Y spectrum is parked in memory, fde_output holds the 16 X
       symbols while Y is transformed, and the kept Y values of an adapting
       window are parked for the error. All of it is in the cycle budget.
     - Schedule checker ``model/schedule.py``, which moves the data through
       the program and compares every symbol with the model. Bench run
       ``workload`` checks the order and pairing of every symbol.
     - Passed: checker conflict-free and bit-exact at three to six lanes
       (Schedule record) and in the model tests. Bench run ``workload``
       passed in the whole sign-off.
   * - 5
     - The cycle budget did not close. In window order the work is about 290
       cycles at four lanes, the forward transform holds both spectrum ports
       for all of its 96 cycles, and overlapping windows to reach 256 made a
       window's symbols wait for the next window (latency over 512 when it is
       late, no output when none follows). Memory traffic was undercounted
       (about 433 of 512 accesses, not 348).
     - serious
     - The schedule is the first design task, in the model, with a checker
       of every cycle on the butterfly, the lanes, the register file ports,
       the SRAM ports and the order of read-modify-writes. No window's
       symbols wait for a later window. If 256 cycles is out of reach at four
       lanes, the best period and its binding resource are reported first.
     - Schedule checker ``model/schedule.py``. Bench run ``workload`` at
       the shortest spacing (window cycles) and with an isolated last window
       (latency cycles).
     - Failed (window period 376 cycles against 256): Schedule record,
       and the goals check of the whole sign-off on the bench workload.
       Latency passed there (499 cycles against 512).
   * - 6
     - The configuration and readback crossings failed on a reset of one
       domain. With a toggle request, a ring reset after one update loaded
       zeroed fields into the core, a core reset after two updates never
       reloaded, and the outcome depended on the parity of the update count.
       With no windows, nothing was ever acknowledged.
     - serious
     - A four-phase level request and acknowledge. The core copies the
       fields into staging registers, acknowledges at once and applies them
       at the start of an adaptation period. A ring reset only withdraws an
       unacknowledged request. After a core reset the core asks for the held
       fields again, and the active length is pushed after either reset and
       whenever it changes.
     - Bench runs ``core_reset`` (resets after one update and after two,
       an update during a reset, a capture during a reset) and
       ``ring_reset`` (a reset in a shift sequence, after a second update
       and during a transfer, two updates back to back), ``updates`` (two
       updates during a core reset) and ``ring_drop`` (ring resets at six
       phases), with readback after each reset. Crossing unit test
       ``tests/units/periph/tb_ring_cdc.sv``. The crossings are listed as
       qualified in the sign-off crossings check.
     - Passed: bench runs ``core_reset``, ``ring_reset``, ``updates`` and
       ``ring_drop`` and the crossings check (10 of 10) in the whole
       sign-off. The crossing unit test passes in ``make test-units``.
   * - 7
     - ``scan_en`` was held constant in both modes, so no mode timed it, and
       with it held at 1 no edge was timed through the clock gates, which
       left gated registers untimed in shift. A scan hop into a gated flop
       then missed hold unseen.
     - serious
     - Shift mode holds only ``test_mode = 1`` and times ``scan_en`` as an
       input, so the shift paths get hold repair.
     - Sign-off timing in both modes at SS and FF. Scan shift simulation
       through every chain of the final netlist (``make check-scan``).
     - Timing passed in the whole sign-off (slack, both modes, SS and FF).
       Scan shift simulation passed through all 16 chains of the final
       netlist (checks record).
   * - 8
     - Clock-gated registers never saw the synchronous reset. A core reset in
       mid-traffic left the configuration copy and the set pointers at their
       old values, and the four-state simulation kept them unknown.
     - serious
     - The synchronized reset is ORed into every clock-gate enable.
     - Four-state reset check on the RTL and the final netlist, no control
       output unknown after each reset (``make check-reset``). Bench run
       ``core_reset`` with resets in mid-traffic.
     - Passed: four-state reset check on the RTL and the final netlist
       (checks record), and bench run ``core_reset`` in the whole
       sign-off.
   * - 9
     - The block used the whole 2% IR limit although the chip's M8 and M9
       grid adds its own drop (1.3% to 2.7% in a measured case).
     - serious
     - The limit stays at the specification's 2%, because this block is the
       project's only level. The grid is sized for about 1% with sources at
       the chip's M8 crossings, and the integration notes give the measured
       drop for the chip's budget.
     - Sign-off IR check with the stated sources. The drop per rail in the
       integration notes.
     - Failed on the first layout (VDD 2.12% against 2%), passed on the
       second layout with M6 straps at 2.7 um (VDD 1.51%, VSS 1.27%) and on
       the third (VDD 1.48%, VSS 1.28%) in the whole sign-off, worst at the
       input buffer SRAM; the 1% aim is not met. The drop per rail is given
       in the integration notes.
   * - 10
     - A configuration update could land inside an adaptation, so some
       filters used the old step size and some the new, depending on an
       asynchronous crossing.
     - minor
     - Step size, radius and threshold change only at the start of an
       adaptation period.
     - Bench run ``active_length``, with the threshold and step size changed
       while period 2 adapts, bit-exact against the model.
     - Passed: bench run ``active_length`` in the whole sign-off.
   * - 11
     - The tap energy of 16-bit taps needs a 16x16 product, but the lanes
       are 12x16.
     - minor
     - Energies are defined on the 12-bit taps of the energy transform.
     - ``tests/model/test_model_findings.py``
       (``test_tail_energy_at_threshold_counts``,
       ``test_engine_tail_tap_at_threshold``).
     - Passed: model tests.
   * - 12
     - The SRAMs have only a typical view, which sign-off derates by 10%, so
       a read takes about 240 ps and setup about 55 ps.
     - minor
     - Budgeted in the timing plan, with every figure that rests on that
       view marked as an estimate.
     - Sign-off timing, SRAM path group.
     - Passed: slack in the whole sign-off, with the SRAM paths as
       estimates. Placement record: ``sram_read`` +687.8 ps at SS
       (estimate).
   * - 13
     - Every macro input needs about 50 ps of hold at every corner, about
       2,700 hold buffers in all.
     - minor
     - Halos and channels leave room for the buffers.
     - The layout record gives the hold buffer count.
     - Recorded: 3,621 hold buffers in the layout record, 115 of them in
       the chains at the 552 SRAM inputs, and about 3,300 in the third
       layout. FF hold +6.4 ps on extracted wires in the whole sign-off.
   * - 14
     - Two read-modify-writes of one coefficient word, interleaved, lose the
       first update.
     - minor
     - The schedule checker forbids interleaved read-modify-writes on a
       word.
     - Schedule checker ``model/schedule.py``, with the interleaved case in
       ``tests/schedule/test_schedule.py``
       (``test_interleaved_read_modify_write_is_caught``).
     - Passed: the interleaved case is caught in the model tests, and the
       program checks clean (Schedule record).


Second review
-------------

A second reading of the plan against the requirements worked five more
cases through it. Each held for the plan as written, and the table gives the
outcome in the design. The runs named in the status column are those listed
at the head of this document.

.. list-table::
   :header-rows: 1
   :widths: 3 27 7 23 20 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - status
   * - 15
     - The active length could fall to 8 right after a core reset and never
       grow. With a threshold above zero, the first adaptation measures only
       Hxx, where only the unit tap at lag 16 reaches the threshold, so
       ``L`` becomes 8. A tap that the channel needs at lag 24 then gets no
       gradient, never reaches the threshold, and the window never grows,
       although RTL and model agree.
     - serious
     - Fixed. Adaptation ``p`` uses ``L = 32`` when ``p mod 64 < 8``,
       counted from the core reset, and the computed length otherwise, so
       every profile is measured twice at full length first, and a tap
       outside the window goes on converging eight adaptations in every 64.
     - ``tests/model/test_model_findings.py``
       (``test_open_adaptations_after_core_reset``,
       ``test_tap_outside_short_window_is_covered_after_open_adaptations``).
       Tap-energy unit test ``tests/units/core/fde_tap_energy_tb.sv``, across
       the wrap at 64. Bench run ``active_length`` over 66 adaptations, with
       the length held at 32, shortened after adaptation 7 and opened again
       at adaptation 64.
     - Passed: model tests, the tap-energy unit test and bench run
       ``active_length`` in the whole sign-off. All three failed on the
       earlier design (review record).
   * - 16
     - Rounding noise builds up without limit in filter lags 32 to 63. The
       gradient is constrained to lags 0 to 31, but its forward transform
       and the step-size product are rounded bin by bin, so every update adds
       noise at lags 32 to 63 of the accumulators, and nothing removes it.
       In the model the tail grows as the square root of the number of
       adaptations (2.2 accumulator LSB rms per tap after 768 adaptations,
       4.2 after 3,072, 13.8 after 24,576), which is several hundred LSB
       after a minute of operation. Those taps wrap old samples into the kept
       symbols.
     - serious
     - Fixed. The constraint of the filter that the previous adaptation's
       energy transform measured takes that transform's lags 32 to 63,
       shifted left by 4 to 8 bits after the leading one of the step size,
       in place of zeros, so each of its updates removes 1/16 to 1/8 of the
       tail for a step size of 4096 and above. A tail store of 32 values
       holds them between the two adaptations.
     - ``tests/model/test_model_tail.py`` (``test_tail_lags_stay_bounded``,
       3,072 adaptations at full-scale step size, bound 3 LSB rms, and
       directed tests of the rule). Schedule checker, which fails a program
       that writes the tail store before the reads of its period. Tail
       store unit test ``tests/units/core/fde_tail_store_tb.sv``. Engine
       directed run ``tests/schedule/run_engine.sh`` at four step sizes.
     - Passed: model tests (tail 1.40 and 1.31 LSB rms after 768 and 3,072
       adaptations, against 2.16 and 4.15 before), unit test and engine run.
       At a step size of 256 the gain is below 1/16 and the tail still grew
       slowly over 98,304 adaptations of the model (review record).
   * - 17
     - An asynchronous reset assertion could send a false command down the
       ring. The synchronizer asserted without a clock edge, while every flop
       behind it resets synchronously, so the assertion reached their inputs
       untimed. If ``ring_rst_n`` falls just before a ring edge while a
       capture (11) passes, one ``ring_out_cmd`` flop can take the reset and
       the other the command, and an update (10) goes to every engine
       behind.
     - serious
     - Fixed. Both synchronizers are two flops without an asynchronous
       clear, so assertion is delayed by two edges like release, and a reset
       pulse must last three periods. The test-mode bypass is a kit cell, so
       that synthesis cannot merge it into the logic behind.
     - Synchronizer unit test ``tests/units/periph/tb_reset_sync.sv``
       (output moves only at a clock edge, two-edge assertion at seven
       phases). Bench run ``ring_drop``, with ring resets falling at six
       phases while updates and captures pass. Sign-off crossings, where the
       reset scheme requires the raw reset to reach only its synchronizer.
     - Passed: unit test, bench run ``ring_drop`` and the crossings check
       (10 of 10) in the whole sign-off. The unit test and ``ring_drop``
       failed on the earlier synchronizer, and the crossings check passed
       there only with an entry that let the raw reset reach every register
       (review record).
   * - 18
     - The window that first uses a new coefficient set depended on window
       spacing. At the sustained spacing windows ``n + 1`` to ``n + 7`` use
       the old set, but after a long pause the adaptation could finish
       before window ``n + 1``, and the same samples would give other
       symbols.
     - serious
     - Already handled. The set from the adaptation of period ``p`` is first
       used by window ``8p + 8`` at any spacing, and the rounding into the
       active set waits for window ``8p + 7`` (specification, Cadence).
     - Bench run ``spacing``, with pauses of 3,000 cycles after windows
       ``8p``, ``8p + 6`` and ``8p + 7`` over three adapting periods. It
       fails with the set applied at ``8p + 1`` or at ``8p + 9``.
     - Passed: bench run ``spacing`` in the whole sign-off, and on the
       earlier design.
   * - 19
     - A second ring update before the acknowledge could be lost or mixed
       with the first. The plan both copies every update into the holding
       registers and holds crossing data until acknowledged, which cannot
       both hold when a core in reset cannot acknowledge.
     - serious
     - Already handled. Every update writes the held fields and sets a
       pending flag, the fields are copied onto the crossing only when a
       transfer starts, and a new transfer starts while the flag is set, so
       the core ends with the whole of the last update (interface manual,
       Requests that meet).
     - Bench run ``updates`` (updates A and B during a core reset), which
       fails with a ring side that keeps A. Bench run ``ring_reset`` (two
       updates within one transfer).
     - Passed: bench runs ``updates`` and ``ring_reset`` in the whole
       sign-off.


Third review
------------

The schedule was redesigned for a shorter window period: the forward
transform and the bin stage became one streamed operation, and the
adaptation jobs a modulo schedule. The revised plan was reviewed before the
RTL changed, by a reviewer who had no part in it and was given only the
requirements and the plan. The plan was then fixed as listed. The runs named
in the status column are the checker tests (``make test-model``), the
directed engine run (``tests/schedule/run_engine.sh`` at the spacings
given) and the bench.

.. list-table::
   :header-rows: 1
   :widths: 3 27 7 23 20 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - status
   * - 20
     - The plan did not fix when the stage-1 words are read and when the
       spectra of an adapting window are written. Read as "the first two
       cycles of each block", a read and a spectrum write of one SRAM fall
       in one cycle 20 times per adapting window.
     - serious
     - The program had no conflict, but the plan did not say why. The plan
       now gives the unit use of each cycle of a block: stage-1 reads in
       its last two cycles, the spectra of an adapting window in its first
       two, the Z words in the third of every other block.
     - Schedule checker, which claims every SRAM cycle of the operation and
       moves window ``8p``'s spectra into the gradients.
     - Passed: checker tests; directed engine run bit-exact, adapting
       windows included.
   * - 21
     - Six lanes were not shown to be needed. The twiddle lanes are free in
       some cycle of every block, and bin products there would let five
       lanes keep the six-cycle block of the plan.
     - serious
     - The bin products now take every lane that the twiddles leave free,
       by a table of product, lane and cycle in the generated program. Six
       lanes then give a five-cycle block and ``P = 312``, five lanes a
       six-cycle block and ``P = 329``, so six lanes give the shortest
       period. The cell count is no longer a reason for the lane count.
     - Checker at five and six lanes (runs/schedule.rst).
     - Passed: 312 at six lanes and 330 at five, both placed; the
       directed engine run passes at six lanes. (329 at five lanes was
       placed with an energy job in chunk 7, which the checker now
       refuses.)
   * - 22
     - The plan gave two window periods, 376 in the introduction and the
       cycle budget, 330 in the schedule, and so two engine counts.
     - serious
     - One period and one engine count throughout (``P = 312``, 624
       engines). The old cycle budget is gone, and the busy table of the
       new program stands under Window period and latency.
     - Bench workload run, which measures the period.
     - Passed: the bench check of the whole sign-off run on the fourth
       layout measures a window period of 312 cycles.
   * - 23
     - A slot without a window started once the previous slot ended, 138
       cycles nearer to it than the checked distance of ``P``, so jobs of
       consecutive chunks that share a word could meet out of order.
     - serious
     - Such a slot now starts no earlier than ``P + E`` cycles after the
       previous slot's start (444), so its jobs keep the checked distance.
       A window that arrives before it starts starts its own slot at once.
     - Directed engine run at spacings of 400, 500, 700 and 1,000, where
       slots without a window run between windows.
     - Passed. The run at 700 lost accumulator updates of filters 0 and 1
       before the fix.
   * - 24
     - "Chunk ``c`` runs in slot ``8p + c``" would run a chunk again in a
       window's slot after a slot without a window had run it.
     - minor
     - The plan defines the next chunk not yet run, as the sequencer keeps
       it.
     - Directed engine run and bench at spacings with slots without a
       window.
     - Passed: directed engine run, and the bench check of the whole
       sign-off run on the fourth layout.
   * - 25
     - "Within a chunk the jobs may start in any order" contradicted the
       order of jobs that share a word.
     - minor
     - Jobs of a chunk run in offset order, and jobs that share a word meet
       in list order.
     - Schedule checker's order check.
     - Passed: checker tests.
   * - 26
     - The output unit was described with an X buffer only, but Y symbols
       also leave the inverse out of beat order.
     - minor
     - The plan states the 16 X and 16 Y symbol buffers that fde_output
       has.
     - Bench runs, which check every symbol and its beat.
     - Passed: all ten bench runs in the whole sign-off run on the fourth
       layout, on the RTL and on both netlists (gatesim).
   * - 27
     - The length of the streamed operation and the register release did
       not follow from the blocks alone.
     - minor
     - The plan describes the start with stage 2 of ``k0 = 0`` and the
       last ``k0`` without stage 2.
     - Schedule checker.
     - Passed.
   * - 28
     - The busy table said lanes 3 to 5 work in every cycle of the bin
       products, which lane 5 does not.
     - minor
     - Reworded with the product table.
     - None needed.
     - Closed by the text.

Fourth review
-------------

The draft plan of the schedule with interleaved stages (Schedule with interleaved stages) was
reviewed before any RTL work, by a reviewer who had no part in it and was given only the
requirements and the plan, with the specification and the interface manual. The plan and the
schedule checker were then fixed as listed. The runs named in the status column are the checker
tests (``make test-model``: 110 passed) and the checker runs of the Schedule record, Interleaved
stages, at 310 cycles with six lanes and 327 with five.

.. list-table::
   :header-rows: 1
   :widths: 3 27 7 23 20 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - status
   * - 29
     - A slot without a window started its count at ``E = 8``, while the plan let carried drains
       start from offset 6. A drain at offset 6 of chunk 4 would never fire there, and the
       accumulators of its bins would miss the update.
     - serious
     - ``E`` is the least offset of any entry of chunks 1 to 6, carried entries included (9 at
       six lanes, 140 at five), and the checker now runs every chunk 1 to 6 at least once in a
       slot without a window, in five arrangements, in the order checks and the data run.
     - Data run with slots without a window; test with the count one past ``E``.
     - Passed: bit-exact in all five arrangements. With the count at ``E + 1`` the entries at
       ``E`` are lost and the data run fails.
   * - 30
     - A stage carried from chunk 6 into chunk 7 is lost when windows ``8p + 1`` to ``8p + 6``
       arrive after chunks 1 to 6 have run in slots without a window, because their forward
       transforms overwrite the block. The 301-cycle program had such a drain (step job (3, 1)
       at offset 6 of chunk 7).
     - serious
     - Every stage of a job begun in chunks 0 to 6 starts by chunk 6, chunk 7 holds only the
       rounding, and the checker refuses any other chunk-7 entry. A stage may be carried only
       into the next chunk, which always runs in the immediately following slot. The program
       moved from 301 to 310 cycles at six lanes and from 317 to 327 at five.
     - Tests of a chunk-7 entry and of a carry into chunk 7 behind slots without a window; data
       run in arrangements where window slots run no chunk before chunk 7.
     - Passed. The 301-cycle program fails all five arrangements, and both tests fail on their
       bad inputs.
   * - 31
     - With the energy transform first, the plan did not say when the new ``L`` takes effect.
       Loaded when the energy jobs end, it would mask the constraint jobs of the same period
       with their own period's length.
     - serious
     - The energy jobs form the length in a holding register, the first rounding job loads it
       into ``L`` after the last constraint job of the period, and it is pushed to the ring
       side then. The checker models ``L`` as a register with a tag per period.
     - Test that loads ``L`` when the energy jobs end; test with ``L`` falling from 32 to 8
       after period 0; test with ``L = 8`` in force for period 0.
     - Passed: the changing length is bit-exact, the early load fails the tag check and the
       wrong length fails the data run.
   * - 32
     - One written-since-reset flag for two tail copies: after a core reset during the energy
       drains of an odd period, the energy jobs of period 0 set it before the constraint jobs of
       period 0 read copy 1, which holds lags from before the reset.
     - serious
     - Each copy has its own flag, cleared by a core reset and set when the copy is written. A
       constraint job uses the copy only when its flag is set and its filter index matches. The
       checker models the reset by the state it leaves.
     - Data run from stale lags in both copies with the flags clear, and with the flag of copy 1
       set.
     - Passed: bit-exact with the flags clear; with copy 1 flagged the accumulators of filters 1
       and 3 differ. A reset in the middle of a run is not modelled.
   * - 33
     - At five lanes the plan gave no latency, and with its six-lane offsets the bound behind a
       slot without a window would be 520 cycles.
     - serious
     - The plan gives the five-lane figures from the checker: ``P = 327``, slot length 345,
       ``E = 140``, latencies 228, 246 and 415. The checker refuses a program whose latency
       bound exceeds 512.
     - Test that moves an entry of chunk 3 to offset 0; checker run at five lanes.
     - Passed: the moved entry is refused at 521 cycles. Five lanes are kept.
   * - 34
     - The plan did not give the start of a slot without a window, or of a window that arrives
       during one.
     - minor
     - Count ``E`` comes at the later of the previous slot's end and ``P + E`` after its start,
       and such a window starts its slot one cycle after count ``P - 1``. Butterfly cycles of an
       entry end by offset ``P - 1``.
     - The arrangements of the data run follow these rules.
     - Passed.
   * - 35
     - The slot table ended the filtering path at 130 and admitted stages at 131 to 146, where
       the bin products, the fold and the Z writes still run.
     - minor
     - The plan lists the filtering path's units by offset up to 149 (191 for the symbols), and
       the register file is closed to the adaptation from 47 to 130 only.
     - Checker, which claims every unit cycle of the filtering path.
     - Closed by the text.
   * - 36
     - The slot table allowed block-0 stages and drains at 131 to 186, where the inverse holds
       entries 0 to 15 from 152.
     - minor
     - Block 0 at 131 to 151 only for work that releases it before 152, and at 152 to 186 only
       for a stage whose writes land after the inverse has read each entry.
     - Checker's entry tags.
     - Closed by the text. The six-lane program has two block-0 stage 2s at 179.
   * - 37
     - "Stage 3 from 32" in the next slot was wider than any job can use, and the 48-cycle bound
       held only at the shortest spacing.
     - minor
     - Only step and energy jobs carry a stage 3 into the next slot, at 32 or 33, and a drain
       may read a row in the cycle after it is written. The 48 cycles limit the placement search
       at the shortest spacing and no hardware rule.
     - Checker's unit claims and tags; data runs with late slots and slots without a window.
     - Closed by the text.
   * - 38
     - The inverse was given 36 butterfly cycles, where it issues 32, and lane 2 was given
       41.6%.
     - minor
     - The plan gives 32 of the 40 cycles and the busy table of the 310-cycle program, lane 2 at
       125.1 cycles and 40.4%.
     - Checker run at six lanes.
     - Closed by the text.
   * - 39
     - The plan did not list the jobs of each chunk after the energy transform moved, so it did
       not show that every energy stage 2 reads words 0 to 15 in the slot of window ``8p``.
     - minor
     - The plan lists the jobs of each chunk, with every energy job in chunk 0.
     - Checker's entry tags, which refuse an energy stage 2 after the next first pass.
     - Closed by the text.
   * - 40
     - The interface manual and the specification still give ``P = 312`` and its latencies.
     - minor
     - The plan lists the sections that change with it. They stay as they are until the
       schedule is adopted, because the built engine runs the streamed program.
     - None.
     - Open until the schedule is adopted.
   * - 41
     - The plan gave no area for the second tail copy and the longer program.
     - minor
     - The plan estimates about 3,000 cells and 620 um^2, which would take the first placement
       in the fixed outline from 47.57% to about 50.3%. The outline is kept, and the first
       placement of that RTL decides whether it holds.
     - None until the RTL is built.
     - Open: an estimate, not synthesized.


Findings on release 1.0
-----------------------

Release 1.0 was read back as built, from its RTL, constraints, layout scripts and run records.
The seven findings below were answered by the changes and runs named. The runs are the whole
sign-off of commit ``41445eb`` (``make signoff`` from a clean checkout, runs/signoff.rst, Layout
corrections), the checker runs of the Schedule record and the placement and route comparisons of
the Register file region record.

.. list-table::
   :header-rows: 1
   :widths: 3 27 7 23 20 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - status
   * - 42
     - The window period is 312 cycles against 256, so the receiver needs 624 engines in place
       of 512. The three placed structures keep the filtering path as one block that holds the
       butterfly and the register file for about 190 cycles of each slot.
     - serious
     - Two further structures were placed in full and bit-exact: interleaved stages (310 at six
       lanes after its review) and a fused constraint transform through the butterfly history
       (297 at six lanes). Four filtering paths and the input buffer's free bank as scratch
       were then placed with the fused adaptation, none below 297. Neither reaches 256, and
       neither is built: each would add 6 to 8% to the engine for 1 to 5% fewer engines, so the
       chip's engine area would grow (Schedule record, Five structures).
     - Schedule checker, ``--check`` at each period; ``make test-model``.
     - Open: 312 built, pending list.
   * - 43
     - The ``rf_read`` group named read ports 0 to 5 only, and its comment called the others
       unused, while lanes 4 and 5 read ports 6 and 7.
     - serious
     - The group takes every ``rf_read_data`` net by query (192 nets, eight ports), and
       synthesis keeps them.
     - Path record, worst read of each port; whole sign-off.
     - Passed: port 6 +198.8 ps and port 7 +151.5 ps at SS; group met.
   * - 44
     - The register file had no place in the floorplan; its flops lay 48 to 107 um from the
       lanes and every read fanned out over about 100 um.
     - serious
     - An inclusive region at the core centre holds the file, its read logic and its 40 read
       address registers, found by query. It shortens the longest read net from 47 to 30 um and
       keeps the file's wires off M7, but lowers ``rf_read`` by 12 to 31 ps at route and doubles
       the clock spread (23.0 to 65.4 ps). It is kept because the requirements place the file
       beside the lanes with its escape under the spine.
     - Register file region record, before and after at placement and route; whole sign-off.
     - Passed, with the costs recorded; the clock spread inside the region is open.
   * - 45
     - Placement repaired without the dont-use list, so 14,494 cells stood on listed masters,
       among them an INVxp33 on the coefficient word's path.
     - minor
     - The list applies before global placement and in every stage that inserts or sizes cells,
       and synthesis reads it from the flow's settings. The layout check rejects a listed cell
       at placement and on the final block.
     - ``make check-floorplan`` and ``check-floorplan-fails`` (one INVxp33 planted).
     - Passed: no listed cell in either netlist; the planted cell is refused.
   * - 46
     - ``scan_en`` was buffered as a chain of 14 buffers, 11 of them at 64 to 66 loads, 1.08 ns.
     - minor
     - The placement stage builds a tree by halving the enable pins by location into groups of
       at most 48, level by level.
     - Path record, Shift mode: buffers, depth and port-to-pin delay at SS.
     - Passed: 271 buffers, depth 5, 248 to 444 ps.
   * - 47
     - Mutants catch 25 of 30; the draw moves with the RTL.
     - serious
     - The RTL is unchanged, so the draw is unchanged: the whole sign-offs of ``41445eb`` and
       of ``9af4cc7`` (release 1.1) drew the same 57 mutants with the same verdicts, and the
       survivors' reasons stand.
     - Whole sign-off, mutants check.
     - Passed on the RTL of release 2.0 (commit ``a76c738``): 26 of 30 and 17 of 20 by the main
       testbench alone, in the whole run and the release run of its build (runs/mutants.rst, Draw on
       the RTL of release 2.0).
   * - 48
     - The README named the port-register skew of 9.5 ps as the ``clocks`` figure, which is
       13.6 ps, and called 52,179 the synthesized cells, which is ``logic_cells``.
     - minor
     - Each figure of the README and the release notes names its run and the check, item or
       script that gave it; the release note 1.0 has a correction.
     - None needed.
     - Closed by the text.

Release 1.2 review
------------------

The plan of the adaptation restart (the specification's Restart section, the interface manual's
ring field and requests that meet, and Adaptation restart as a functional ECO) was reviewed
before any RTL work, by a reviewer who had no part in it and was given only the requirements and
those documents. The plan was then fixed as listed. The bench runs named here are those of the
patched testbench in ``eco/restart/``, ``restart`` (restarts at the shortest and a long spacing,
held for one and for two periods, set and cleared while the windows have stopped, readback) and
``restart_requests`` (resets and updates that meet a restarting adaptation). The status column
gives the outcome in the whole run of the restart configuration at commit ``1b7a49a`` (``make
signoff`` from a clean checkout) with the project's checks on the ECO layout, and, for row 51, the
lockstep run of the patched engine against the frozen one (``tests/eco_restart/lockstep.sh``).

.. list-table::
   :header-rows: 1
   :widths: 3 27 7 23 20 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - status
   * - 49
     - The measured filter had a count of its own in the sequencer, restarted when ``restart``
       was in force at an adapting window. With ``restart`` in force for one period and cleared
       in staging before window ``8p + 8``, the sequencer reads the cleared value there and
       measures Hyx in the next period where the model measures Hxx, and the tail goes to the
       wrong filter.
     - serious
     - One count: the measured filter is the tap-energy unit's adaptation count modulo 4, and a
       restart sets that count to 0 at its last energy write, so the next adaptation has
       ``a = 0``.
     - ``restart``, restart held for exactly one period with the clearing update staged before
       window ``8p + 8``.
     - Passed: ``restart`` bit-exact on the patched RTL and both netlists (bench and gatesim of the restart configuration); a wrong measured filter fails it (model test).
   * - 50
     - A push decided on the computed length would miss a restart from a steady ``L`` below 32
       whose recomputed length equals the old one, and the ring side would read the old ``L``
       while 32 is in force.
     - serious
     - The push compares the length register's output with the value last pushed, so the
       forced 32 is pushed. Stated in the plan.
     - ``restart``, restart from a steady ``L = 20`` whose recomputed length is 20, with a
       readback.
     - Passed: the readback after the restart from ``L = 20`` returns 32.
   * - 51
     - A kept address of the last coefficient read gave the step's reset value. Another
       coefficient read between a step's read and its write changes it, and the word gets the
       reset value of another word, so the rounding does not give the reset set.
     - serious
     - No kept address: the reset value is a function of the filter and of ``k0`` of the step
       job, since every word of a step job has ``w mod 4 = k0``.
     - ``restart`` bit-exact in the accumulators that the next adaptation's output shows; the
       model test of the restart state.
     - Passed: ``restart`` bit-exact; the k0 of every one of 15,152 step writes matched its address in the lockstep run.
   * - 52
     - A restart that the controller sets and clears again before any adapting window, as while
       the windows have stopped after a loss of signal, never reached an adaptation, and no port
       showed it.
     - serious
     - A restart request in the core, set by a transfer with ``restart``, held until an adapting
       window takes the configuration into force and ORed into its ``restart``.
     - ``restart``, set and cleared while the windows have stopped, then windows again.
     - Passed: ``restart`` bit-exact through the set-and-clear while the windows stopped.
   * - 53
     - The routed database is filled, so new cells find no free site, and legalization can only
       move locked start cells.
     - serious
     - The ECO removes the fill before it places new cells, and fills again after routing.
     - ECO stage, placement report; sign-off placement and frozen checks.
     - Passed: 445 cells added, no start cell moved (frozen check).
   * - 54
     - The plan let start cells move while it locked them, and its net bound did not follow from
       its cell bounds; it counted the energy bits twice (about 320 bits).
     - minor
     - Start cells are locked; the bounds are derived from 256 forced bits, five new registers
       and four nets a moved cell, and are the goals of the ECO configuration.
     - Frozen check figures against the goals.
     - Passed: 445 added, 32 removed, 0 moved, 999 nets rerouted against 700, 100, 100 and 1,500.
   * - 55
     - The Slots section put the steps in chunks 1 to 5 and the energy writes in chunk 6, where
       the program has steps in chunks 2, 3, 5 and 6 and an energy job in chunk 5, so the tail's
       read-before-write rule did not cover the chunk-5 energy job.
     - minor
     - Slots gives the program's chunks, and the rule reads: every constraint read of a period
       comes before its first tail write, the energy job of chunk 5.
     - Schedule checker order check (``make test-model``).
     - Passed at release 1.1 (the checker has always checked the first write).
   * - 56
     - The plan proved the patched netlist before placement only, so sizes and buffers added
       later were not proved, and new flops named otherwise than synthesis names them would not
       match the crossing entries.
     - minor
     - The sign-off proves the routed netlist against the patched RTL (rtl) and the
       resynthesized netlist (equiv); new flops take synthesis's names.
     - Sign-off of the ECO configuration: rtl, equiv, crossings.
     - Passed: rtl, equiv and crossings of the restart configuration.
   * - 57
     - Scan flops inserted by the ECO broke the rule that only the scan swap's twins stand in the
       netlist.
     - minor
     - The rule now names the ECO's scan twins, put in as the scan swap would.
     - Floorplan check on the ECO layout; scan shift simulation through every chain.
     - Passed: floorplan check and scan shift through all 16 chains on the ECO layout.
   * - 58
     - A ring reset right after the update that clears ``restart`` withdraws it, and the core
       restarts every adaptation while a capture reads zero; the outcome table had no row.
     - minor
     - Row added; the controller writes the configuration again after a ring reset, as for any
       field.
     - ``restart_requests``, ring reset right after the clearing update.
     - Passed: ``restart_requests`` bit-exact.
   * - 59
     - The row on a capture during a restarting adaptation did not say when the new ``L`` lands,
       or that nothing is pushed when ``L`` was 32.
     - minor
     - Row reworded.
     - ``restart`` readbacks.
     - Passed: every readback of ``restart`` and ``restart_requests``.
   * - 60
     - The specification's and the plan's lists of changed registers differed, and the plan's
       cones did not name the write kind, filter and ``k0`` that they read.
     - minor
     - Both lists give the same registers, and the plan names the nets.
     - None needed.
     - Closed by the text.
   * - 61
     - The datapath clock gate's paragraph did not say which release it specifies, and used
       ``E`` and ``L_slot`` for other things than the other documents.
     - minor
     - It specifies the gate of releases 1.0 and 1.1, which release 1.2 keeps; the names are
       gone, and the gate's check runs on the ECO's netlists as on release 1.1.
     - Gate check of the extra bench on the RTL and the netlists.
     - Passed: the gate bench on the patched RTL (twelve runs, both simulators) and on the ECO's netlists (four runs, four states).
   * - 62
     - The specification gave 57,000 cells after routing (59,193 routed) and the core as
       22,829.0 um^2, which is its rows' area, not 172.935 x 132.030 um.
     - minor
     - Figures corrected: 59,000 after routing; the rows' area is named as such.
     - None needed.
     - Closed by the text.
   * - 63
     - The plan's test list missed the cases of findings 49, 50 and 52, core resets at each point
       of a restarting adaptation, an update with ``restart`` in the first ring cycle after a
       ring reset, a window in the first cycle after a core reset while ``restart`` is held, the
       scan and reset checks on the ECO layout, and the meaning of its figures.
     - minor
     - All added to the plan's verification list, with the sign-off bars named.
     - ``restart_requests``; ``make checks`` on the ECO layout.
     - Passed: ``restart_requests`` bit-exact; ``make checks`` on the ECO layout passed.

Update from window 8p + 16
--------------------------

A sixth direction for the window period was weighed as an update rule, by reading the requirements,
the specification and the Schedule record, without a placement in the checker. Under it the active
set of the adaptation of period ``p`` is used from the bin stage of window ``8p + 16`` in place of
``8p + 8``, so that the chain of one adaptation gets two periods while the next one starts. Each
row below is a case in which the rule fails. The counts are made on the specification's word maps
and stand in the Schedule record, Update from window 8p + 16. The rule is not taken, and the window
period stays in the pending list.

.. list-table::
   :header-rows: 1
   :widths: 3 27 7 23 20 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - status
   * - 64
     - With the chain of period ``p`` spread over slots ``8p`` to ``8p + 15``, the gradients of Hyy
       (and, near the boundary, of Hyx) read window ``8p``'s spectra after the first pass of window
       ``8p + 8`` has written words 32 to 63. The error spectrum, gradient and constrained-gradient
       words of ``p + 1`` meet those of ``p`` in words 80 to 127. Each spectrum SRAM would need 208
       words against 128, and still 160 with only the y half held over and the scratch regions
       shared.
     - serious
     - None: the two 128x64 macros are fixed by the requirements.
     - Word count on the Spectrum word map. No checker run.
     - Closed: the rule is not taken.
   * - 65
     - The coefficient SRAM has no free bit (accumulators in words 0 to 31, active set and energies
       in 32 to 63). The set of ``p``, waiting beside the set of ``p - 1`` until window ``8p + 16``,
       is a third set of 32 words with no room, so the set used from ``8p + 16`` would carry the
       steps of ``p + 1`` that land before the rounding of ``p``.
     - serious
     - None: the 64x256 macro is fixed by the requirements.
     - Bit count on the Coefficient words map. No checker run.
     - Closed: the rule is not taken.
   * - 66
     - The constraint jobs of ``p + 1`` run early in its chain, before the energy jobs at the end of
       the chain of ``p`` write the tail that they read, and one tail store cannot serve two
       adaptations in flight.
     - serious
     - None. The rule would need a second store and a constraint fed from the tail of two
       adaptations back, a change of the Adaptation section.
     - None: not placed.
     - Closed: the rule is not taken.
   * - 67
     - After a restart of adaptation ``p`` the reset set is used from window ``8p + 16``, but
       ``p + 1`` has taken its error from window ``8p + 8``, filtered with the old set, so one
       update learned from the old solution is added to the reset accumulators.
     - minor
     - None. The Restart section starts the next adaptation from the reset set.
     - None: not placed.
     - Closed: the rule is not taken.


Findings on release 1.2
-----------------------

Release 1.2 was read back as built, from its documents, its Makefile and its run records. The four
findings below are answered in the revision that becomes release 2.0. The runs named are the release
run of the restart configuration on the build of commit ``1b7a49a`` (runs/eco_restart.rst, Whole
run of release 1.2), the Path record and a search of the Makefile at commit ``368a1c2``.

.. list-table::
   :header-rows: 1
   :widths: 3 27 7 23 20 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - status
   * - 68
     - A release run counts mutants on the main testbench alone, which cannot see the three mutants
       of the datapath clock gate. Release 1.2 therefore ends SIGNOFF FAIL on 25 of 30 as well as on
       the window period, while its whole runs pass at 26 of 30 with the gate bench. The bar is 26
       of 30 over all modules and 14 of 20 in control, counted on the main testbench alone at a
       release.
     - serious
     - The release run of the revision is recorded with its figure, and each survivor of the main
       testbench that changes no port is listed with its reason (runs/mutants.rst).
     - Release run of release 2.0, mutants check.
     - Passed: the release run on the build of commit ``09a0bf2`` counts 26 of 30 and 17 of 20 by
       the main testbench alone (runs/signoff.rst, Release 2.0).
   * - 69
     - The register file's region makes its registers the latest clock leaves (tree skew 66.9 ps),
       and the worst ``rf_read`` path starts at a read address register whose clock arrives at
       281.5 ps at SS, about 50 ps after its capture register's at 231.2 ps (Path record). The
       clock tree of the region was never planned (row 44).
     - minor
     - The clock tree of the region is planned at the clock-tree stage of the revision: the file's
       clock gates and tree buffers join its region after setup repair, so that its leaves are
       balanced with the lanes'. The read address registers keep their clocks, because their own
       paths leave the reads at most 2 ps to gain.
     - The clock-tree stage's skew, insertion delay and worst ``rf_read`` figures before and after
       (runs/clock_tree_regfile.rst).
     - Passed at commit ``82d4232``: final skew 91.6 to 72.1 ps, latest file leaf 304.7 to
       282.6 ps, ``rf_read`` +95.7 to +102.3 ps.
   * - 70
     - The Makefile named a file of the equivalence tool, outside tools/, in the recipes of the
       restart ECO.
     - minor
     - Fixed: the ECO recipes left main, and the file is named only in tools/, by its make include
       and its README.
     - Search of the Makefile for the names of the four tools and their files.
     - Passed at commit ``368a1c2``: no match. The Makefile reaches tools/ only through its include
       and the inputs of two stamps.
   * - 71
     - The README ran to 161 lines, with long lists of what is closed.
     - minor
     - Fixed by the short README of the revision.
     - The README at the release.
     - Closed by the text: 53 lines in the revision.

Review of the spare plan and the revision field
-----------------------------------------------

The plan for release 2.1 (specification, Spare cells and revision, with the interface manual's revision
field) was reviewed by one reviewer with no part in it, who read it against the requirements and worked
scan shift through a spare, a reset of each domain, hold on a spare connection at FF, the power goal and
the frozen check of a metal-only change. Rows 72 to 76 come from the first reading of the plan, rows 77 to
82 from the review of the written plan. The reviewer's own timing run at FF gave SDFHx1 a clock-to-QN of
27.3 ps and a data hold of 1.8 to 2.7 ps, and BUFx2 9.6 to 12.0 ps. The release build named in the
status column is ``make signoff`` from a clean checkout of commit 0b51581 (runs/signoff.rst, Release 2.1).

.. list-table::
   :header-rows: 1
   :widths: 3 27 7 23 20 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - status
   * - 72
     - A revision field breaks every reader at its first non-zero value. With revision 1, bit 60
       leaves the ring at the fourth shift after a capture, where the testbench expects 0, and the
       four-state reset check requires bits 63:56 to read 0.
     - serious
     - The revision is one constant of the wrapper fde_revision, read-only and masked by readers. The
       project's checks take the expected value from that constant, and a later change's testbench
       patch gives its value.
     - Bench and four-state reset check at revision 0; the trial of revision 1 on a copy, with the
       reset check and the patched bench.
     - Passed in the release build: the bench's 12 runs at revision 0, and the reset check on the RTL
       and both netlists (ring word ``0080000000000000``). The trial of revision 1 passed its patched
       bench and the reset check (``1080000000000000``).
   * - 73
     - Spare flops stitched into chains with every input tied would load their tied data input in
       shift if their scan enable were tied low, and every bit behind them is lost, while a trace of
       the chains' scan pins still passes.
     - serious
     - Only a spare flop's data input is tied. Its scan enable is on ``scan_en``, its clock on the tree
       and its scan pins in a chain of its domain.
     - Scan shift simulation through every chain with the spares in; the spare check on the flops'
       pins, seen to fail on a spare flop with its scan enable tied.
     - Passed in the release build: the scan shift through all 16 chains with the 82 spare flops in, and
       the spare check on their pins, which failed on a spare flop with its scan enable on a tie.
   * - 74
     - A distance rule to the nearest spare flop of any domain passes a sequencer site that has only
       ``ring_clk`` spares nearby.
     - minor
     - Distances are measured to a spare flop of each domain.
     - The spare check, seen to fail on a layout without ``clk`` spare flops near the sequencer.
     - Passed in the release build: the spare check failed on a copy without the 14 ``clk`` spare flops
       of seven control groups near the sequencer.
   * - 75
     - A revision cannot change by the lowest metal alone, since the tie pins are on M1 and signals
       route from M2.
     - minor
     - The layers are named, V1 and M2, and the change is drawn by script.
     - Trial of revision 1 with the frozen check holding the base layers.
     - Passed in the release build's trial: V1 and M2 changed alone, and the frozen check kept the base
       layers.
   * - 76
     - Spares fixed before global placement cannot be dense where control logic lands, since only the
       register file has a region.
     - minor
     - Spares are placed after global placement, from the positions of the control units' registers.
     - The spare check's distances on the final layout.
     - Passed in the release build for the 2,502 control registers outside the file's region, at most
       12.4 um from each gate kind and 11.9 um from a spare flop of their domain. The 40 read address
       registers are held to the site rule.
   * - 77
     - The locked testbench expects 0 in bits 63:57 of every capture, so a metal-only release with
       revision 1 fails its bench unless the bench is patched, and a patched bench is not the locked
       one.
     - serious
     - None within the project: the trial runs the bench of a patched copy, and a release with a
       revision other than 0 needs a locked bench that masks bits 63:60 or takes the expected value.
       Listed as a limitation of release 2.1.
     - Trial of revision 1 with the patched bench.
     - Passed on the trial with the patched bench. The limitation stands for a release at a revision
       other than 0.
   * - 78
     - One tie-low per group drives 29 pins in a lattice group and 38 to 40 in a control group, 34 to
       45 fF at FF against the tie's limit of 46 fF, and breaks the plan's own 16-pin rule.
     - serious
     - Each group has one tie-low for every 16 tied pins.
     - The spare check's tie fanout; sign-off electrical.
     - Passed in the release build: 131 ties with at most 15 pins each, and sign-off electrical.
   * - 79
     - The trial's frozen check keeps the base layers, which hold cells and fill only, so a revision
       script that rerouted wires on M3 to M7 would still pass.
     - minor
     - The trial's configuration also holds every layer but V1 and M2.
     - The trial's frozen check.
     - Passed in the release build's trial: every layer from V2 up unchanged.
   * - 80
     - The ring example of the plan (one spare flop and an AOI22) cannot be built: the shift register
       bit's data input must also be masked by the ring reset, and a status bit from the core is a
       crossing.
     - minor
     - The example is given gate by gate with the reset mask, and the crossing case names two spare
       flops as a synchronizer and a crossing entry. No chain ends on a spare flop.
     - A change's own gate-level bench and crossings check.
     - Fixed in the text.
   * - 81
     - The hold argument left out the spare flop's clock-to-QN and the die's clock spread: across the
       die the FF arrivals spread 119 to 143 ps, about 48 ps with OCV, where 26 ps of clock-to-QN and
       two buffers give 47.6 ps.
     - minor
     - The argument is restated with clock-to-QN and the spread, and the change's own hold run at FF
       decides.
     - Hold at FF in both modes on the change's layout.
     - Fixed in the text.
   * - 82
     - A spare flop has no reset, against the rule that every flop but the synchronizers' has one, and
       the floorplan's rule that only scan twins are scan flops did not admit spare flops.
     - minor
     - A change takes the reset into a used spare flop's data input unless its data is 0 through the
       reset; spare flops are named as the exception.
     - Four-state reset check on the change's netlist; the floorplan check on the layout with spares.
     - Fixed in the text.

Findings on release 2.0
-----------------------

Release 2.0 was read back as built, at commit ``fbcecc6``. Its findings 6 and 7 are rows 72 and 73
above. The runs named are those of the release 2.1 build unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 3 27 7 23 20 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
     - status
   * - 83
     - CI ran the function checks without coverage, although the RTL has been frozen since the first
       full pass.
     - minor
     - ``make test`` runs the coverage check with the bench and mutants.
     - ``make signoff-function`` (runs/mutants.rst, Coverage in CI); CI rehearsal.
     - Passed: 99.48% of lines and 98.91% of branches, 30 s of the run.
   * - 84
     - The README gave the workload power without saying that the fakeram Liberty's clock pin charge
       makes most of the saving.
     - minor
     - The README's table and the integration notes mark the power as an estimate and say why.
     - The README and the integration notes at the release.
     - Closed by the text: the README's table and the integration notes (Power) mark it as an estimate
       and give the reason.
   * - 85
     - The clock roots' double-width, double-spacing rule was never built: the router wrote every
       segment tapered.
     - minor
     - The kit allows no even multiple of the least width on M4 to M7 and wants cuts as wide as the
       wire, so the rule keeps the least width and doubles the spacing alone, which the router
       builds. The final layout check holds the roots to it.
     - runs/clock_root_rule.rst; ``make check-layout`` and ``check-layout-fails``.
     - Passed in the release build: 474.5 um of root wire under the rule with 1.5 um tapered, and
       ``check-layout-fails``. The slew at the loads of the ``clk`` root buffer rose to 87.5 ps at SS on
       that layout (specification, Floorplan).
   * - 86
     - The SRAM clock gates' test-enable half was checked nowhere: the gate testbench holds
       ``scan_en`` low and the scan shift simulation did not watch the macro clocks.
     - minor
     - The scan shift simulation requires each of the five SRAM clock pins to rise in every shift
       cycle, and fails on a netlist with the gates' test enables tied low.
     - ``make check-scan`` and ``check-scan-fails`` (runs/checks.rst).
     - Passed in the release build: 848 shift cycles with each SRAM clock rising once in each, and the
       check failed on the five gates with their test enable tied low.
   * - 87
     - The specification's spectrum word map lacked the x and y halves of words 32 to 111 and put
       the y error transform in chunk 0; the floorplan said that the register file's region admits
       repair and tree buffers.
     - minor
     - Corrected in the specification (Memories, Schedule, Floorplan) and the floorplan script's
       comment, from the schedule model's regions and the program's chunks.
     - Reading of the model's region constants and ``fde_program_pkg``.
     - Closed by the text.
