Mutants: survivors and the step-size run
========================================

The mutants check was run on the RTL before and after the new bench run, each time as

::

  signoff run signoff/fde_engine.toml --only lock,design,bench,mutants -j 4

on commit af569ca (before) and commit ce704fc (after). Both runs drew the same 30 mutants over all
modules and 20 in control logic. A second draw (``--seed 2``, without the lock item) was run on
both commits as well, to look for weak spots of the bench beyond the first draw. The lock item
failed in both runs of the first draw because the locked copy of the limits holds a goal that the
limits file of these commits lacks. It has no bearing on the bench or the mutants.

Figures
-------

======================== ======== ================== ==================
draw                     bar      af569ca            ce704fc
======================== ======== ================== ==================
first, all modules       26 of 30 23 (76.7%)         23 (76.7%)
first, control logic     14 of 20 16                 16
seed 2, all modules      26 of 30 26                 27 (90.0%)
seed 2, control logic    14 of 20 17                 18
bench runs, together     40 s     22 s, nine runs    19.1 s, ten runs
======================== ======== ================== ==================

Lines from the run on ce704fc::

  PASS  bench        14 of 14 items passed, 19 s
  OPEN  mutants      1 of 2 items passed, 488 s
          fail all: 76.667 % (at least 85), 23 of 30 caught (5 others proved equivalent)

and from the draw with seed 2 on the same commit::

  PASS  mutants      2 of 2 items passed, 348 s

``tests/run_bench.sh`` passes all ten runs in Verilator (3.0 s together) and in the four-state
simulator on ce704fc.

Survivors of the first draw
---------------------------

The first draw left the same eleven survivors on both commits. Each was repeated with its change
made by hand in a scratch copy of the RTL, and a copy of the testbench printed every SRAM write and
the internal signal that the change touches. All nine runs of af569ca were compared line by line
with the unchanged RTL in Verilator, and every run passed. Neither copy is kept. No survivor
changed an SRAM write that a later read uses, and the reasons below hold for every input that the
interface manual allows, so no test at the ports can catch them. The check's proof did not decide
any of them in its time limit, and it did not set aside 30 or 99, although the first shows only at
a clock gate's test pin and the second only at an idle SRAM's pins.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - number
     - change
     - what differs inside
     - why no port shows it
   * - 5
     - gradient job, ``n >= 8`` read as ``n >= 12`` in the operand swap of the second butterfly
     - nothing in any run
     - The second butterfly has ``n = 8h + 4 + c``, which is never 8 to 11, so both compares agree.
   * - 9
     - error job, ``valid`` without its reset
     - After the three-cycle core reset at cycle 25107 of ``core_reset``, the job goes on for 11
       cycles and writes 10 words into the error region of both spectrum SRAMs.
     - The next error job rewrites all 16 words of the region before the error transform reads it,
       and no other job reads the region.
   * - 16
     - register file entry 24, bit 19 inverted at the flop output
     - The held bit inverts in every cycle. Read port 2 returns it wrong in 16 to 524 cycles per
       run.
     - Each of those reads falls three cycles after the write, while butterfly operand 2 takes the
       tail store. Every read that is used falls two cycles after its write.
   * - 18
     - output buffer, X symbol 12, bit 15 inverted at the flop output
     - The held bit inverts in every cycle, and nothing read differs.
     - The symbol is sent 34 cycles after its write, and read by the error job 30 cycles after
       it, both an even number of cycles.
   * - 20
     - ring side takes ``L`` while its acknowledge is high
     - nothing in any run
     - The core changes its ``L`` only once the acknowledge has fallen, so a second take loads the
       same value.
   * - 30, 94, 98
     - datapath clock gate: test enable inverted, ``busy`` stuck at 1, or the reset term inverted
     - The gated clock runs in idle cycles (15,499 edges in the first 15,500 cycles of
       ``workload`` against 11,566), or stops during a reset (98).
     - The operand, fold and error registers behind the gate hold nothing between slots and have
       no reset.
   * - 34
     - bin job, rounding term of a division by four inverted
     - nothing in any run
     - The term acts only on a negative word index of the bin products, where the guard on that
       index keeps the products off.
   * - 99
     - input buffer, write data loaded in every cycle
     - nothing in any run
     - The SRAM writes in the cycle after a take, with the data loaded at the take, and its write
       enable is low in the other cycles.
   * - 112
     - bin job, the adapting flag loaded in every cycle
     - nothing in any run
     - The sequencer changes that flag only when a slot starts, which never falls inside a bin job.

