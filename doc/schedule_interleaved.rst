Schedule with interleaved stages (draft)
========================================

In this schedule the adaptation runs as separate sub-transform stages, which share the register
file and the butterfly with the filtering path cycle by cycle. It is a draft of the Schedule
section for an engine built that way, and no such engine has been built. The filtering path, the
arithmetic, the register file ports and the cadence of the adaptation stay as specified. The
figures come from these runs of the schedule checker::

  python3 -m model.schedule_overlap --lanes 6 --structure interleaved --period 301 --strategy 0 --check
  python3 -m model.schedule_overlap --lanes 5 --structure interleaved --period 317 --strategy 1 --check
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
starts once the entries it reads have been written, so stage 3 starts at least 9 cycles after
stage 2, whose columns its rows read. It starts at most 48 cycles after the stage before, in the
same chunk or in the next. All stages of one job use one register block, block 0 (entries 0 to 15)
or block 16 (entries 16 to 31), fixed in the program.

Slot
----

The filtering path of a slot is unchanged: the first pass at offset 0, the forward transform with
the bin stage at 40 and the inverse sub-transforms at 147. The cycles of a slot are shared as
follows:

============ ============================================ ============================================
offsets      filtering path                               adaptation
============ ============================================ ============================================
0 to 39      first pass: butterfly 0 to 31, both          drains of the previous chunk, and from 32
             spectrum SRAMs 8 to 39                       stage 3 of a job whose stage 2 ran before
40 to 130    forward transform with the bin stage, all    none
             32 entries from 47 to 130
131 to 146   none                                         stages 2 and 3 in either block
147 to 186   inverse sub-transforms, block 0, butterfly   stages in block 16 and drains
             in 36 of the 40 cycles
187 to P - 1 none                                         stages in either block, running on into
                                                          the next slot's offsets 0 to 46
============ ============================================ ============================================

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

A job may hold its block from one chunk into the next. When the next slot starts late, once the
previous one has ended, nothing runs in between, so the values are kept. The checker repeats the
data run with late slots to show it.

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

The tail store holds two copies of lags 32 to 63 and of the filter index. The energy jobs of
period ``p`` write copy ``p mod 2`` and the constraint jobs of ``p`` read copy ``(p - 1) mod 2``.
Every read of a copy comes before the next period writes it, and the checker fails a program in
which that order breaks. With two copies the energy transform can run first in its period, before
the error. It still measures the active set in force during the period, because the rounding of
the period comes last.

Chunks
------

The adaptation of period ``p`` runs in eight chunks as before, and a chunk holds the stage entries
that start in it. Chunks 1 to 6 may run in slots without a window, chunk 7 runs only in the slot of
window ``8p + 7``, and the rounding lands between the bin stages of windows ``8p + 7`` and
``8p + 8``. A slot without a window starts its count at ``E = 8``, the earliest offset of any
stage of chunks 1 to 6.

Window period and latency
-------------------------

The 256-cycle target is not reached. The checker places the program at 301 cycles with six lanes
and at 317 with five, and at neither three nor four lanes.

=========================================================== ==========
figure                                                      cycles
=========================================================== ==========
window period ``P``                                         301
slot length                                                 312
latency at the shortest spacing and for an isolated window  211
latency of a window that waits for the previous slot, most  222
latency of a window behind a slot without a window, most    504
=========================================================== ==========

The chip's engine count would be ``2P = 602``.

Busy cycles per window at ``P = 301``, over the second period of the checker's run:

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

No unit is full. Offsets 0 to 131 of every slot admit only drains and, from offset 32, the stage 3
of a job, so the adaptation chain runs in about ``P - 131`` cycles of each slot. Placed alone it
takes 957 cycles, and at 256 a period would offer about 875.