Schedule
========

The schedule is produced and checked by ``python3 -m model.schedule --lanes N --check``
(model/schedule.py), which places every macro operation of the program on a cycle timeline of
two adaptation periods, steps every cycle and stops on any conflict: the butterfly, each lane,
each twiddle ROM, each register-file read and write port, each port of the input buffer, the two
spectrum SRAMs and the coefficient SRAM, the capture registers behind them, a read of any
register-file entry or memory word before its write has landed or after it was overwritten, and
interleaved read-modify-writes of one coefficient word. With ``--check`` it also moves the data
through the same timeline and compares 16 windows (two adapting periods, step size 3000, radius
squared 30000, threshold 200) against the reference model: every symbol, all accumulators, the
active set, the energy profiles and the active length. The figures below are from those runs.

Result
------

=====  ===========  ===========  ===============  ================================
lanes  period P     slot length  latency          data check
=====  ===========  ===========  ===============  ================================
3      440          457          290 (307 worst)  bit-exact
4      372          386          259 (273 worst)  bit-exact
5      372          386          259 (273 worst)  bit-exact
6      372          386          259 (273 worst)  bit-exact
=====  ===========  ===========  ===============  ================================

The latency runs from a window's last sample to its last symbol on the port. It is the same at
the shortest spacing and for an isolated window, because a slot always runs one fixed program.
The worst figure is for a window that arrives after ``P`` but before the previous slot has ended,
which waits for that end.

The target of 256 cycles at four lanes is missed by 116 cycles. The latency target of 512 is met.

The program
-----------

A window is processed in a slot that starts 6 cycles after its last sample. Slots start exactly
``P`` cycles apart or, when a window arrives later, once the previous slot has ended. Every slot
runs the filtering operations at fixed offsets (four lanes):

======  ===================================================================
offset  operation
======  ===================================================================
0       first pass: stage 1 of both forward transforms from the input buffer
42      forward sub-transforms: eight 16-point jobs through the register file
120     bin stage: products, fold and the radix-2 first stage of the inverse
196     inverse sub-transforms: four jobs, symbols into the output unit
======  ===================================================================

The adaptation of period ``p`` is split into jobs spread over the eight slots of the period
(chunk ``c`` runs in slot ``8p + c``). Chunk 0 holds the error and the error transform, chunks 1
to 5 the four filters (gradient and inverse stage 1, constraint jobs with the lag mask and the
forward stage 1, forward sub-transforms drained into the accumulators), chunk 6 the energy
transform and its energy read-modify-writes, and chunk 7 the rounding into the active set, which
lands between the bin stages of windows ``8p + 7`` and ``8p + 8``. At four lanes:

=====  ======  ==================================  ========
chunk  offset  jobs                                spacing
=====  ======  ==================================  ========
0      236     error x, y                          16
0      277     error transform 0-3                 7, 24
0      337     gradient f0, pairs 0-3              6
1      233     gradient f0, pairs 4-7              6
1      274     constraint f0, jobs 0-3             4, 33
1      329     gradient f1, pairs 0-3              18, 6
2      233     gradient f1, pairs 4-7              6
2      274     step f0, jobs 0-3                   16
2      335     constraint f1, jobs 0-1             13
3      228     constraint f1, jobs 2-3             13
3      259     gradient f2, pairs 0-7              15, 6
3      333     step f1, jobs 0-1                   16
4      228     step f1, jobs 2-3                   16
4      257     constraint f2, jobs 0-3             13
4      314     gradient f3, pairs 0-6              15, 6
5      233     gradient f3, pair 7
5      245     step f2, jobs 0-3                   16
5      306     constraint f3, jobs 0-3             13
5      354     energy pass, pairs 0-7              irregular
6      239     step f3, jobs 0-3                   16
6      303     energy, jobs 0-3                    16
7      183     rounding, groups 0-7                12
=====  ======  ==================================  ========

Chunks 1 to 6 need no window of their own. When windows stop, the engine starts slots without a
window to finish them, so an accumulator update completes. The rounding waits for window
``8p + 7``.

Cycle budget
------------

Busy cycles per window at four lanes, over the second period of the run, against ``P = 372``:

==========================  ===========  ===========
resource                    busy cycles  utilization
==========================  ===========  ===========
spectrum SRAM A             214          57.5%
spectrum SRAM B             214          57.5%
lanes 0 and 1               193          51.9%
butterfly                   186          50.0%
lane 2                      173          46.5%
twiddle ROMs (3)            327          29.3%
lane 3                      100          26.9%
register-file write ports   376 of 1488  25.3%
coefficient SRAM            88           23.7%
register-file read ports    372 of 2976  12.5%
input buffer reads          32           8.6%
==========================  ===========  ===========

Binding resource
----------------

No single unit is full. The period is set by the filtering path, which holds about 240 cycles of
every slot, and by what can run beside it. The first pass and the forward sub-transforms keep both
spectrum SRAMs busy in every cycle, the bin stage keeps all lanes busy for 64 cycles while the
butterfly idles, and the inverse sub-transforms take the butterfly again. Every adaptation job
needs the spectrum SRAMs together with either the twiddle lanes or the butterfly, so none of them
fits under the filtering path, and the adaptation (448 butterfly cycles and about 830 spectrum
accesses per period) runs in the remaining 130 cycles of each slot. At 256 cycles the two spectrum
SRAMs alone would be 84% busy. More lanes shorten only the bin stage's second cycle per word and do
not move ``P``. Three lanes stretch the bin stage to 96 cycles and need 440.

Reaching 256 needs the bin products taken from the register file as the forward sub-transforms
finish, which removes 128 spectrum accesses from every window that does not adapt, with a bin
stage that runs on the lane the twiddles leave free. That was not attempted.

History
-------

=====================================================  ==============
change                                                 P at 4 lanes
=====================================================  ==============
whole macro operations placed in slot order            400
adaptation split into jobs and packed into slot tails  388
next filter's gradient under the previous step, energy
transform in the error spectrum region                 372
=====================================================  ==============

Not checked here: the behaviour of late or irregular windows beyond the slot start rule, and the
cycle behaviour of the RTL, which is compared against this model separately.
