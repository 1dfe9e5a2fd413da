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

Three structures
----------------

Three structurally different programs were placed in full in the checker, each bit-exact against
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
