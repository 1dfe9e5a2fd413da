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

Filtering paths for the column jobs
-----------------------------------

The fused program places at 297 cycles with six lanes, and what refuses 296 is the end of the
adaptation chain in chunk 6, where the last row jobs find no cycle::

  lanes 6 period 296, list order: no place for row_step 3 1 (refused by lane 5 245, sp 0 136, bfly 92, job start 22)

Every refusal of that job falls in chunk 6, lane 5 at offsets 217 to 289, spectrum SRAM 0 at 214
to 283 and the butterfly at 225 to 295. The chain advances about one filter a slot, and most
of it runs after the inverse (offset 187 on), because the filtering path holds the
butterfly in the first pass, in four of every five cycles of the forward transform and in 32 of
the inverse's 40 cycles. Three filtering paths that give butterfly cycles to the column jobs,
which hold no register entry, and a first pass that runs while the window arrives were built in
``model/schedule_filtering.py`` and placed with the fused jobs. Each placed program was moved
through the data run at the shortest spacing, with the three late patterns and with the five
patterns of slots without a window, and each was bit-exact. None places below 297. The fused
program at 297 was replayed in the same arrangements with this module's data run and order
checks and is bit-exact there as well. Its own tests cover the shortest spacing only.

Wide blocks
^^^^^^^^^^^

The bin products move to lanes 3 to 5 alone. A row's two fold pairs then take six cycles of
three lanes, so the block of the forward transform grows from five to six cycles and leaves the
butterfly and lanes 0 to 2 free in two consecutive cycles of every block (offsets 4 and 5 from
its first issue). The forward transform takes 122 cycles instead of 110, and the inverse starts
at 164 instead of 147.

A column job cannot use those pairs with its own timing. Each of its stages reads the four
outputs of the stage before from the butterfly history, so four issues spread over two blocks
(cycles 0, 1, 6 and 7) are followed by a stage that reads an output 14 cycles after it left,
where the history keeps eight. The paced column issues its 16 butterflies in such pairs,
inverse stage 2 in cycles 2, 3, 8 and 9 and each later stage 12 cycles on, and it is checked
against a history of 16. It reads its gradient words in block offsets 2 and 3, which only the
adapting window's spectra use, and parks its words in offsets 2 and 3 of later blocks. Two
paced columns fit the units of one forward transform, at offsets 48 and 108 of the slot. A
second one at 96 or 102 meets the first one's parked words on spectrum SRAM 1.

Placed with the fused jobs, at most one paced column a slot lands in the forward transform
(four of 16 at 302). Column ``c`` of filter ``f + 1`` overwrites the parked words that row job
``c`` of filter ``f`` reads, and the row jobs cannot run under the wide blocks, where lane 5 and
the coefficient port serve the bin stage. The column is therefore ready only after the
previous slot's tail, and the tail is 17 cycles shorter. With eight-cycle blocks (products in
six cycles, four free) the compact columns fit without a deeper history, 13 of 16 start inside
the filtering path, and the forward transform takes 152 cycles, which costs more than it gives.

Inverse with gaps
^^^^^^^^^^^^^^^^^

The inverse sub-transforms keep register block 0 and run at issue cycles 4, 12, 36 and 44
(stage 2) and 16, 24, 48 and 56 (stage 3), so that a compact column with forward depth 4 fits
around each pair of them, with its bursts at -2, 6, 18 and 26. The inverse then spans 65 cycles
instead of 45, for room for two columns a slot against the eight butterfly cycles it left
before, and latency rises by 16 cycles. Only the second pair of gaps is usable. A column in the
first reads its gradient words in offsets 141 to 144, and the forward transform writes its last
radix-2 words in offset 144 (``sp 1 is busy in cycle 144``). The placement put four columns at
offset 173, in the second pair.

Results
^^^^^^^

The smallest period of each path was found with ``--search``, which tries every placement
order of the fused program at every period of the range, downward::

  python3 -m model.schedule_filtering --period 302 --strategy 1 --check
  python3 -m model.schedule_filtering --block 8 --period 315 --strategy 0 --check
  python3 -m model.schedule_filtering --layout gapped --period 311 --strategy 1 --check
  python3 -m model.schedule_filtering --layout early --period 300 --strategy 1 --check
  python3 -m model.schedule_filtering --layout wide_early --period 302 --strategy 1 --check
  python3 -m model.schedule_filtering --search 296 303