The step-size run
-----------------

The draw with seed 2 left two survivors that the ports can show. In one (21), the tail store takes
bit 14 of ``mu`` as set whenever bit 15 is clear, so every step size below 16384 gets a tail shift
of 5. The bench used step sizes of 20,000 and above, so only shifts of 4 and 5 reached it, as the
run record Second review cases noted. In the other (104), the sequencer starts no slot without a
window. The chunks of an adaptation then wait for later windows, and an adaptation after which the
windows stop never pushes its new ``L``, although the fde_engine specification (Adaptation,
Cadence) requires it to be complete.

The new run ``step_size`` answers both. The step size falls from 65535 to 16383, 8191 and 4095 at
periods 1, 3 and 5, so the tail shifts 6, 7 and 8 act, each at the top of its range. The windows
stop after the adapting window of period 7, the first adaptation whose computed length takes
effect, and a readback after seven slot lengths and the push margin must return the new ``L`` (8,
where 32 was in force). The data generator now gives that bound for a period whose windows stop
before window ``8p + 6``, and the nine other data files are unchanged. It fails the run unless a
shift one step off in any of the three ranges changes the symbols and the readback tells the new
``L`` from the old. The length condition was seen to fail with a threshold of zero, and the shift condition with
the signal of another seed, where shifts of 5 and 7 for 16383 leave the same symbols.

Each mutant was seen to fail the run, first as a hand copy in Verilator::

  ERROR cycle 12789: window 30 beat 1: expected f1c1debf8f got f1c1dec38f      (21)
  ERROR cycle 26168: readback: expected 002000a031490fff got 008000a031490fff  (104)

and then in the draw with seed 2 on ce704fc, which lists both as caught by ``test=step_size``.

Not checked
-----------

- The survivors of the draw with seed 2 that remain were not probed. 108 is the same change as
  98. 25 shows only with ``test_mode`` high, which the testbench never drives, so the reset
  bypass is covered only by the scan shift simulation. 24 repeats a push of an unchanged ``L``.
  12 (a write bit of register entry 27) and 92 (a load enable of lane 3) were not traced.
- Coverage and the netlist simulations were not run on ce704fc.

Draw on the streamed program
----------------------------

The streamed forward transform and bin stage changed the program to ``P = 312`` and the RTL of
the sequencer, the operand, fold, drain, tail and coefficient units, so the draw changed with it.
The bench data were regenerated for the new period (commit 3d60892), and the function items were
run on that commit as

::

  signoff run signoff/fde_engine.toml --only lock,design,bench,coverage,mutants -j 4

with the draw of the default seed. Lines from the run::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 5 s
  PASS  bench        14 of 14 items passed, 36 s
  PASS  coverage     3 of 3 items passed, 39 s
  OPEN  mutants      1 of 2 items passed, 722 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
  figures: bench_window_cycles=312 bench_latency_cycles=390 bench_lanes=6

================================ ============ ================== ==================
item                             bar          ce704fc (P = 376)  3d60892 (P = 312)
================================ ============ ================== ==================
mutants, all modules             26 of 30     23                 25 (83.3%)
mutants, control logic           14 of 20     16                 17 (85.0%)
lines covered                    90%          not run            99.2% (1509 of 1521)
branches covered                 90%          not run            98.4% (607 of 617)
bench runs, together             40 s         19.1 s, ten runs   2.8 s, ten runs (*)
================================ ============ ================== ==================

(*) The report's ``rtl_simulation_s``, the runs alone. The bench item took 36 s with the build.

The all-modules figure misses the bar by one mutant. Eight survivors are the same changes as
survivors of the earlier draw under new numbers. Three earlier survivors have no counterpart,
because the bin job is gone (34, 112) and the storage mutant of the register file fell on another
entry, where the bench catches it (17).

Survivors
^^^^^^^^^

