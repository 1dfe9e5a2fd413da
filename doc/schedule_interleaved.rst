Schedule with interleaved stages (draft)
========================================

In this schedule the adaptation runs as separate sub-transform stages, which share the register
file and the butterfly with the filtering path cycle by cycle. It is a draft of the Schedule
section for an engine built that way, and no such engine has been built. The filtering path, the
arithmetic, the register file ports and the cadence of the adaptation stay as specified. The
figures come from these runs of the schedule checker::

  python3 -m model.schedule_overlap --lanes 6 --structure interleaved --period 310 --strategy 1 --check
  python3 -m model.schedule_overlap --lanes 5 --structure interleaved --period 327 --strategy 1 --check
  python3 -m model.schedule_overlap --lanes 6 --structure interleaved --alone

Program
-------

The sequencer runs the filtering operations of a slot at fixed offsets and the adaptation as a
list of stage entries. A stage entry names a job, one of its stages, a chunk, an offset in the slot
and a register block. Each job that contains a 16-point sub-transform has several stages, and each
of them starts when its own entry fires:

================= ======================= ============================================
job               stages                  butterfly cycles of each stage
================= ======================= ============================================
error transform   2, 3                    4, 4
constraint        2, 3, mask and stage 1  4, 4, 4
step              2, 3, drain             4, 4, none
energy            2, 3, drain             4, 4, none
================= ======================= ============================================

The error, gradient, energy pass and rounding jobs have one stage. A period has 166 stage entries,
and no two of them start in the same cycle.

Stage 2 reads its stage-1 words from the spectrum SRAMs and writes the register block, stage 3
reads the block and writes it or the next memory, and the last stage reads the block. A stage
starts once the entries it reads have been written, and a register entry can be read in the cycle
after its write. Stage 3 therefore starts at least 9 cycles after stage 2, and a drain can read a
row in the cycle after stage 3 writes it. All stages of one job use one register block, block 0
(entries 0 to 15) or block 16 (entries 16 to 31), fixed in the program.

The placement search looks for each later stage within 48 cycles of the one before, counted at the
shortest spacing. This is a limit of the search and not of the hardware: the sequencer fires
every entry by its chunk and offset, and at other spacings the distance between two stages grows.
The data runs with late slots and with slots without a window cover those distances.

Slot
----

The filtering path of a slot is unchanged. Its units are busy at these offsets at six lanes, as
the checker claims them:

=============================== =================================================================
unit                            offsets
=============================== =================================================================
butterfly                       0 to 31 (first pass), 42 to 130 (forward, 64 cycles), 147 to
                                186 (inverse, 32 of the 40 cycles)
spectrum SRAMs                  8 to 39 (first pass), 40 to 106 (forward stage-1 reads),
                                74 to 149 every 5 cycles (Z writes), 145 to 172 (inverse reads)
register file, all 32 entries   written from 47, last read at 130 (forward)
register file, entries 0 to 15  written 152 to 179, last read at 186 (inverse)
lanes 0 to 2                    52 to 136 (forward and bin), 155 to 186 (inverse twiddles)
lanes 3 and 4                   60 to 139 (bin products)
lane 5                          60 to 138, 48 cycles (bin products)
coefficient SRAM                57 to 134, 32 reads
fold                            64 to 143
symbol buffers                  164 to 191
=============================== =================================================================

At five lanes the forward transform with the bin stage is 16 cycles longer and the inverse starts
at 164.

The adaptation may use a unit in any cycle that the filtering path leaves free, and the checker
refuses every program that meets the filtering path on a unit or a register entry. The offsets
of a slot fall into these ranges:

============ ======================================================================================
offsets      adaptation
============ ======================================================================================
0 to 46      the register writes, drains and coefficient read-modify-writes that the previous
             slot's stages run on into this slot, and a stage 3 of a step or energy job at offset 32
             or 33 whose drain follows at once; every block is released by 46
47 to 130    nothing in the register file
131 to 151   stages in block 16 where the lanes and the spectrum SRAMs are free (not at the Z writes
             at 134, 139, 144 and 149); in block 0 only work that releases the block before 152
152 to 186   stages and drains in block 16; in block 0 only a stage whose writes land after the
             inverse has read each entry it overwrites (stage 2 at 179 in the six-lane program)
187 to P - 1 stages in either block; their butterfly cycles end by offset ``P - 1``
============ ======================================================================================

