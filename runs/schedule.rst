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

Four structures
---------------

Four structurally different programs were placed in full in the checker, each bit-exact against
the model at the period given.

=========================  ======  ======  ======  ======  ==========================================
structure                  3       4       5       6       binding
                           lanes   lanes   lanes   lanes
=========================  ======  ======  ======  ======  ==========================================
phased, slot order         440     376     376     376     filtering path holds about 240 cycles of
                                                           each slot; jobs only in the slot's tail
phased, modulo placement   424     361     361     361     the same filtering path; the adaptation
                                                           chain advances in P - 240 cycles a slot
streamed, modulo           --      --      329     312     the adaptation chain advances in about
placement                                                  120 cycles a slot beside the filtering
                                                           path's 190
interleaved stages         --      --      317     301     the adaptation chain in two register
                                                           blocks, outside offsets 0 to 131 where
                                                           the filtering path holds them
=========================  ======  ======  ======  ======  ==========================================

*Phased, slot order* is the third layout's program (``python3 -m model.schedule --lanes 4``):
first pass, forward sub-transforms through the spectrum SRAMs, bin stage, inverse, and the 90
adaptation jobs packed in slot order into the tails of the eight slots. Latency at four lanes
260, 282 and 500 cycles; slot length 398.

*Phased, modulo placement* keeps every operation and places the jobs by list scheduling: any
order their data allows, under the filtering path where the units permit, past the next slot's
start (``python3 -m model.schedule_overlap --lanes 4``). At 361: slot length 376, latency 260, 275
and 449 cycles. Below 361 the rounding finds no cycle on the coefficient port. The first pass
holds both spectrum SRAMs and the butterfly, the forward sub-transforms the SRAMs, butterfly and
twiddle lanes, the bin stage all lanes for 64 cycles and the inverse the butterfly, so almost no
job fits under the filtering path.

*Streamed, modulo placement* runs the forward sub-transforms and the bin stage as one operation
(specification, Forward transform and bin stage) and places the jobs as above. The spectra never
pass through the spectrum SRAMs, so their traffic drops from 214 to 154 cycles a window, and the
forward path with the bin stage takes 110 cycles where the phased path took 154. The step jobs
take both bins of a word in one cycle on lanes 4 and 5. At five lanes the products need six-cycle
blocks: ``P = 329``, slot length 344, latency 228, 243 and 417 cycles. At four lanes a block of
seven cycles would need stage 3 issued ahead of stage 2, which the checker's operation does not
build, and at three lanes the products outlast the history, which the checker refuses. The
programs were found by searching P upward from 300 with four placement orders (earliest ready
job, list order, longest chain within 8 or 32 cycles); 309 to 311 at six lanes were not completed
by every order, so 312 is the smallest period found, not a proven minimum.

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
placed, and a later stage may start up to 48 cycles after the one before, in the same or the
next chunk. The gradient, energy pass, error and rounding jobs stay whole. The tail store holds
two copies, so the energy jobs of period ``p`` write one while the constraint jobs of ``p`` read
the other, and the energy transform goes first in the period. Its stage-1 words use spectrum
words 0 to 15, which are free in the slot of the adapting window. The program has 166 entries
against 90.

A stage that carries its block into the next chunk must keep it when the next slot starts late,
once the previous one has ended. The checker therefore repeats the data run with every slot
late, with every other slot late and with slots 3, 4, 9 and 12 late, and the placement runs the
order checks on the same three arrangements before it accepts a program.

The programs at six and five lanes::

  python3 -m model.schedule_overlap --lanes 6 --structure interleaved --period 301 --strategy 0 --check
  python3 -m model.schedule_overlap --lanes 5 --structure interleaved --period 317 --strategy 1 --check

=======================================================  =============  =============
figure                                                   five lanes     six lanes
=======================================================  =============  =============
window period ``P``                                      317 cycles     301 cycles
slot length                                              329 cycles     312 cycles
first offset of a slot without a window ``E``            33             8
latency at the shortest spacing, isolated window         228 cycles     211 cycles
latency of a window that waits for the previous slot     240 cycles     222 cycles
latency of a window behind a slot without a window       512 cycles     504 cycles
data check, shortest spacing and three late patterns     bit-exact      bit-exact
=======================================================  =============  =============

The periods come from the downward search, which tries each period with the four placement orders
until one places (``--structure interleaved --search 296 312 1`` at six lanes, ``--search 316 330
1`` and ``--search 306 315 1`` at five). At six lanes every period from 301 to 312 places and none
from 296 to 300, and at five lanes every period from 317 to 330 and none from 306 to 316. No single
order gives them all: at six lanes list order places 304 to 312 and the earliest ready job 301 to
303. At 256 no order places the program (``--period 256``). Three and four lanes do not place,
because the streamed bin stage does not fit the history there.

