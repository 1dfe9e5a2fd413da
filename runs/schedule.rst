Schedule
========

The schedule is produced and checked in the model. ``model/schedule.py`` builds every operation
of the program as per-cycle claims of units (butterfly, each lane and twiddle ROM, each
register-file port, each SRAM port, the capture, fold and history registers), reads and writes of
tagged register entries and memory words, and read-modify-writes of coefficient words, and its
timeline refuses any conflict. ``model/schedule_overlap.py`` places the jobs of a period as a modulo
schedule, and with ``--check`` moves 16 windows (two adapting periods, step size 3000, radius
squared 30000, threshold 200) through the same timeline against the reference model: every symbol,
the accumulators, the active set, the energies and the active length. The built program is
``BUILT`` in that file, and ``--emit`` writes the sequencer's package from it.

Result
------

The engine is built with the streamed structure at six lanes::

  python3 -m model.schedule_overlap --lanes 6 --structure streamed --period 312 --check

=======================================================  =============
figure                                                   six lanes
=======================================================  =============
window period ``P``                                      312 cycles
slot length                                              320 cycles
first offset of a slot without a window ``E``            132
latency at the shortest spacing, isolated window         211 cycles
latency of a window that waits for the previous slot     219 cycles
latency of a window behind a slot without a window       399 cycles
data check                                               bit-exact
=======================================================  =============

The 256-cycle target is missed by 56 cycles, and the chip needs ``2P = 624`` engines. The filtering
operations start at offsets 0 (first pass), 40 (forward transform with the bin stage, 110 cycles)
and 147 (inverse sub-transforms). The adaptation's 90 jobs fall at offsets 132 to 310 of the eight
slots of a period, the rounding in slot ``8p + 7`` from offset 137.

Five structures
---------------

Five structurally different programs were placed in full in the checker, each bit-exact against
the model at the period given.

=========================  ======  ======  ======  ======  ==========================================
structure                  3       4       5       6       binding
                           lanes   lanes   lanes   lanes
=========================  ======  ======  ======  ======  ==========================================
phased, slot order         440     376     376     376     filtering path holds about 240 cycles of
                                                           each slot; jobs only in the slot's tail
phased, modulo placement   424     362     362     362     the same filtering path; the adaptation
                                                           chain advances in P - 240 cycles a slot
streamed, modulo           --      --      330     312     the adaptation chain advances in about
placement                                                  120 cycles a slot beside the filtering
                                                           path's 190
interleaved stages         --      --      327     310     the adaptation chain in two register
                                                           blocks, outside offsets 47 to 130 where
                                                           the forward transform holds them
fused constraint           --      --      315     297     the adaptation chain in the butterfly
transform                                                  cycles that the filtering path leaves,
                                                           about P - 171 a slot
=========================  ======  ======  ======  ======  ==========================================

*Phased, slot order* is the third layout's program (``python3 -m model.schedule --lanes 4``):
first pass, forward sub-transforms through the spectrum SRAMs, bin stage, inverse, and the 90
adaptation jobs packed in slot order into the tails of the eight slots. Latency at four lanes
260, 282 and 500 cycles; slot length 398.

*Phased, modulo placement* keeps every operation and places the jobs by list scheduling: any
order their data allows, under the filtering path where the units permit, past the next slot's
start (``python3 -m model.schedule_overlap --lanes 4``). At 362: slot length 375, latency 260, 273
and 435 cycles. Below 361 the rounding finds no cycle on the coefficient port. The first pass
holds both spectrum SRAMs and the butterfly, the forward sub-transforms the SRAMs, butterfly and
twiddle lanes, the bin stage all lanes for 64 cycles and the inverse the butterfly, so almost no
job fits under the filtering path.

