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
                            tests) at commit 79ef4c8: 65 passed
Schedule record             the Schedule run record, checker at three to six
                            lanes
whole sign-off              ``signoff run signoff/fde_engine.toml`` on the
                            routed block at commit a7a8f2f, with the bench check
                            playing all six bench runs at six lanes
placement record            First placement at six lanes, commit 5d3f8d0
layout record               First layout pass at six lanes, commit 7d77746
checks record               Scan, reset and layout checks, ``make checks`` with
                            the scripts of commit 4519c69 on the final block of
                            the layout record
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
       ``active_length``, where ``L`` goes from 32 to 8 and then to 18
       between adaptations, and the threshold is set once exactly at the
       largest tail sum and once one above it.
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
       and during a transfer, two updates back to back), with readback after
       each reset. Crossing unit test ``tests/units/periph/tb_ring_cdc.sv``.
       The crossings are listed as qualified in the sign-off crossings
       check.
     - Bench runs ``core_reset`` and ``ring_reset`` passed in the whole
       sign-off. Crossings check failed there (1,408 crossings in func and
       1,585 in shift with no entry), because the configuration listed none.
       The list added at commit 4e39146 has not yet been run. The unit test
       has no recorded run.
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
       second layout with M6 straps at 2.7 um (VDD 1.51%, VSS 1.27%) in the
       second whole sign-off run, worst at the input buffer SRAM; the 1% aim
       is not met. The drop per rail is given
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
       the chains at the 552 SRAM inputs. FF hold +8.6 ps on extracted
       wires.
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