Survivors 10, 19, 94 and 99 were made by hand in a scratch copy of the RTL on 3d60892, and a copy
of the testbench printed every write of the four SRAMs, the register file and the tail store,
every butterfly and lane operand in a cycle whose valid is high, and the edges of the datapath
clock. All ten runs were compared line by line with the unchanged RTL in Verilator, and every run
passed. Neither copy is kept. The others are in modules that the new program left unchanged, and
their reasons in the table of the first draw still hold. None of them was run again.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - number
     - change
     - what differs inside
     - why no port shows it
   * - 5
     - gradient job, ``n >= 8`` read as ``n >= 12``
     - not probed
     - As survivor 5 of the first draw.
   * - 10
     - error job, ``valid`` without its reset
     - After the three-cycle core reset at cycle 22051 of ``core_reset``, which now falls in the
       first error job, the job goes on for 9 cycles and writes 10 words into the error region of
       both spectrum SRAMs.
     - As survivor 9 of the first draw. Nothing else differs.
   * - 19
     - output buffer, X symbol 12, bit 15 inverted at the flop output
     - Nothing read differs in any run.
     - The inverse sub-transforms and the error job moved by the same 49 cycles, so the symbol is
       still sent and read an even number of cycles after its write.
   * - 21
     - ring side takes ``L`` while its acknowledge is high
     - not probed
     - As survivor 20 of the first draw.
   * - 31, 94, 99
     - datapath clock gate: test enable inverted, ``busy`` stuck at 1 in the sequencer, or the
       reset term inverted
     - The gated clock runs in every cycle (13,978 edges in ``workload`` against 9,485), or in
       every cycle out of reset (99, 13,937). No write and no operand differs. 31 was not made by
       hand, because with ``scan_en`` low its inverted test enable holds the gate open as 94 does.
     - The gate is open from a slot's start to 8 cycles after its length. The registers behind it
       load only under their own enables within a slot (fold), or are delay lines at most 8 deep
       that a slot fills before its first use (butterfly history, operand and error delays).
   * - 100
     - input buffer, write data loaded in every cycle
     - not probed
     - As survivor 99 of the first draw.

Survivor 94 is the only one in a module that the streamed program rewrote (99 sits on a line of
fde_engine that it left as it was). No sequence of windows, resets or ring commands that the
interface manual allows makes a port show it, so no bench run was added. The all-modules figure stays open in ``signoff/pending``.

Coverage
^^^^^^^^

Among the new and changed modules only fde_operands has points that no run reaches: the else arms
of the bin source (line 90, a lane given the bin source in a cycle where the block pattern has no
product for it), of the gradient source (line 96, lanes 2 to 5) and of the drain default (line
112, lanes 0 to 3). The program never issues these, so no port can reach them. fde_job_forward_bin,
fde_fold, fde_job_drain, fde_tail_store, fde_sequencer and fde_coef_store are covered in every
counted line and branch. The other misses are the radix-2 pair mode of the butterfly, which no job
selects, and three saturation arms of the lane's scale and energy results.

Not checked on 3d60892
^^^^^^^^^^^^^^^^^^^^^^

- The draw with seed 2 was not run.
- The netlist simulations, and every item after coverage, were not run.


Draw on the corrected layout
----------------------------

The whole run of commit ``41445eb`` (runs/signoff.rst, Layout corrections) has the released RTL,
and its mutants check drew the same 57 mutants as the release run with the same verdict on each:
25 of 30 over all modules and 17 of 20 in control, with the eight survivors above. None of them
was probed again, because none of their modules changed.

A scratch configuration that included ``signoff/fde_engine.toml`` and added ``patience = 10`` was
run once with ``--only lock,design,bench,mutants -j 4`` (12 min), to see whether a longer proof
would decide the survivors. The proof of each mutant kept its limit of 20 s of processor time,
none of the eight was decided, and the figures were the same. The configuration was not kept.

The whole run of commit ``9af4cc7`` for release 1.1 (runs/signoff.rst, Release 1.1) drew the same
57 mutants again, with the same verdicts and the same eight survivors.


Gate bench
----------

Three of the eight survivors hold the datapath clock gate open: 31 (the gate's test enable
inverted), 94 (the sequencer's ``busy`` stuck at 1) and 99 (the reset term of the gate's enable
inverted). The gated clock then runs in every cycle, and no port shows it, because the operand,
fold and error registers behind the gate hold nothing between slots. The fde_engine specification
(Clocks, resets and modes) now gives every edge that ``datapath_clk`` must give and must not give,
so the testbench can check the clock itself.