*Streamed, modulo placement* runs the forward sub-transforms and the bin stage as one operation
(specification, Forward transform and bin stage) and places the jobs as above. The spectra never
pass through the spectrum SRAMs, so their traffic drops from 214 to 154 cycles a window, and the
forward path with the bin stage takes 110 cycles where the phased path took 154. The step jobs
take both bins of a word in one cycle on lanes 4 and 5. At five lanes the products need six-cycle
blocks: ``P = 330``, slot length 343, latency 228, 241 and 403 cycles. At four lanes a block of
seven cycles would need stage 3 issued ahead of stage 2, which the checker's operation does not
build, and at three lanes the products outlast the history, which the checker refuses. The
programs were found by searching P upward from 300 with four placement orders (earliest ready
job, list order, longest chain within 8 or 32 cycles); 309 to 311 at six lanes were not completed
by every order, so 312 is the smallest period found, not a proven minimum.

Chunk 7 holds only the rounding
-------------------------------

Chunk 7 runs only in the slot of window ``8p + 7``, so a job of the update placed there waits for
that window, and is lost when the windows stop before it, although the accumulators, the energy
profile and ``L`` of an adaptation must be complete even if no further window arrives. The modulo
placement did not refuse such a job. It now refuses any chunk-7 job but the rounding
(``check_last_chunk``, with a test that moves ``energy 3`` into chunk 7 and is refused). The built
program at six lanes has no other job in chunk 7 and places unchanged. Three figures of the table
above were placed with an energy job in chunk 7 and are replaced: the phased modulo programs of
four to six lanes (361, ``energy 3`` at offset 228 of chunk 7; now 362) and the streamed program
at five lanes (329, ``energy 3`` at offset 196; now 330). Each new figure is the first period of
``--search`` that places under the rule, and each was moved through the data run bit-exact
(``--check``). The three-lane phased program at 424 places with the longest-chain orders, which
put no job but the rounding in chunk 7.

Interleaved stages
------------------

The fourth structure keeps the streamed filtering path and changes how the adaptation is run.
Every job that contains a 16-point sub-transform is split at its stage boundaries, and each
stage is a program entry with its own chunk and offset:

================= ====================================================================
job               stages
================= ====================================================================
error transform   stage 2 from the error words, stage 3 into the error spectrum
constraint        stage 2, stage 3, then the lag mask with forward stage 1
step              stage 2, stage 3, then the drain into the accumulators
energy            stage 2, stage 3, then the drain into the energies and the tail
================= ====================================================================

Between two stages the values stay in the job's register block, and the entry tags of the
checker hold them there. The block (entries 0 to 15 or 16 to 31) is chosen when the job is
placed. The gradient, energy pass, error and rounding jobs stay whole. The tail store holds two
copies, each with its own written-since-reset flag, so the energy jobs of period ``p`` write one
while the constraint jobs of ``p`` read the other, and the energy transform goes first in the
period. The new active length is loaded by the first rounding job, after the last constraint job
of the period. The program has 166 entries against 90.

The programs at six and five lanes::

  python3 -m model.schedule_overlap --lanes 6 --structure interleaved --period 310 --strategy 1 --check
  python3 -m model.schedule_overlap --lanes 5 --structure interleaved --period 327 --strategy 1 --check

=======================================================  =============  =============
figure                                                   five lanes     six lanes
=======================================================  =============  =============
window period ``P``                                      327 cycles     310 cycles
slot length                                              345 cycles     320 cycles
first offset of a slot without a window ``E``            140            9
latency at the shortest spacing, isolated window         228 cycles     211 cycles
latency of a window that waits for the previous slot     246 cycles     221 cycles
latency of a window behind a slot without a window       415 cycles     512 cycles
data check, shortest spacing, three late patterns and    bit-exact      bit-exact
five patterns of slots without a window
=======================================================  =============  =============

Busy cycles per window at six lanes and ``P = 310``, over the second period of the run. The work is
the same as in the streamed program, so only the utilization changes: butterfly 186 (60.0%), each
spectrum SRAM 154 (49.7%), lanes 0 and 1 145.1 (46.8%), lane 2 125.1 (40.4%), lane 4 96 (31.0%),
coefficient SRAM 88 (28.4%), lane 3 80 (25.8%), lane 5 68 (21.9%), register-file write ports 376
of 1,240 (30.3%) and read ports 376 of 2,480 (15.2%). The inverse sub-transforms take the
butterfly in 32 of their 40 cycles.

