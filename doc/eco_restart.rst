Adaptation restart as a functional ECO
======================================

Release 1.2 adds the ``restart`` field of the ring word to the routed block of
release 1.1. The function is given in the fde_engine specification (Adaptation,
Restart) and the ring field and the requests that meet in the fde_engine
interface manual (Configuration ring). This document gives the plan of the
change: the RTL that changes, how it is tested, and how it is put into the
routed database without building the block again.

The design of release 1.1 stays as it is. Its RTL, constraints and stage
scripts are unchanged, so ``make`` rebuilds its routed database. The RTL and
testbench changes stand as patches in ``eco/restart/``, which make applies to
a copy under ``build/``, and the ECO is a stage script that edits a copy of
the routed database.


RTL changes
-----------

============================ ========================================================================
module                       change
============================ ========================================================================
fde_pkg                      ``CONFIG_W`` of 51 bits, the position of ``restart`` in the ring word
fde_ring                     held field ``restart`` loaded from ``sr[56]`` by update and returned by
                             capture; the crossing's copy ``config_data`` one bit wider
fde_config_cdc               staging and in-force copies one bit wider; a restart request set by a
                             transfer with ``restart`` and cleared when an adapting window takes the
                             configuration into force, ORed into the in-force ``restart``; the
                             in-force ``restart`` as an output
fde_coef_store               with ``restart`` in force, a step write gives the reset value of the two
                             fields of its filter, a function of the filter and of ``k0``, the step
                             job's sub-transform index, which equals the word's address modulo 4;
                             an energy write gives zero in all four energy fields
fde_tail_store               with ``restart`` in force, a tail write clears the valid flag and stores
                             nothing that a later read can return
fde_tap_energy               with ``restart`` in force, the end of the energy sweep sets the
                             adaptation count to 0 and ``L`` to 32
fde_sequencer                the measured filter is the tap-energy unit's adaptation count modulo 4,
                             in place of the sequencer's own count of periods, so that one register
                             holds the count that a restart starts again
fde_engine                   wiring of ``restart``
============================ ========================================================================

No port, SRAM, job, offset or path through the filtering path changes. The
program, the window period and the latency stay those of release 1.1. Every
change is an enable or a forced value on the data input of registers that
exist, except for the new bits of the held field, the crossing's copy, the
staging and in-force copies and the restart request. The push of ``L``
compares the length register's output with the value last pushed, so the
forced 32 is pushed whenever it differs from that value.


Verification
------------

- The model gains ``restart`` with the semantics of the specification. The
  bench data of release 1.1 regenerate byte for byte from the changed
  model, which shows that nothing else moved.
- The patched testbench adds runs for restart at an adapting window at the
  shortest spacing and at a long one, ``restart`` held for exactly one
  period with the clearing update staged before window ``8p + 8``, held over
  two periods and then cleared, set and cleared before any adapting window
  while the windows have stopped, a restart from a steady ``L`` below 32
  whose recomputed length equals the old one, the requests that meet in the
  interface manual's table (a core reset before the steps, between the steps
  and the energy writes, between those and the rounding, and after it; a
  ring reset right after an update that sets or clears ``restart``), and
  readback of ``restart`` and of ``L``. They run bit-exact against the model
  on the patched RTL and on the ECO's netlists in Verilator and in the
  four-state simulator.
- The datapath clock gate's check, the scan shift simulation through every
  chain, and the four-state reset check run on the ECO layout as on the
  layout of release 1.1.
- Coverage of the patched copy stays at 90% of lines and branches or more,
  and its mutants, with the new logic in the draw, meet the sign-off bars of
  26 caught of 30 drawn over all modules and 14 of 20 in control logic.


ECO on the routed database
--------------------------

The start is ``10_final.odb`` of release 1.1 as make rebuilds it. The stage
works in this order.

1. The patched copy is synthesized with the script of release 1.1. Its
   netlist is ``files.synth`` of the ECO's sign-off configuration.
2. The patch is written as gates on the routed netlist: each register whose
   next state changes keeps its cell, and its data input takes the new
   value through a small cone of new gates that reads the old data net, the
   new ``restart`` signals and the existing nets of the write kind, filter
   and ``k0``. The new registers are the scan twins of the flops that
   synthesis gives them, named as synthesis names them so that the crossing
   entries of the sign-off configuration match them, on the clock and clock
   gate of their group, and stitched into the chain of that clock next to a
   register of the same unit. The patched netlist is proved equal to the
   patched RTL by the equivalence tool before it is placed, and the sign-off
   proves the routed netlist again, against the patched RTL and against the
   resynthesized netlist.
3. The fill cells are removed. New cells are placed by query into free sites
   beside the registers that they serve. Every cell of release 1.1 is locked
   during legalization, so no start cell moves; a start cell that repair
   resizes keeps its origin, and one for which the larger size has no room
   is left at its size. Each new register then joins a leaf of its clock
   below the same clock gate, or below the clock port where its group has
   no gate. Of the eight leaves nearest to it, the one whose worst pin slew
   at the typical corner stays lowest with the register added is taken, so
   that every pin of the leaf keeps within the clock-pin slew limit of the
   sign-off.
4. The placement is judged by setup slack, congestion and the moved cells
   before routing. Routing is incremental: the global route is reopened,
   the wires of each net whose pins changed are removed, and the detailed
   router connects them again.
5. Timing is repaired only by sizes and buffers. Fill, the GDS and the
   hand-off views follow as for release 1.1.

Predicted size
^^^^^^^^^^^^^^

The 256 bits of the coefficient unit's write data take a forced value or a
clear (the energy fields are bits 255:192 of the same register), five new
registers hold the field, its crossing copy, the staging and in-force bits
and the restart request, and the count, ``L``, valid flag and measured
filter take an extra term each. The patch is therefore expected to add 350
to 700 cells (gates, the new registers and the buffers of their hold and
fan-out repair) and to remove up to 100 (the gates of the sequencer's own
period count and of the cones that the new terms replace). With the start
cells locked none should move, and the bound allows 100 for the fill and
legalization rules that a query cannot foresee. Each forced bit changes two
nets (the old data net gains a new load in place of the flop, and the gate's
output is new), which with the control nets, the new registers' clock, scan
and data nets and four nets of each moved cell gives about 1,100 nets to
route again, bounded at 1,500. These are the bounds of the ECO
configuration's goals.