From the unit table, a stage 3 in the next slot fits only at offsets 32 and 33, because the
butterfly is free from 32 to 41 and the block must be released by 46. A step drain reads its 16
entries at two per cycle from ``s3 + 6``, and an energy drain its taps and its tail up to
``s3 + 12``, so both need ``s3 <= 33``. A constraint job issues its stage-1 butterflies 8 to 11
cycles after its stage 3, which meets the forward transform's butterfly at 42, and an
error-transform stage 3 writes the spectrum SRAMs while the first pass or the forward transform
holds them. So only step and energy jobs carry a stage 3 into the next
slot. The checker enforces these limits through its unit claims and entry tags, not as rules of
their own. The six-lane program has one such stage 3, that of step job (0, 1) at offset 32 of
chunk 3, with its drain at 38.

A register block is held from the first write of a job's stage 2 to the last read of its last
stage. No block is held across offsets 47 to 130, where the forward transform uses every entry.

================================ ============ =============================================
user                             entries      held
================================ ============ =============================================
forward transform and bin stage  0 to 31      offsets 47 to 130
inverse sub-transforms           0 to 15      offsets 152 to 186
error, constraint, step, energy  its block    from 5 cycles after stage 2 starts to the last
                                              read of the last stage
gradient pass                    16 to 23     from 6 to 11 cycles after it starts
================================ ============ =============================================

Chunks
------

The adaptation of period ``p`` runs in eight chunks, and a chunk holds the stage entries that
start in it. Chunk 0 runs in the slot of window ``8p``, and each of chunks 1 to 6 in the next slot,
with a window or without one. Chunk 7 runs only in the slot of window ``8p + 7``. A window slot that
arrives after chunk 6 has run and before window ``8p + 7`` runs no chunk. The jobs of each chunk
in the six-lane program are:

===== ========== ===========================================================================
chunk offsets    jobs
===== ========== ===========================================================================
0     139-282    energy pass 0 to 7, energy 0 to 3, error 0 and 1
1     132-298    error transforms 0 to 3, gradients of filter 0, constraint (0, 0)
2     132-306    constraints (0, 1) to (0, 3), gradients of filter 1, steps (0, 0) and (0, 1)
3     9-297      drains of steps (0, 0) and (0, 1), steps (0, 2) and (0, 3), constraints of
                 filter 1, gradients (2, 0) to (2, 5)
4     132-304    steps of filter 1, gradients (2, 6) and (2, 7), constraints of filter 2
5     132-303    steps of filter 2, gradients of filter 3, constraint (3, 0)
6     132-301    constraints (3, 1) to (3, 3), steps of filter 3
7     137-221    rounding 0 to 7
===== ========== ===========================================================================

Every stage 2 of the energy jobs runs in chunk 0, in the slot of window ``8p``, because the
energy stage-1 words use spectrum words 0 to 15, which the first pass of the next window
overwrites. The checker's entry tags refuse any other placement.

A stage may run in the chunk after the one that ran the stage before it, because that chunk
always runs in the immediately following slot. This holds for chunks 1 to 6 only. Slots that run
no chunk may come between chunks 6 and 7, and each of them holds every register entry for the
forward transform, so every stage of a job begun in chunks 0 to 6 starts by chunk 6, and chunk 7
holds the rounding alone. The checker refuses a chunk-7 entry of any other job. Chunk 0 then
holds no carried stage either, which matters after a core reset, when the sequencer restarts at
chunk 0.

Slot without a window
^^^^^^^^^^^^^^^^^^^^^

A slot without a window runs chunks 1 to 6 only, and its count starts at ``E``, the least offset
of any stage entry of chunks 1 to 6, carried entries included. ``E`` is 9 at six lanes (the drain of
step job (0, 0) in chunk 3) and 140 at five. Count ``E`` comes at the later of the previous slot's
end and ``P + E`` cycles after the previous slot's start. A window that arrives during the slot
starts its own slot with offset 0 one cycle after count ``P - 1``, that is ``P`` cycles after the
slot without a window would have had offset 0.

Spectrum SRAM map
-----------------

========= ========================================================================
words     contents
========= ========================================================================
0-15      stage-1 words of a window that does not adapt (x); in the slot of the
          adapting window, the stage-1 words of the energy transform
16-31     stage-1 words of a window that does not adapt (y)
32-63     stage-1 words of the adapting window ``8p``, then its spectra as pairs
          ``(X[k], X[k + 32])``, read by the gradients of period ``p``
64-79     Z, the radix-2 first stage of the inverse transform
80-95     error stage-1 words, then the stage-1 words of each constrained gradient
96-111    error spectrum
112-127   stage-1 words of each gradient
========= ========================================================================

Tail store
----------