What binds is the adaptation chain in the register file, as before. Offsets 47 to 130 of every
slot hold all 32 entries for the forward transform, and offsets 0 to 46 admit only what runs on
from the previous slot, so the chain runs in about ``P - 131`` cycles of each slot. Placed alone,
with no window beside it but the adapting one, it takes 957 cycles from the error job to its last
drain (``--alone``), against about 875 that a 256-cycle period would offer.

Review fixes
^^^^^^^^^^^^

The first program of this structure placed at 301 cycles with six lanes and 317 with five. Its
data run covered the shortest spacing and late slots only, never a slot without a window. The
review of the plan (design review, Fourth review) found that a stage carried from chunk 6 into
chunk 7 is lost when the windows of a period arrive after chunks 1 to 6 have run in slots without
a window. The 301-cycle program had such a stage, the drain of step job (3, 1) at offset 6 of
chunk 7. The checker now plays five arrangements of slots without a window in the order checks
and the data run (chunks 1 to 6 all without a window, chunk 1 alone, chunk 6 alone, chunks 1, 3
and 5, and chunks 2, 4 and 6), so every chunk 1 to 6 runs at least once in such a slot, and the
windows left over after chunk 6 run no chunk. Each such slot reaches its count ``E`` at the later
of the previous slot's end and ``P + E`` after its start, and a window that arrives during it
starts its slot ``P`` after that slot's offset 0. Replayed in these arrangements, the 301-cycle
program fails every one of them::

  chunks 1 to 6 without a window: step p0 f3 j1 drain reads rf 16 in cycle 3937 expecting
  (('step', 0, 3, 1), 's3', 0, 0) but it holds (('fsub', 6, 1, 3), 's2', 0, 0)

The block was overwritten by the forward transform of window 6, in a slot that ran no chunk. The
placement now keeps every stage of a job begun in chunks 0 to 6 within chunk 6, and the checker
refuses a chunk-7 entry of any job but the rounding. It also refuses a program whose latency
bound exceeds 512 cycles, where the report alone printed it before.

Two rules were added to the checker's data model. The active length is a register that the
first rounding job loads, and the mask of each constraint job reads it with the period's tag, so
a length that takes effect before the last constraint job of its period fails the tag check. Each
tail copy has its own flag, and a constraint job uses the copy only when the flag is set. The
checker models a core reset by the state it leaves, with both flags clear and stale lags in the
copies.

These tests were added to ``tests/schedule/test_interleave.py`` and each was seen to fail on its
bad input:

===================================================== ==================================================
bad input                                             outcome
===================================================== ==================================================
count of a slot without a window one past ``E``       the entries at ``E`` never fire; data run fails
a drain entry in chunk 7                              refused, "chunk 7: step 3 1 drain"
a drain carried into chunk 7 behind slots without a   tag check fails on the register block
window (three stages placed by hand)
``L`` of period 1 loaded when the energy jobs of      tag check fails, "reads length ... expecting
period 0 end                                          ('L', 0)"
``L = 8`` in force for period 0, where the model      accumulators differ
opens the window fully
stale lags in tail copy 1 with its flag set (one      accumulators of filters 1 and 3 differ; with the
flag for both copies)                                 flag clear, bit-exact
an entry of chunk 3 moved to offset 0                 refused, latency 521 cycles exceeds 512
===================================================== ==================================================

With the new rules each period was tried with the four placement orders, as ``--search`` does.
At six lanes nothing places from 296 to 309, and 310 to 313, 319, 325, 331 and 340 place (331 in
the earliest-ready order, the others in list order). At five lanes nothing places from 312 to 326,
and list order places 327, 328, 329 and 341. The other periods above 313 and 329 were not tried.
The refusals at six lanes from 301 to 309 fall on the jobs of filter 3, for example::

  lanes 6 period 309 strategy 1: no place for step 3 3 (refused by data order 1936, bfly 260, coef 92, rf_rd 6 80)

