Metal-only revision trial
=========================

Release 2.1 is built so that a later change can be made in metal alone on its base layers. The
revision field in bits 63:60 of the capture word comes from four trios of a low tie, a high tie and
a buffer, abutted in that order from west to east in one row each, with each buffer's input on the
tie of its bit. In release 2.1 every bit is 0, so the router draws each tie net from a V1 via on
the low tie's pin along one M2 track, over the high tie's pin, to a V1 via on the buffer's pin. A
revision change moves the first via onto the high tie's pin and cuts the M2 wire back to it.

This trial sets the revision to 1 on a copy of the routed database of release 2.1, as the next
metal-only change will. It is a trial and makes no release. The stage ``flow/eco_revision.tcl``
stays as the revision stage of that change.


Change
------

``make metal-trial`` applies ``eco/revision/rtl.patch`` (the constant to ``4'd1``) and
``eco/revision/bench.patch`` (the testbench's capture word with 1 in bits 63:60 and 0 in 59:57) to a
copy of ``rtl/``, ``tb/`` and ``design.json`` in ``build/eco/revision/src``, synthesizes the copy
for the equivalence check, and runs the revision stage on ``build/flow/10_final.odb``. The stage
reads the constant from the copy's ``fde_revision.sv``, finds the trios by name and, for each bit
whose value changes, checks that the tie net is drawn as V1, M2 on one track over the other tie's
pin, and V1, and stops with a message otherwise. It then moves the buffer's input to the other tie,
writes the new wire with the wire encoder and reads it back. The router is not called. Bits that
keep their value are left as they are.

The base was built with ``make gds`` at commit ``0b18668`` on 8 threads, and the stage and the
copy at commit ``6f03428`` (``10_final.odb`` ``8ed90fb5aef3``; the merges up to ``5043b6d`` left
every stage's inputs as they were). The stage took 11 s and the GDS merge 40 s::

  revision: 1 in build/eco/revision/src/rtl/fde_revision.sv
  revision: bit 0 from 0 to 1, u_ring.u_revision.g_bit[0].u_buffer A from _015686_ to _025220_,
    V1 from x = 56.187 to 56.349 um on the M2 track at y = 131.409 um, M2 0.162 um shorter
  revision: bit 1 stays 0
  revision: bit 2 stays 0
  revision: bit 3 stays 0
  revision: 1 bits changed (0), 2 nets rewired

The synthesized copy has 51,573 cells and 8,987 registers, with the buffer of bit 0 on its high
tie. The stage's timing report on the flow's extraction equals the base's line for line (setup
+10.0 ps in ``clk`` at SS, hold +8.3 ps at FF). Run on the base with the constant at ``4'd15``,
the stage moved all four bits, three of them in flipped rows, each by 0.162 um on its own track.

=================================  ===========================  ===========================
figure                             base                         trial
=================================  ===========================  ===========================
bit 0 buffer input                 ``_015686_`` (low tie)       ``_025220_`` (high tie)
V1 of the bit 0 tie net            x = 56.187 um                x = 56.349 um
M2 of the bit 0 tie net            0.216 um                     0.054 um
cells added, removed, moved        -                            0, 0, 0
nets rerouted                      -                            2
layers changed in the GDS          -                            V1 (2 cuts), M2 (0.0029 um2)
=================================  ===========================  ===========================


Sign-off
--------

``make signoff-metal-trial`` runs ``signoff/fde_engine_revision.toml``, which has the limits and
the shared part of the block's configuration, the copy's design and netlists, the patched
testbench and a ``[frozen]`` table against ``build/flow/10_final.def``. It then compares the masks
and runs the four-state reset check.

``make signoff-metal-trial THREADS=6`` at commit ``cd95a7a`` took 31 min 53 s and exited 0. The
sign-off ended ``SIGNOFF PARTIAL`` with eight checks passed and the goals open on the window period
alone, which stands in ``signoff/pending`` for every configuration of the block::

  PASS  placement    4 of 4 items passed, 50 s
  PASS  frozen       21 of 21 items passed, 176 s
  PASS  lvs          7 of 7 items passed, 240 s
  PASS  slack        36 of 36 items passed, 271 s
  PASS  equiv        6 of 6 items passed, 314 s
  PASS  bench        16 of 16 items passed, 379 s
  PASS  drc          3 of 3 items passed, 866 s
  PASS  rtl          7 of 7 items passed, 1795 s
          note: not a full proof: 94 of 27757 compare points rest on 20000 random cycles
  OPEN  goals        6 of 7 items passed, 0 s
          fail bench_window_cycles: 312 (at most 256) [open: ...]

=================================  ===================================================
figure                             trial sign-off
=================================  ===================================================
setup, func, SS                    +16.1 ps
hold, func, FF                     +7.5 ps
setup, shift, SS                   +5.33 ns
cells added, removed, resized,     0, 0, 0, 0
moved
nets rerouted                      2 (goal at most 8)
DRC violations                     0, with 42,351 markers of stock rules not judged
die area                           24,169 um2 (177.255 x 136.350 um)
=================================  ===================================================

The setup and hold figures equal those of the base's sign-off run of the spare cells (+16.1 and
+7.5 ps, Spare cells at placement), as expected of a change to two constant nets.

The frozen check kept ``base_layers``, ``pins``, ``pin_order``, ``outline`` and ``ports`` and
every layer from V2 up. Its ``layers`` key names layers that must stay unchanged, which a first
run on a scratch trio showed: with V1 and M2 listed it failed on both, and with M1 listed it
failed on M1 (``VIA12 new at 73.251 57.357``), because the check counts a via on both of its
metals. The M1 enclosure of VIA12 lies inside the tie and buffer pins, so the M1 mask does not
change, and ``scripts/compare_masks.py`` shows it on the streams::

  M1     unchanged
  M2     changed: 2 shapes, 0.002916 um2 within (56.173, 131.400) to (56.335, 131.418) um
  V1     changed: 2 shapes, 0.000648 um2 within (56.178, 131.400) to (56.358, 131.418) um
  compare_masks: only V1 M2 may differ, and no other layer does

The four-state reset check passed on the copy's RTL and on the trial's netlist, each with the ring
word ``1080000000000000`` after the resets, revision 1 being read from the copy's constant.


In the release build
--------------------

``make signoff`` now runs the trial on the database that it builds. In the release build of
release 2.1 (``make signoff THREADS=8`` from a clean checkout of commit ``0b51581``) the stage
moved the same via of bit 0 to the same place (x = 56.349 um on the M2 track at y = 131.409 um),
and the trial's sign-off ended ``SIGNOFF PARTIAL`` with eight checks passed and the goals open on
the period alone::

  PASS  placement    4 of 4 items passed, 83 s
  PASS  bench        16 of 16 items passed, 141 s
  PASS  equiv        6 of 6 items passed, 238 s
  PASS  frozen       21 of 21 items passed, 279 s
  PASS  slack        36 of 36 items passed, 382 s
  PASS  lvs          7 of 7 items passed, 396 s
  PASS  drc          3 of 3 items passed, 1006 s
  PASS  rtl          7 of 7 items passed, 2670 s
  OPEN  goals        6 of 7 items passed, 0 s

Setup is +37.0 ps at SS and hold +8.2 ps at FF, equal to the release build's own sign-off. The
goals read 0 cells added, removed or moved and 2 nets rerouted. The mask comparison found V1 and
M2 changed in the same two shapes each and every other layer unchanged, the four-state reset check
passed on the copy's RTL and netlist with the ring word ``1080000000000000``, and
``make metal-trial-fails`` passed. The first build of commit ``fc48a06`` gave the same figures. The DRC ran on the draw of seed 3, as before. That this draw
holds the window of the moved via on this build was not checked again.

First run
---------

The first run of the same checks at commit ``6f03428``, with the default draw and without the
placement check, passed frozen, lvs, equiv, slack, bench, drc and rtl with the same figures, and
failed the goals on two items: the window period, because the pending row then named the
configuration ``fde_engine`` alone, and the die area, which only the placement check measures. The
pending row now names ``fde_engine*``, and the trial runs the placement check.

That run's DRC passed without looking at the change. The check runs the deck on 51 of the die's
252 windows, and the default draw left out the trios. Of the draws of seeds 1 to 7, seed 3 holds
them (its window 47 holds the moved via), and the make target uses it. On that draw the deck found
no marker beyond the rules that stock blocks break, and the markers near the trios are on the
cells' own front-end layers (``LIG``, ``LISD``), not on M2 or V1.


Failing cases
-------------

``make metal-trial-fails`` passed (2 min 43 s): the stage stopped on a constant given twice, and
on its own output with the constant back at 0, where the M2 wire of bit 0 no longer passes over
the low tie's pin::

  revision: bit 0, the M2 wire of net _025220_ on the track at y = 131.409 um passes over no place
  on the pin of u_ring.u_revision.g_bit[0].u_tie_low for a V1 via, where V1 on
  u_ring.u_revision.g_bit[0].u_tie_high, M2 over u_ring.u_revision.g_bit[0].u_tie_low, V1 on
  u_ring.u_revision.g_bit[0].u_buffer is expected

The mask comparison failed with V1 alone allowed (``FAIL layers changed outside V1: M2``), and the
patched testbench failed 9 of its 12 runs on the base RTL (``readback: expected 108000004e20ffff
got 008000004e20ffff``).

The second case is also a limit of the stage. A bit once set to 1 has its M2 wire cut back to the
high tie, so the stage cannot take it back to 0 on the same track, and a change that does so needs
the router.


Not run
-------

The other checks of the trial's configuration (coverage, mutants, gatesim, size, structure,
crossings, routing, antenna, power, ir, clocks, electrical and the rest) were not run, nor were
the scan shift, spare, layout, views and tiling checks on the trial's layout. The first
development runs of the stage were made on a scratch copy of the release 2.0 database with one
trio placed and routed by hand, which is not kept.