============================ ======= ======= ======== ======== ======== ===== ============
filtering path               ``P``   slot    latency  latency  latency  ``E`` columns in
                                     length  shortest late     behind E       the path
============================ ======= ======= ======== ======== ======== ===== ============
fused, five-cycle blocks     297     310     211      224      366      142   0
wide blocks of six cycles    302     317     228      243      482      48    9
wide blocks of eight cycles  315     330     258      273      503      70    13
inverse with gaps            311     326     227      242      396      142   7
============================ ======= ======= ======== ======== ======== ===== ============

Latency is in cycles from the last sample, and ``E`` is the first offset of a slot without a
window. "Columns in the path" counts the column jobs that start inside the forward transform or
the inverse. No order places any period from 296 to 301 with six-cycle blocks, from 311 to 314
with eight-cycle blocks or from 305 to 310 with the inverse with gaps. What refuses the period
below each figure, in the order that gave the figure:

============================ ====== ================ =================================================
filtering path               ``P``  job              refusals (unit, count, chunk and offsets)
============================ ====== ================ =================================================
wide blocks of six cycles    301    ``row_step 3 1`` sp 0 1942 (chunks 5 and 6, 17 to 300), lane 5 898
                                                     (chunk 6, 53 to 293), bfly 505, slot without a
                                                     window 289 (chunk 6, 0 to 16)
wide blocks of eight cycles  314    ``energy 3``     bfly 60 (chunk 6, 299 to 313), rf_rd 7 4, coef 4
inverse with gaps            310    ``row_step 3 0`` lane 5 95 (chunk 6, 250 to 301), sp 0 88 (241 to
                                                     280), bfly 50 (253 to 309), coef 10
============================ ====== ================ =================================================

A refusal names the first busy unit in the event order of the job, so the spectrum SRAM that a
row job reads in its first cycle is counted ahead of the lane and the butterfly that it would
also have met.

Busy cycles per window at 302 with wide blocks, over the second period: butterfly 186 (61.6%),
each spectrum SRAM 154 (51.0%), lanes 0 and 1 113.1 (37.5%), lanes 3 and 4 112 (37.1%), lane 2
109.1 (36.1%), lane 5 100 (33.1%), coefficient SRAM 88 (29.1%). No unit is full. The binding
units are those of the last row jobs, spectrum SRAM 0 for the parked words and lane 5 for the
drain, in the last slot before chunk 7.

Variants refused
^^^^^^^^^^^^^^^^

- Wide blocks for two sub-transforms only (``k0`` 0 and 1, or 2 and 3) cost 8 cycles in place
  of 12, but the operation itself is refused at the seam, where the radix-2 words of the last
  wide group meet the stage-1 reads of the next blocks (``sp 1 used twice in cycle 103`` and
  ``sp 0 used twice in cycle 97``). The write cycles were not placed again.
- Wide blocks for ``k0 = 3`` alone place the operation, and six of the ten placement orders
  place nothing at 296 or 300. The other four were not tried.
- Paced columns alone, with the compact ones withdrawn, place at none of 280, 285, 290, 296,
  300 and 310 in any order.
- At five lanes the products on lanes 3 and 4 need eight cycles a block and the x row at
  history depth 8, which the block plan refuses (``the streamed bin stage does not fit the
  history at 5 lanes``). It was not tried with a deeper history for the products.

At five lanes, where the fused program gives 315, the first pass with the arrival places at
317 (list order, bit-exact in the same data runs, latency 211, 221 and 395 cycles, slot length
327) and at nothing from 312 to 316, and the inverse with gaps places at nothing from 314 to
320. At 316 the first pass with the arrival is refused on ``row_step 3 1`` (sp 0 2044, bfly
592, lane 4 490), the last lane at five lanes taking the drain::

  python3 -m model.schedule_filtering --lanes 5 --layout early --period 317 --strategy 1 --check
  python3 -m model.schedule_filtering --lanes 5 --layout gapped --search 314 320