The chunk-7 rule therefore costs 9 cycles at six lanes and 10 at five. The length register, the tail flags, the rule for ``E`` and the latency check cost
nothing: the 301-cycle program passes its data runs with the first two, and its ``E`` was already
the least entry offset of chunks 1 to 6.

At six lanes ``E = 9`` equals ``P - 301``, the least offset that keeps the latency behind a slot
without a window at 512, and three entries are carried into the next chunk: the drain of step job
(0, 0) at offset 9 and the stage 3 and drain of step job (0, 1) at 32 and 38, all in chunk 3. At
five lanes no stage is carried, and every entry of chunks 1 to 6 lies at offset 140 or later.

Building the interleaved program would need these RTL changes. None was made, and the sizes are
estimates, not synthesized:

- ``fde_program_pkg``: 166 job entries instead of 90, each with a stage field (2 bits) and a
  register block bit, and the emitter extended to write them. The sequencer's job pointer widens
  from 7 to 8 bits.
- ``fde_sequencer``: a fired entry starts one stage of a job, with its block, in place of the
  whole job, and the first rounding job loads ``L`` from its holding register.
- ``fde_job_constraint`` and ``fde_job_drain``: one start per stage, with the register block
  carried in the stage's token instead of ``k0[0]``, in place of the fixed distances between the
  stages of a job. The energy drain reads its stage-1 words from words 0 to 15.
- ``fde_job_transform``: the error transform's two stages start separately and take the block from
  the entry. The inverse sub-transforms keep block 0 and their fixed timing.
- ``fde_job_energy_pass``: stage-1 words into words 0 to 15.
- ``fde_tail_store``: a second copy of the 32 lags, of the filter index and of the
  written-since-reset flag, written in period ``p`` into copy ``p mod 2`` and read from copy
  ``(p - 1) mod 2``.

The plan (Schedule with interleaved stages, Hardware and area) estimates the additions at about
3,000 cells and 620 um^2, which would take the first placement in the fixed outline from 47.57% to
about 50.3%.

Not checked for this structure: the RTL, the engine simulation, the testbench, placed timing and a
core reset in the middle of a run (the checker starts from the state a reset leaves).

Fused constraint transform
--------------------------

The fifth structure, the fused program, keeps the streamed filtering path and replaces the constraint and step
jobs of each filter by four column jobs and four row jobs. A column job takes inverse
sub-transform ``k0`` of the gradient, runs its stages 2 and 3, applies the lag mask and the
stored tail, and runs stages 1 and 2 of the forward transform for column ``c = k0``. Row
``k1`` of inverse stage 3 gives lags ``k0 + 4 k1 + 16 k2``, which are exactly the four inputs
of forward stage-1 butterfly ``(b, c) = (k1, k0)``. Every stage after the first therefore
takes its operands from the butterfly history, and the job holds no register-file entry.
The issues of a column fall in four bursts of four cycles at offsets 2, 10, 22 and 30, and
forward stage 1 takes its row at history depth 7, so two columns 16 cycles apart fill every
butterfly cycle.

The forward stage-2 results of one column are parked in the spectrum SRAMs with rows ``2h``
and ``2h + 1`` of one forward ``k0`` in one word, so every word is written whole from one
issue. A row job reads the parked words of one forward ``k0`` into the capture and hold
registers of both SRAMs, runs forward stage 3 two rows at a time and drains each row into two
accumulator read-modify-writes through the last lane.

=================== =========== ============== ============= ============== ========
job                 butterfly   spectrum SRAM  coefficient   register       length
                    cycles      cycles         port cycles   entries
=================== =========== ============== ============= ============== ========
column              16          8              0             none           40
row                 4           4              16            none           28
constraint (built)  12          8              0             16, 16 cycles  31
step (built)        8           4              16            16, 26 cycles  35
=================== =========== ============== ============= ============== ========