Four jobs carry a register block into the next chunk in the six-lane program. Step jobs (0, 1),
(2, 1) and (3, 1) run their drains, and energy job 3 its stage 3 and drain, in the next slot at
offsets 6 to 38, beside the first pass. No gradient pass took entries 0 to 7.

Busy cycles per window at six lanes and ``P = 301``, over the second period of the run. The work is
the same as in the streamed program, so only the utilization changes:

=============================== =============== ===========
unit                            busy cycles     utilization
=============================== =============== ===========
butterfly                       186             61.8%
spectrum SRAM, each             154             51.2%
lanes 0 and 1                   145             48.2%
lane 2                          125             41.6%
lane 4                          96              31.9%
coefficient SRAM                88              29.2%
lane 3                          80              26.6%
lane 5                          68              22.6%
register-file write ports       376 of 1,204    31.2%
register-file read ports        376 of 2,408    15.6%
input buffer reads              32              10.6%
=============================== =============== ===========

At five lanes and ``P = 317`` the work is the same except the lanes: the butterfly is busy 58.7% of
the cycles, lanes 0 and 1 50.8% (161 cycles), each spectrum SRAM 48.6%, lane 2 44.5%, lane 3 35.3%,
the coefficient SRAM 27.8% and lane 4 26.5%.

What binds is the adaptation chain in the register file. Offsets 0 to 131 of every slot admit only
drains and, from offset 32, stage 3 of a job. The first pass holds the butterfly in offsets 0 to 31
and both spectrum SRAMs in 8 to 39, and the forward transform with the bin stage holds all 32
entries from offset 47 to 130. The chain (error, error transform, then gradient, constraint and step
of each filter through the shared scratch regions, then the rounding) therefore runs in about ``P -
131`` cycles of each slot, about seven slots per period, while the inverse sub-transforms take block
0 and the butterfly in 36 of those cycles. Placed alone, with no window beside it but the adapting
one, the chain takes 957 cycles from the error job to its last drain::

  python3 -m model.schedule_overlap --lanes 6 --structure interleaved --alone

At ``P = 301`` a period offers about ``7 x 170 = 1,190`` such cycles, and at 256 about ``7 x 125 =
875``, fewer than the chain takes alone. The 957 cycles come from the same list placement and are
not a proven minimum, so the comparison is an estimate. Reaching 256 needs a shorter chain (fewer
waits on the shared scratch regions and on the two register blocks) or a filtering path that holds
the register file for less than 84 cycles of each slot.

Building the interleaved program would need these RTL changes. None was made, and the sizes are
estimates, not synthesized:

- ``fde_program_pkg``: 166 job entries instead of 90, each with a stage field (2 bits) and a
  register block bit, and the emitter extended to write them. The sequencer's job pointer widens
  from 7 to 8 bits.
- ``fde_sequencer``: a fired entry starts one stage of a job, with its block, in place of the
  whole job. The slot timing, ``E`` and the chunk rules are unchanged.
- ``fde_job_constraint`` and ``fde_job_drain``: one start per stage, with the register block
  carried in the stage's token instead of ``k0[0]``, in place of the fixed distances between the
  stages of a job (stage 3 at 9 cycles, the last stage at 16 or 17). The energy drain reads its
  stage-1 words from words 0 to 15.
- ``fde_job_transform``: the error transform's two stages start separately and take the block from
  the entry. The inverse sub-transforms keep block 0 and their fixed timing.
- ``fde_job_energy_pass``: stage-1 words into words 0 to 15.
- ``fde_tail_store``: a second copy of the 32 lags and of the filter index, written in period
  ``p`` into copy ``p mod 2`` and read from copy ``(p - 1) mod 2``, so the tail order rule becomes
  "every read of copy ``c`` comes before the next period writes it".

The program table and its decode grow by about 1,000 cells, the second tail copy adds 768 flops
and its multiplexers, and the stage starts in the two job modules a few hundred cells, so roughly
3,000 cells in all, or 6% of the engine. The gradient and round jobs, the filtering path and the
register file are unchanged.

Not checked for this structure: the RTL, the engine simulation, the testbench, placed timing and a
slot without a window in the data run (the order checks cover late slots with windows only).
The latency behind a slot without a window is 504 cycles at six lanes and exactly the 512-cycle
limit at five, where the placement keeps every stage of chunks 1 to 6 at or after offset
``317 + 228 - 512 = 33``.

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