The main testbench may not reach inside the design, so the check is a testbench of its own, entered
as an extra bench in ``signoff/fde_engine.toml``: the same ten runs of ``tb/fde_tb.sv`` with
``tb/fde_gate_check.sv``. The checker is bound to the clock gate cell and acts only in the instance
whose path holds ``u_datapath_gate``, because the RTL and the netlists name that instance
differently. A module bound into ``fde_engine`` fails the run when no such instance or more than
one is found. At each falling edge of ``clk`` the checker compares the rising edges of the cell's
output with the expected edges, from the third edge of the first core reset on, and fails the run at
an edge outside the span, a missing edge, two edges in one cycle or an unknown output. The expected
edges are generated by ``model/gen_gate_spans.py`` into ``tests/cases/gate/`` from the bench data
(the last sample of every accepted window and every core reset) and the slot rules of the
specification (Slots), not from any signal of the design. The bench data are unchanged.

The first runs placed offset 0 of the count at the slot start, 7 cycles after a window's last
sample, and every run failed at both ends of every run of slots::

  ERROR cycle 1269: datapath_clk gave 5 edges outside its span, cycles 1265 to 1269
  ERROR cycle 9086: datapath_clk missed 5 edges of its span, cycles 9082 to 9086

The gate follows the sequencer's count, which fires each job five cycles ahead of its offset in the
slot (four cycles in the job's own timing and one in the sequencer's control register), so the count
takes offset 0 two cycles after the last sample. The specification did not say where the count
stands against the window port, and its paragraph on ``datapath_clk`` now does. With the count
placed there, all ten runs pass, among them the six slots without a window in a row of
``step_size``, which start ``P`` apart and confirm that the spacing of such slots is counted from
where their count would have been 0.

Runs
^^^^

=============================================== ============================================================
run                                             result
=============================================== ============================================================
``tests/run_bench.sh``, gate bench, Verilator   all ten runs pass, 2.3 s together (main bench 2.2 s)
``tests/run_bench.sh``, gate bench, four states all ten runs pass
``make check-gate-fails``, four states          passes on the RTL, fails on each of the eight faults below,
                                                15 s
three mutants by hand, Verilator                each fails all ten runs
``make check-gate``, synthesized netlist        ``workload`` and ``core_reset`` pass (24 s and 31 s)
``make check-gate``, final netlist              ``workload`` and ``core_reset`` pass (56 s and 49 s)
``make check-gate``, renamed gate               fails: ``0 clock gate cells under u_datapath_gate``
``scripts/check_gate.sh`` with all ten runs     every run passes on both netlists (19 and 20 min, the two
                                                side by side, ``active_length`` 11 min of each)
=============================================== ============================================================

The netlists are those of the release 1.1 build, copied from its build folder, with the kit's cell
models in four states. Each holds the gate as the escaped instance ``\u_datapath_gate.u_icg``. The
renamed case is a copy of the synthesized netlist with that instance named ``\u_slot_gate.u_icg``.

The fault runs of ``make check-gate-fails``, each in ``workload`` and ``core_reset``:

======================================= ==================================================================
fault                                   first line of ``workload``
======================================= ==================================================================
test enable inverted (31)               ``ERROR cycle 1264: datapath_clk gave 1222 edges outside its span,
                                        cycles 43 to 1264``
``busy`` stuck at 1 (94)                the same line
reset term inverted (99)                ``ERROR cycle 42: datapath_clk missed 39 edges of its span,
                                        cycles 4 to 42``
``busy`` one cycle longer               ``ERROR cycle 9082: datapath_clk gave 1 edge outside its span``
``busy`` one cycle shorter              ``ERROR cycle 9081: datapath_clk missed 1 edge of its span``
expected edges one cycle early          ``ERROR cycle 42: datapath_clk gave 1 edge outside its span``
expected edges one cycle late           ``ERROR cycle 3: datapath_clk gave 1 edge outside its span``
gate instance renamed                   ``ERROR cycle 0: 0 clock gate cells under u_datapath_gate in
                                        fde_tb.dut.gate_watch, one expected``