Five further changes are placed with it. The error transform takes stage 3 from the history
(20 cycles, no register entries). A gradient group forms ``b = h`` and ``h + 2`` on lanes 3
and 4, whose error words lie in different SRAMs, so a group takes five SRAM cycles instead of
six. The gradient and parked words of odd filters are stored transposed, so the next filter's
gradient group ``c`` and column ``c`` overwrite only the words that column ``c`` and row job
``c`` of this filter have read. The tail store holds one half for each period parity, so the
energy jobs no longer wait for the last column. The rounding jobs are grouped by forward
``k0``, so each follows one row job of the last filter.

Result
^^^^^^

Both programs were placed by ``model/schedule_fused.py`` and moved 16 windows (two adapting
periods) through the timeline bit-exact against the reference model::

  python3 -m model.schedule_fused --lanes 6 --period 297 --strategy 1 --check
  python3 -m model.schedule_fused --lanes 5 --period 315 --strategy 1 --check

=========================================================  ==========  ==========
figure                                                     six lanes   five lanes
=========================================================  ==========  ==========
window period ``P``                                        297         315
slot length                                                310         330
first offset of a slot without a window ``E``              142         150
latency at the shortest spacing, isolated window           211         228
latency of a window that waits for the previous slot       224         243
latency of a window behind a slot without a window         366         393
data check                                                 bit-exact   bit-exact
=========================================================  ==========  ==========

The streamed program needs 312 cycles at six lanes and 330 at five. Both placements start only the rounding in chunk
7. At six lanes 294, 295 and 296 fail in all ten placement orders, and at five lanes 313 and
314, so 297 and 315 are the smallest periods found, not proven minima. The 256-cycle target is
still missed, by 41 cycles.

Busy cycles per window at six lanes and ``P = 297``, over the second period:

=============================== =============== ===========
unit                            busy cycles     utilization
=============================== =============== ===========
butterfly                       186             62.6%
spectrum SRAM, each             154             51.9%
lanes 0 and 1                   129             43.5%
lane 2                          125             42.1%
lanes 3 and 4                   96              32.3%
coefficient SRAM                88              29.6%
lane 5                          84              28.3%
register-file write ports       240 of 1,188    20.2%
register-file read ports        240 of 2,376    10.1%
=============================== =============== ===========

Binding unit
^^^^^^^^^^^^

No unit is full. Below 297 the adaptation chain does not reach the end of chunk 6, and chunk 7
may hold only the rounding because it runs only when window ``8p + 7`` arrives. At
``P = 296`` in the order that places 297, the last column of the last filter parks at offset
216 of chunk 6. Its four row jobs and the four energy jobs each hold lane 5 and the
coefficient port for 16 cycles, and the second row job finds no start before the first pass
of window ``8p + 7``, refused by lane 5 (245 times), spectrum SRAM 0 (136) and the butterfly
(92). The chain is long because a filter still takes about 1.3 slots. Each slot leaves the
adaptation about ``P - 171`` butterfly cycles (offsets 131 to 146 and 187 to ``P``), and a
filter needs 96 (columns 64, rows 16, gradient 16) in a chain of gradient, columns and rows.
Reaching 256 needs the filtering path to leave a larger part of each slot, for example the
first pass of the next window in the free butterfly cycle of each block.

RTL changes
^^^^^^^^^^^

The fused program would need the following, with sizes estimated by counting multiplexers
and flops, not by synthesis:

- an operand path from the butterfly history to butterfly input 0 and a free choice of depth
  and output on lanes 0 to 2, with the lag mask and the registered tail on those operands
  (about 3,000 cells);
- the hold registers of both SRAMs as operands of the butterfly and lanes 0 to 2 (row jobs),
  and as the error operand of the gradient;
- gradient products from lanes 3 and 4 into write ports 0 and 1, and step products on the last
  lane from the history with the step hold register;