First pass with the arrival
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The stage-1 butterfly of ``n = 4b + c`` can issue once sample ``48 + n`` is in. With the groups of
``h = 0`` ahead of those of ``h = 1`` the first pass starts at offset -17, where its first
group reads the word of sample 52 in the cycle after it lands, and the forward transform starts
at 23. The capture in the checker writes each input buffer word when its later sample arrives.
Every later operation moves 17 cycles earlier, and so does latency. The slot keeps the same
pattern of busy units, turned by 17 cycles, so the free butterfly cycles of a period do not
change, and the placement does not improve:

============================= ======= ======= ======== ======== ======== =====
filtering path                ``P``   slot    latency  latency  latency  ``E``
                                      length  shortest late     behind E
============================= ======= ======= ======== ======== ======== =====
first pass with the arrival   300     313     194      207      369      125
the same with wide blocks     302     317     211      226      482      31
============================= ======= ======= ======== ======== ======== =====

Both are bit-exact in the same data runs. Nothing places at 297 to 299 beside the five-cycle
blocks, in any order. At 299 the refusal is again the last filter's row jobs (``row_step 3 1``,
sp 0 2353 in chunks 5 and 6, bfly 741, lane 5 388, coef 115). The wide blocks with this first
pass place nothing at 296 or 299 in any order.

The slot length is counted from the first pass here (313 where the jobs end at offset 296),
because a window that arrives a few cycles late would otherwise start its first pass under
the previous slot's last jobs, at offsets the placement never checked. Before that rule the
late arrangements of the data run coincided with the shortest spacing. A replay with window 4
late by 1 to 17 cycles found no conflict in the 300-cycle program, so the rule is kept as a
bound, not as a fix of a seen failure.

A first pass ahead of the last sample also meets the window input. ``win_valid`` may go low
inside a window (interface manual, Window input), and such a pause after the first pass has
started would leave it reading words that have not arrived. The sequencer would have to start
the pass only once sample 52 is in and then count the slot from there, or the distributor would
have to send the last samples of a window without a pause. Neither is modeled.

RTL changes
^^^^^^^^^^^

None was made. The fused structure is not built in the RTL either, and these come on top of
its changes. Sizes are estimates from flip-flop counts, not synthesized.

- Six-cycle wide blocks: the butterfly history grows from 8 to 16 entries of four 24-bit
  outputs. That is 768 flip-flops (about 224 um^2 at 0.2916 um^2 each) and operand
  multiplexers of twice the inputs, roughly 400 um^2 in all, or about 1.8 points of starting
  utilization at the rate of the interleaved estimate (620 um^2 for 2.7 points). The block
  counter of the forward transform runs to 6, and the product table (``bin_slot``) uses lanes
  3 to 5 only, so the bin-product operand paths of lanes 0 to 2 go away. The column job gets
  the paced issue and park pattern beside its compact one.
- Eight-cycle wide blocks: the block counter runs to 8 and the product table changes. No
  history change.
- Inverse with gaps: four start offsets of the inverse sub-transforms in the sequencer in
  place of one start every eight cycles.
- First pass with the arrival: the first pass starts from a count of arrived samples instead of
  the slot start, the group order of its address generator changes, and the input buffer is
  read in the bank that is still being written.

Tests
^^^^^

``tests/schedule/test_filtering.py`` holds the six-cycle program at 302 to its placement, the
data run with late slots and slots without a window, latency and chunk 7. Its bad inputs, each
seen refused:

===================================================== ==================================================
bad input                                             outcome
===================================================== ==================================================
paced column with a history of 8 or of 14             refused, "used 8 cycles after it left" and "used
                                                      14 cycles after it left"
paced column one cycle off its block                  refused, forward transform and column both use
                                                      the swap register
paced column in the slot of the adapting window       refused, both use spectrum SRAM 1, where the
                                                      window's spectra are written
first pass with the arrival one cycle earlier (-18)   refused, reads input buffer address 52 before it
                                                      is written
===================================================== ==================================================

Not checked: the RTL, the engine simulation, the testbench, placed timing, five lanes with a
deeper history, and a pause of ``win_valid`` under the first pass with the arrival. The
searches cover the ranges given above, so 300, 302, 311 and 315 are the smallest periods found,
not proven minima.

Not built
---------

Neither of the two new structures is built. Both keep the streamed filtering path, and both stop
where it leaves the adaptation too few cycles (the four filtering paths above, tried with the fused
jobs, do not place below 297): the first pass holds the butterfly in offsets 0 to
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
