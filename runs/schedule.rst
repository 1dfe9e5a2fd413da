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

=====  ===========  ===========  ===================  ==========
lanes  period P     slot length  latency              data check
=====  ===========  ===========  ===================  ==========
3      440          457          291 (308, 491)       bit-exact
4      376          398          260 (282, 500)       bit-exact
5      376          398          260 (282, 500)       bit-exact
6      376          398          260 (282, 500)       bit-exact
=====  ===========  ===========  ===================  ==========

The latency runs from a window's last sample to its last symbol on the port. It is the same at
the shortest spacing and for an isolated window, because a slot always runs one fixed program.
The first figure in parentheses is for a window that arrives after ``P`` but before the previous
slot has ended, which waits for that end. The second is the bound for a window that arrives just
after the engine started a slot without a window (see below), which waits at most 240 cycles
(200 at three lanes).

The target of 256 cycles at four lanes is missed by 120 cycles. The latency target of 512 is met
at four to six lanes.

The program
-----------

A window is processed in a slot that starts 7 cycles after its last sample. Slots start exactly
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

The adaptation of period ``p`` is split into 90 jobs spread over the eight slots of the period
(chunk ``c`` runs in slot ``8p + c``). Chunk 0 holds the error and the error transform, chunks 1
to 5 the four filters (gradient with the inverse stage 1, constraint jobs with the lag mask and the
forward stage 1, forward sub-transforms drained into the accumulators), chunk 6 the energy
transform and its energy read-modify-writes, and chunk 7 the rounding into the active set, which
lands between the bin stages of windows ``8p + 7`` and ``8p + 8``. At four lanes:

=====  ======  ==================================  ========
chunk  offset  jobs                                spacing
=====  ======  ==================================  ========
0      236     error x, y                          16
0      277     error transform 0-3                 7, 24
0      337     gradient f0, pairs 0-4              6
1      233     gradient f0, pairs 5-7              6
1      268     constraint f0, jobs 0-3             4, 33
1      323     gradient f1, pairs 0-4              18, 6
2      233     gradient f1, pairs 5-7              6
2      268     step f0, jobs 0-3                   16
2      329     constraint f1, jobs 0-1             13
3      228     constraint f1, jobs 2-3             13
3      259     gradient f2, pairs 0-7              15, 6
3      333     step f1, jobs 0-1                   16
4      228     step f1, jobs 2-3                   16
4      257     constraint f2, jobs 0-3             13
4      314     gradient f3, pairs 0-6              15, 6
5      233     gradient f3, pair 7
5      245     step f2, jobs 0-3                   16
5      306     constraint f3, jobs 0-3             13
5      354     energy pass, pairs 0-2              11, 15
6      187     energy pass, pairs 3-7              9, 37, 8, 12
6      251     step f3, jobs 0-3                   16
6      315     energy, jobs 0-3                    16
7      183     rounding, groups 0-7                12
=====  ======  ==================================  ========

The same list, with the slot timing, is written for the sequencer by
``python3 -m model.schedule --emit rtl/fde_program_pkg.sv`` for three to six lanes.

Chunks 1 to 6 need no window of their own. When windows stop, the engine starts slots without a
window to finish them, so an accumulator update completes; the rounding waits for window
``8p + 7``. Such a slot runs only its chunk, whose jobs all start at least ``P - 240`` cycles into
the slot (``P - 200`` at three lanes), so its count starts there. A window that arrives while it
runs waits at most that many cycles.

Cycle budget
------------

Busy cycles per window at four lanes, over the second period of the run, against ``P = 376``:

==========================  ===========  ===========
resource                    busy cycles  utilization
==========================  ===========  ===========
spectrum SRAM A             214          56.9%
spectrum SRAM B             214          56.9%
lanes 0 and 1               193          51.4%
butterfly                   186          49.5%
lane 2                      173          46.0%
twiddle ROMs (3)            327          29.0%
lane 3                      100          26.6%
register-file write ports   376 of 1504  25.0%
coefficient SRAM            88           23.4%
register-file read ports    372 of 3008  12.4%
input buffer reads          32           8.5%
==========================  ===========  ===========

Binding resource
----------------

No single unit is full. The period is set by the filtering path, which holds about 240 cycles of
every slot, and by what can run beside it. The first pass and the forward sub-transforms keep both
spectrum SRAMs busy in every cycle, the bin stage keeps all lanes busy for 64 cycles while the
butterfly idles, and the inverse sub-transforms take the butterfly again. Every adaptation job
needs the spectrum SRAMs together with either the twiddle lanes or the butterfly, so none of them
fits under the filtering path, and the adaptation (448 butterfly cycles and about 830 spectrum
accesses per period) runs in the remaining 136 cycles of each slot. At 256 cycles the two spectrum
SRAMs alone would be 84% busy. More lanes shorten only the bin stage's second cycle per word and do
not move ``P``. Three lanes stretch the bin stage to 96 cycles and need 440.

Reaching 256 needs the bin products taken from the register file as the forward sub-transforms
finish, which removes 128 spectrum accesses from every window that does not adapt, with a bin
stage that runs on the lanes the twiddles leave free. That was not attempted. Odd filters using the
window region as a second scratch region, to overlap two filters in the tails, was tried and found
no placement below 380, because a filter's chain outlives one tail. A fused forward job that keeps
the spectra of x and y in the register file and takes the bin products from there was also placed
in the model: it frees 128 spectrum accesses per window, but it holds all 32 register entries for
about 170 cycles, the adaptation jobs then find no register block, and no placement below 400
was found.

RTL against the schedule
------------------------

``tests/schedule/run_engine.sh`` builds the whole engine with Verilator and plays windows at the
shortest spacing against the reference model: every symbol, the 64 coefficient words at the end
(accumulators, active set and energies) and the active length. It passes for 8, 16 and 24 windows
at four lanes and for 16 windows at three, five and six lanes, and it fails on a one-LSB change of
the step size. The top-level testbench, with its data generated for ``P = 376``, passes all six of
its runs on this RTL. ``signoff run signoff/fde_engine.toml --only design,bench`` passes both
checks and reports::

  figures: bench_window_cycles=376 bench_latency_cycles=499 bench_lanes=4

The latency figure is the workload's worst case, a window that arrives just after a slot without a
window has started. The sign-off goal of 256 on the window period is therefore missed, and the goal
of 512 on the latency is met. The directed runs also pass with 40 and 48 windows, with gaps between
windows of up to 1500 cycles and step sizes up to 20000, and they caught a lost Hyy update in one
version of the coefficient store's write data.

Trial synthesis with the project's synthesis script (slow corner, estimate of the layout):

=====  =======  =========  =============
lanes  cells    registers  setup slack
=====  =======  =========  =============
3      37,745   7,279      5 ps
4      40,989   7,510      2 ps
5      44,589   7,741      15 ps
6      46,031   7,972      24 ps
=====  =======  =========  =============

History
-------

=====================================================  ==============
change                                                 P at 4 lanes
=====================================================  ==============
whole macro operations placed in slot order            400
adaptation split into jobs and packed into slot tails  388
next filter's gradient under the previous step, energy
transform in the error spectrum region                 372
one job start per cycle and claims on every shared
control field                                          372
chunk jobs no earlier than ``P - 240``, so a window
never waits long for a slot without a window           376
=====================================================  ==============

Not checked here: placed timing, the four-state reset check and the scan shift.