The tail store holds two copies of lags 32 to 63, each with its filter index and its own
written-since-reset flag. A core reset clears both flags. The energy jobs of period ``p`` write
copy ``p mod 2`` and set its flag, and the constraint jobs of ``p`` read copy ``(p - 1) mod 2``. A
constraint job uses the stored lags only when that copy's flag is set and its filter index is the
job's filter, and zero otherwise. One flag for both copies would not do, because the energy jobs of
period 0 would set it before the constraint jobs of period 0 read copy 1, which may hold lags
written before the reset.

Every read of a copy comes before the next period writes it, and the checker fails a program in
which that order breaks. With two copies the energy transform can run first in its period, before
the error. It still measures the active set in force during the period, because the rounding of
the period comes last.

Active length
-------------

The energy jobs of period ``p`` form the length for period ``p + 1`` in a holding register. The
first rounding job of period ``p`` (chunk 7) loads it into ``L``, which the mask of every constraint
job reads and which is pushed to the ring side at that point. The constraint jobs of period ``p``
all run in chunks 1 to 6, so each of them uses the length computed by the adaptation of period
``p - 1``. Loading ``L`` when the energy jobs end would give the constraint jobs of period ``p``
their own period's length, because the energy transform now runs first.

Window period and latency
-------------------------

The 256-cycle target is not reached. The checker places the program at 310 cycles with six lanes
and at 327 with five, and at neither three nor four lanes.

=========================================================== ============ ============
figure                                                      six lanes    five lanes
=========================================================== ============ ============
window period ``P``                                         310          327
slot length                                                 320          345
first offset of a slot without a window ``E``               9            140
latency at the shortest spacing and for an isolated window  211          228
latency of a window that waits for the previous slot, most  221          246
latency of a window behind a slot without a window, most    512          415
=========================================================== ============ ============

The latency behind a slot without a window is ``211 + P - E`` at six lanes and ``228 + P - E`` at
five. The checker refuses a program in which any of the three latencies exceeds 512 cycles, and
the placement keeps every entry of chunks 1 to 6 at or after offset ``P - 301`` at six lanes and
``P - 284`` at five for that reason. The chip's engine count would be ``2P = 620`` at six lanes.

Busy cycles per window at six lanes and ``P = 310``, over the second period of the checker's run:

=============================== =============== ===========
unit                            busy cycles     utilization
=============================== =============== ===========
butterfly                       186             60.0%
spectrum SRAM, each             154             49.7%
lanes 0 and 1                   145.1           46.8%
lane 2                          125.1           40.4%
lane 4                          96              31.0%
coefficient SRAM                88              28.4%
lane 3                          80              25.8%
lane 5                          68              21.9%
register-file write ports       376 of 1,240    30.3%
register-file read ports        376 of 2,480    15.2%
input buffer reads              32              10.3%
=============================== =============== ===========

No unit is full. Offsets 47 to 130 of every slot hold the whole register file for the forward
transform, and offsets 0 to 46 admit only what runs on from the previous slot and a few stage 3s,
so the adaptation chain runs in about ``P - 131`` cycles of each slot. Placed alone it takes 957
cycles, and at 256 a period would offer about 875.

Hardware and area
-----------------

Building this schedule adds the following to the engine. The figures are estimates from the cell
library's areas and the release layout's mean cell area, not from synthesis.

======================================= ============ ============
addition                                cells        area (um^2)
======================================= ============ ============
second tail copy, filter index, flags   771 flops    281
length holding register                 6 flops      2
tail copy select and read multiplexers  about 800    120
program of 166 entries with stage and   about 1,400  215
block fields, stage starts in the jobs
total                                   about 3,000  620
======================================= ============ ============

The release layout places 10,860 um^2 of cells, taps and macros in the fixed outline of 177.255 x
136.350 um (core 22,829 um^2), a starting utilization of 47.57%. The additions would take it to
about 50.3%. The outline is kept, because the locked limits hold the die area to it, and the
placement of the first synthesis of this RTL decides whether it holds at that density.

Changes to other documents
--------------------------

Adopting this schedule changes these sections with it, which still describe the streamed program:

- specification, introduction: the window period and the engine count;
- specification, Schedule, Slots, and Window period and latency: the slot table, ``E``, the start
  rules, the latency table and the busy cycles;
- specification, Tap energy and active length: when ``L`` takes effect;
- specification, Reset state: the two tail copies and their flags;
- interface manual, Window input: ``P`` and the acceptance rule ``t >= E_prev + P - 63``;
- interface manual, Configuration ring: the point at which ``L`` is pushed to the ring side.

Not checked
-----------

The RTL, the engine simulation, the testbench and placed timing are not checked for this schedule.
The checker models a core reset only by the state it leaves (the tail copies with their flags
clear), not by a reset in the middle of a run.