======================================= ==================================================================

In ``core_reset`` the inverted reset term also misses the 49 edges of the second core reset
(cycles 6634 to 6682). In Verilator it misses 40 edges at the first reset, from cycle 3, where the
four-state run misses 39, because there the sequencer's unknown count reads as 0 before the reset
clears it.

Sign-off
^^^^^^^^

On commit ``7d3e3ac`` the function items were run as

::

  signoff run signoff/fde_engine.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

in 12 min 35 s. The draw holds 57 mutants, and the survivors keep their numbers of the earlier runs.
Lines from the run::

  PASS  bench        14 of 14 items passed, 76 s
  PASS  coverage     3 of 3 items passed, 111 s
  FAIL  mutants      2 of 3 items passed, 752 s
          fail pending/*: nothing fails under the pending row fde_engine:mutants: remove the row
          note: all: 83.3% by the design's own bench alone, which is what binds at a release
          note: control: 85.0% by the design's own bench alone, which is what binds at a release

with the items ``all: 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent)`` and
``control: 95 % (at least 70), 19 of 20 caught (3 others proved equivalent)``. ``mutants.csv``
lists 31, 94 and 99 as caught by ``test=window_errors``. The only failing item was the pending row,
which is removed. The same command on commit ``9b4d9f1``, without the row, gave the same figures
and survivors in 11 min 29 s::

  PASS  mutants      2 of 2 items passed, 686 s
  SIGNOFF PARTIAL fde_engine (not signed off): 5 passed; not run: gatesim, size, ...

================================ ============ ==================== ====================
item                             bar          9af4cc7              7d3e3ac, gate bench
================================ ============ ==================== ====================
mutants, all modules             26 of 30     25 (83.3%)           26 (86.7%)
mutants, control logic           14 of 20     17 (85.0%)           19 (95.0%)
lines covered                    90%          99.5%                99.5%
branches covered                 90%          98.9%                98.9%
================================ ============ ==================== ====================

A ``--release`` run counts only the main testbench, which may not reach inside the design, so the
release figures stay those of the main testbench alone: 25 of 30 (83.3%) over all modules, below
the bar, and 17 of 20 in control. The gate bench closes the mutants item of an ordinary run, not of
a release.

Survivors
^^^^^^^^^

Five survivors remain, each with its reason in the tables above: 5 (a compare whose operand never
reaches 8 to 11), 10 (the error job's valid without its reset, whose late writes are rewritten
before any read), 19 (a storage bit of the output buffer read an even number of cycles after its
write), 21 (a redundant term of the ring's take of ``L``) and 100 (the input buffer's write data
loaded in every cycle, which the SRAM writes only in the cycle after a take). None was probed again.

Not checked
^^^^^^^^^^^

- The lead of five cycles was read from the RTL, after the first runs failed by five cycles at both
  ends, and was then written into the specification. The check holds every slot to that lead, but
  cannot tell whether the lead itself was intended. A scratch copy whose gate opened at count 4
  and closed at 332 changed the symbols from window 8 of ``workload`` on, so a lead too short for
  the datapath also shows at the ports.
- No run has a window whose slot waits for the previous slot to end, that is a count of 0 due 1 to
  8 cycles after ``P`` from the previous one. The generator's rule for it is held by a unit test in
  ``tests/model/test_gate_spans.py`` only, and the spacing of every run is that of the bench data,
  which cannot change.
- ``scan_en`` is low in every run, so the gate's test enable is checked only at 0. A test enable
  stuck at 0 would pass. The shift mode is covered by the scan shift simulation alone.
- Edges before the first core reset acts (cycles 1 and 2) are not judged, because the state is
  unknown there.
- The checker judges the gate cell's own output. The clock tree behind it in the final netlist is
  not checked.
- The sign-off's gate-level simulation runs only the main testbench, so the gate bench runs on the
  netlists only in ``make check-gate`` (two runs), which needs the routed build and is not part of
  CI, and in the one pass of all ten runs above. It was not run on the netlists in Verilator.
- The testbench's ``+window_cycles`` option is refused by the gate bench, whose spans hold for the
  period of the bench data.


Draw on the patched copy of release 1.2
---------------------------------------

The restart configuration (``signoff/fde_engine_restart.toml``) draws its mutants from the patched
copy under ``build/eco/restart/src``, with the new logic in the draw, and counts the patched
testbench (twelve runs) and the gate bench. In the whole runs of commits ``27e8996`` and
``1b7a49a`` its mutants check passed, with the same draw and the same verdicts::

  PASS  mutants      2 of 2 items passed, 1662 s
          note: all: 83.3% by the design's own bench alone, which is what binds at a release

============================ ============ ==========================================
item                         bar          27e8996 and 1b7a49a
============================ ============ ==========================================
mutants, all modules         26 of 30     26 (86.7%); 25 by the main testbench alone
mutants, control logic       14 of 20     19 (95.0%)
lines covered                90%          99.5%
branches covered             90%          98.9%
============================ ============ ==========================================

Three mutants fell in the restart's logic. 4 (the sequencer's measured filter inverted, now taken
from the adaptation count) and 94 (the apply that takes staging and the restart request into
force, inverted) were caught, by ``workload`` and ``ring_reset`` in the first run and by
``updates`` in the second; the runs of a mutant go in parallel, so the run named first differs. 5 (bit 0 of the ``load_k0`` decode of
the drain job stuck at 0) was set aside by the check's rule, without proof, as a change of a RAM's
pins or word order alone. By reading the decode, it acts only while ``restart`` is in force, where
it can give the step of a word with odd ``k0`` the reset value of an even one. It was not made by
hand, so whether the run ``restart`` catches it was not seen. The five survivors are those of the
frozen RTL under new numbers (6, 11, 19, 21, 101), with the reasons above.


Draw on the token pipeline enables
----------------------------------

Commit ``cdba0f1`` adds an enable to the token pipeline of each job engine (and to the error job's
polarity bits), so that a pipeline holds still between jobs, on top of the SRAM clock gates. The
enables are new logic in the draw. On that commit the function items were run as

::

  signoff run signoff/fde_engine.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

in 14 min. Lines from the run::

  PASS  bench        16 of 16 items passed, 83 s
  PASS  coverage     3 of 3 items passed, 86 s
  FAIL  mutants      1 of 2 items passed, 686 s
          fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
          note: all: 80.0% by the design's own bench alone, which is what binds at a release
          note: control: 85.0% by the design's own bench alone, which is what binds at a release

The gate bench adds nothing over all modules. In control logic it catches two more
(``fde_tb.test=window_errors`` in ``mutants.csv``), which gives 19 of 20. The earlier figures are
those of the CI run of the function items on the RTL with the SRAM clock gates and without the
enables, which was not repeated here.

================================ ============ ===================== ==================
item                             bar          before the enables    cdba0f1
================================ ============ ===================== ==================
all modules, both testbenches    26 of 30     25 (83.3%)            24 (80.0%)
all modules, main testbench      26 of 30     24 (80.0%)            24 (80.0%)
control, both testbenches        14 of 20     not in the CI lines   19 (95.0%)
control, main testbench          14 of 20     17 (85.0%)            17 (85.0%)
lines covered                    90%          not in the CI lines   99.5%
branches covered                 90%          not in the CI lines   98.9%
bench runs, together             40 s         not in the CI lines   3.7 s, twelve runs
================================ ============ ===================== ==================

Over all modules the main testbench catches 24 of 30 before and after the enables, two below the
bar that binds at a release. Five survivors are those of the earlier draws under new numbers. One
is new and sits in an enable (1).

Survivors
^^^^^^^^^

Survivors 1, 6 and 12 were made by hand in a scratch copy of the RTL, and all twelve runs were
compared with the unchanged RTL in Verilator. Every run passed. The copy of 6 also printed every
cycle in which more than one drain token stands at a load position, and that of 12 every cycle in
which a valid bit is set during a core reset. Neither copy is kept. The check's proof decided none
of the six.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - number
     - change
     - what differs inside
     - why no port shows it
   * - 1
     - constraint job, bit 0 of ``k0`` of token 10 inverted on the hold path of the pipeline
       enable
     - The bit toggles in every cycle in which the pipeline holds, and is carried down the
       pipeline as part of an empty token once it shifts.
     - The pipeline holds only while no valid bit is set, since its enable is the OR of ``fire``
       and every valid bit. The control reads ``k0`` only under the token's own valid bit.
   * - 6
     - drain job, ``load_k0``: the last OR of the decode (position 37) takes bit 0 of the OR of
       positions 23 to 35 as 0
     - Nothing in any run. No cycle of the twelve runs had two tokens at load positions.
     - The change acts only while token 37 and a token at an odd position from 23 to 35 are
       valid together, that is for two step or energy jobs fired 2 to 14 cycles apart. The
       program fires them at least 16 cycles apart (for example offsets 179, 195, 211, 227, 243
       and 259), a slot's jobs are at least 160 cycles after those of the slot before for every
       window pattern, and a core reset clears the tokens. So ``load_k0`` never changes, with or
       without a restart, and the reset word of every step write is the intended one.
   * - 7
     - gradient job, ``n >= 8`` read as ``n >= 12`` in the operand swap of the second butterfly
     - not probed
     - The second butterfly has ``n = 8h + 4 + c``, which is never 8 to 11, so both compares
       agree for every group.
   * - 12
     - error job, ``valid`` without its reset
     - The core reset at cycle 22051 of ``core_reset`` falls in an error job, which goes on for
       11 cycles and writes into the error region of both spectrum SRAMs. No other run has a
       valid bit set during a reset.
     - The next error jobs rewrite all 16 words of the region before any read, and no job runs
       until the reset filter writes are done, 64 cycles after the reset. The polarity bits
       follow the valid bits under their new enable, so the reason of the earlier draws holds.
   * - 19
     - output buffer, bit 15 of one symbol inverted at the flop output
     - not probed
     - As survivor 19 of the draw on the streamed program. The module is unchanged.
   * - 22
     - ring side takes ``L`` while its acknowledge is high
     - not probed
     - As survivor 20 of the first draw. The module is unchanged.

Survivor 101 in control logic is the input buffer's write data loaded in every cycle, as survivor
99 of the first draw.

Survivor 6 was the likeliest to need a run, because its decode feeds the reset word of the restart.
The runs ``restart`` and ``restart_requests`` restart adaptations whose step jobs have every
``k0``, but the changed OR never receives a second token, so no sequence of windows, resets or ring
commands that the interface manual allows makes a port show it. No survivor of this draw has such
a sequence, so no run was added. The bench holds twelve runs, which is the most that the bench
check accepts, so a later run would have to go into the data of an existing one.

Not checked
^^^^^^^^^^^

- Survivors 7, 19, 22 and 101 were not made by hand on ``cdba0f1``. Their modules, or the lines
  concerned, are unchanged, and their reasons rest on reading the RTL.
- The hand copies ran in Verilator only, not in the four-state simulator.
- The argument for 6 rests on the fire offsets of the program and the slot rules of the sequencer
  as read from the RTL. Only the twelve runs were probed.
- The draw with seed 2, the netlist simulations and every item after mutants were not run.


Draw on the RTL of release 2.0
------------------------------

The second form of the token enables (commit ``a76c738``, the RTL that release 2.0 freezes) gives
the pipelines' fields an enable without a reset, so their registers and the lines that hold them
changed again, and with them the draw. The CI rehearsal of commit ``4c25541`` ran
``signoff run signoff/fde_engine.toml --only lock,design,bench,mutants`` (442 s on seven cores)::

  FAIL  mutants      2 of 3 items passed, 442 s
          fail pending/*: nothing fails under the pending row fde_engine:mutants: remove the row
          note: all: 86.7% by the design's own bench alone, which is what binds at a release
          note: control: 85.0% by the design's own bench alone, which is what binds at a release

The main testbench alone catches 26 of 30 over all modules and 17 of 20 in control, so both bars
are met as a release run counts them, and the row left the pending list. The four survivors over
all modules and the one in control are changes of earlier draws under new numbers, in lines that
the revision did not change:

======== ========================================================== ==============================
number   change                                                     reason, as above
======== ========================================================== ==============================
5        gradient job, ``n >= 8`` read as ``n >= 12``               survivor 7 of the draw on the
                                                                    token pipeline enables
11       error job, ``valid`` without its reset                     survivor 12
18       output buffer, bit 15 of one symbol inverted at the flop   survivor 19
         output
22       ring side takes ``L`` while its acknowledge is high        survivor 22
102      input buffer, write data loaded in every cycle (control)   survivor 101
======== ========================================================== ==============================

The held token bit (survivor 1) and the ``load_k0`` term (survivor 6) of the first form are not in
this draw. Neither was caught by a new run; the draw moved with the text of the pipelines. The
whole run of the release build gives the figures with the gate bench (run record Release 2.0).
None of the five was made by hand again.


Coverage in CI
--------------

The RTL is frozen (commit ``a76c738`` for release 2.0), so ``make signoff-function``, which CI
runs as part of ``make test``, now takes the coverage check with the bench and the mutants. It was
run alone on the RTL of release 2.0 (commit ``fbcecc6``) with the target's new command
``signoff run signoff/fde_engine.toml --only lock,design,bench,coverage,mutants``, in 6 min 29 s
of wall time (35 min of processor time)::

  PASS  bench        16 of 16 items passed, 23 s
  PASS  coverage     3 of 3 items passed, 30 s
          note: lines: 99.5% by the design's own bench alone, which is what binds at a release
          note: branches: 98.9% by the design's own bench alone, which is what binds at a release
  PASS  mutants      2 of 2 items passed, 387 s
          note: all: 86.7% by the design's own bench alone, which is what binds at a release
          note: control: 85.0% by the design's own bench alone, which is what binds at a release
  SIGNOFF PARTIAL fde_engine (not signed off): 5 passed; not run: gatesim, size, ...

========================  ==========  ==========================================
figure                    bar         this run
========================  ==========  ==========================================
lines covered             90%         99.48% (1,541 of 1,549)
branches covered          90%         98.91% (636 of 643)
mutants, all modules      26 of 30    26 of 30 by the main testbench alone
mutants, control          14 of 20    17 of 20 by the main testbench alone
coverage check time                   30 s
========================  ==========  ==========================================

The lines and branches not reached are the saturation arms of the lane's rounding
(``fde_lane.sv`` lines 277 to 288) and three operand selections of ``fde_operands``
(``coverage/uncovered.txt`` of the run). The survivors are the five of the draw above, under the
same numbers. The coverage check adds about 30 s to CI, whose last landing took 1,081 s, so
``make test`` stays near 18.5 minutes. The whole ``make test`` was not run here.

The same target ran again after the revision wrapper was merged (RTL of commit ``afa9914``). The
figures did not move: 99.48% of lines, 98.91% of branches, 26 of 30 and 17 of 20 by the main
testbench alone, with the same five survivors (survivor 22 now at ``fde_ring.sv`` line 129). The
wrapper has no procedure or branch of its own. This run took 11 min 26 s, the coverage check 74 s
of it and the mutants 679 s, because the machine carried a load of about 28 on 15 cores from
other runs at the time, so the first run's times are the ones to compare with CI.

CI was rehearsed three times for release 2.1, each from a clean clone with an empty HOME as
``env -i PATH="$PATH" HOME= CI=true taskset -c 8-14 bash .ci/run`` on 7 of the 15 cores, and each
passed (exit 0). No rehearsal had the machine to itself, because a release build ran beside each:

==========  ===========  ==================================================  ==========
commit      wall time    beside it                                           mutants
==========  ===========  ==================================================  ==========
fc48a06     28 min 16 s  the sign-off of the first release build             577 s
b56654a     35 min 55 s  the release run and the release build's checks       678 s
b56654a     29 min 45 s  the metal trial's sign-off of the release build     564 s
==========  ===========  ==================================================  ==========

The model tests took 4 min 46 s to 7 min 26 s of each. The time of CI alone on an idle machine
was not measured for this release.

After the document corrections of commit ``c64cfbb`` CI was rehearsed once more from a clean clone
with an empty HOME, as ``env -i PATH="$PATH" HOME= bash .ci/run`` on an idle machine with all 15
cores free. It passed (exit 0) in 12 min 38 s, of which the model tests took 2 min 32 s and the
mutants 268 s, with the same figures: 26 of 30 and 17 of 20 by the main testbench alone, 99.5% of
lines and 98.9% of branches. This is the first measured time of CI alone.