- a second half of the tail store selected by period parity (768 flops, about 1,000 cells);
- job kinds column, row and error transform in the sequencer with their address generators,
  the transposed word order of odd filters, rounding words by forward ``k0``, and the
  90-entry job table from the fused program. Read port 6 carries no work in this program.

Together this is roughly 4,000 to 5,000 cells, about 8% of the block.

Not checked: the RTL, the directed engine simulation and the testbench, which all run the
built program at 312. The checker counts a read of the butterfly history as free, so the
number of history operands per cycle is limited only by the RTL list above. Its tail jobs are
not held to the checker's tail-order check, so the two halves of the tail store are guarded by
the data tags of the bit-exact run alone. This structure has had no design review.

Not built
---------

Neither of the two new structures is built. Both keep the streamed filtering path, and both stop
where it leaves the adaptation too few cycles: the first pass holds the butterfly in offsets 0 to
31 of every slot, the forward transform with the bin stage all 32 register entries in 47 to 130
and the butterfly four cycles in five, and the inverse the butterfly again in 147 to 186. Neither
reaches 256, and the period they gain does not pay for their hardware. The chip needs ``2P``
engines, so the engine area of the receiver scales with ``2P`` times the engine's area:

========================  ======  =======  ===============  ===================================
program                   ``P``   engines  added cells      engine area of the receiver
                                           (estimate)       against the built program
========================  ======  =======  ===============  ===================================
streamed (built)          312     624      --               1.00
interleaved stages        310     620      about 3,000      about 1.05
fused constraint          297     594      4,000 to 5,000   about 1.03 to 1.04
========================  ======  =======  ===============  ===================================

The added cells are counted from multiplexers and flops in each section above, not synthesized,
against the 51,622 cells of the present synthesis. Reaching 256 needs a filtering path that
leaves the adaptation a larger part of each slot, not a denser adaptation.

Busy cycles
-----------

Busy cycles per window at six lanes and ``P = 312``, over the second period of the run:

=============================== =============== ===========
unit                            busy cycles     utilization
=============================== =============== ===========
butterfly                       186             59.6%
spectrum SRAM, each             154             49.4%
lanes 0 and 1                   145             46.5%
lane 2                          125             40.1%
lane 4                          96              30.8%
coefficient SRAM                88              28.2%
lane 3                          80              25.6%
lane 5                          68              21.8%
register-file write ports       376 of 1,248    30.1%
register-file read ports        376 of 2,496    15.1%
input buffer reads              32              10.3%
=============================== =============== ===========

No unit is full. What binds is the order of the work: every adaptation job needs the register file
and the butterfly, which the filtering path holds from offset 0 to about 190, and the adaptation
is a chain through shared scratch regions (error, then gradient, constraint and step of each
filter, then energy and rounding) that must finish within its period. Reaching 256 needs the
adaptation jobs interleaved with the filtering path cycle by cycle. One step, reasoned and not
placed, is the next window's first pass in the butterfly cycle that each block of the streamed
operation leaves free.

Checks of the checker
---------------------

The checker's tests (``make test-model``) include programs that must fail: a first pass ahead of
its samples, a missing error transform, interleaved read-modify-writes, a tail written before its
reads, a busy port, a later chunk ahead of an earlier one, a five-lane streamed block outlasting
the history, and the streamed program with one bank of radix-2 registers (refused for data
order). The package test holds ``rtl/fde_program_pkg.sv`` to the emitter's output.

RTL against the schedule
------------------------

``tests/schedule/run_engine.sh`` builds the whole engine with Verilator and plays windows against
the reference model: every symbol, the 64 coefficient words at the end and the active length. On
the streamed RTL at six lanes it passes with 16, 40 and 64 windows at the shortest spacing
(latency 211), and with 40 windows at spacings of 313, 400, 500, 700 and 1,000, where slots
without a window run between windows. Before a slot without a window was held to ``P + E`` after
the previous slot, the run at 700 lost accumulator updates of filters 0 and 1.

Not checked here: the top-level testbench, placed timing and the layout.
