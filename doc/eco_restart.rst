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
fde_config_cdc               staging and in-force copies one bit wider; ``restart`` of the
                             configuration in force as an output
fde_coef_store               with ``restart`` in force, a step write gives the reset value of the two
                             fields of its filter (a function of the word's address modulo 4 and of
                             the filter), and an energy write gives zero in all four energy fields;
                             the address of the read that the write follows is kept for this
fde_tail_store               with ``restart`` in force, a tail write clears the valid flag and stores
                             nothing that a later read can return
fde_tap_energy               with ``restart`` in force, the end of the energy sweep sets the
                             adaptation count to 0 and ``L`` to 32
fde_sequencer                with ``restart`` in force, the count of the measured filter starts again
                             at the next adapting window, so that the next adaptation measures Hxx
fde_engine                   wiring of ``restart``
============================ ========================================================================

No port, SRAM, job, offset or path through the filtering path changes. The
program, the window period and the latency stay those of release 1.1. Every
change is an enable or a forced value on the data input of registers that
exist, except for the new bits of the held field, the crossing's copy, the
staging and in-force copies and the kept address.


Verification
------------

- The model gains ``restart`` with the semantics of the specification. The
  bench data of release 1.1 regenerate byte for byte from the changed
  model, which shows that nothing else moved.
- The patched testbench adds runs for restart at an adapting window at the
  shortest spacing and at a long one, ``restart`` held over two periods and
  then cleared, the requests that meet in the interface manual's table, and
  readback of ``restart`` and of ``L``. They run bit-exact against the model
  on the patched RTL and on the ECO's netlist in both simulators.
- Coverage of the patched copy stays at 90% of lines and branches or more,
  and its mutants, with the new logic in the draw, meet 26 of 30 and 14 of
  20.


ECO on the routed database
--------------------------

The start is ``10_final.odb`` of release 1.1 as make rebuilds it. The stage
works in this order.

1. The patched copy is synthesized with the script of release 1.1. Its
   netlist is ``files.synth`` of the ECO's sign-off configuration.
2. The patch is written as gates on the routed netlist: each register whose
   next state changes keeps its cell, and its data input takes the new
   value through a small cone of new gates that reads the old data net and
   the new ``restart`` signals. The new registers are scan flops of the
   clock and clock gate of their group, stitched into the chain of that
   clock next to a register of the same unit. The patched netlist is proved
   equal to the patched RTL by the equivalence tool before it is placed.
3. New cells are placed by query into free sites beside the registers that
   they serve. Cells of release 1.1 are locked, so that only new cells move
   in legalization, and a start cell moves only where no free site is near.
4. The placement is judged by setup slack, congestion and the moved cells
   before routing. Routing is incremental: the global route is reopened,
   the wires of each net whose pins changed are removed, and the detailed
   router connects them again.
5. Timing is repaired only by sizes and buffers. Fill, the GDS and the
   hand-off views follow as for release 1.1.

Predicted size
^^^^^^^^^^^^^^

About 320 bits of the coefficient unit's write data take a forced value or a
clear, four to six new registers hold the field and the kept address, and
the count, ``L``, valid flag and filter count take an extra term each. The
patch is therefore expected to add 350 to 700 cells (gates, the new
registers and the buffers of their hold and fan-out repair), to remove up
to 100, to move up to 300 start cells in legalization, and to reroute up
to 1,500 nets. These are the bounds of the ECO configuration's goals.
