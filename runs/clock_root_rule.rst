Clock root rule
===============

The root nets of both trees are the clock pin's net and the net of the root buffer behind it:
``clk``, ``clknet_0_clk``, ``ring_clk`` and ``clknet_0_ring_clk``. The clock tree stage gives
them a non-default rule before global routing. Up to release 2.0 that rule asked for double
width and double spacing on every layer, and no layout ever had it.


Cause
-----

The final DEF of the release 2.0 build (commit 09a0bf2) carries the rule on the four nets,
at 48 nm width and 48 nm spacing on M4 and M5 and 64 nm on M6 and M7, but every routed segment
of the four nets is marked ``TAPER``, so each is drawn at the layer's least width and held to the
least spacing. The log of the detailed route gives the reason: on M2 to M7 the router kept the
rule's wires at the least width and dropped the rule's spacing with them, 359 um in all, because
the layers' tables of widths lack the doubled widths and the cuts under a wider wire would have
to be as wide as its metal. Its messages are kept in tools/README.rst.

The rule was attached in time (at the tree stage, before global routing) and no later stage
dropped it, since the final DEF still names it on the four nets. The cause is the kit. The
technology LEF allows only the widths of its width table, 24, 120, 216, 312 and 408 nm on M4
(32, 160, 288 nm and up on M6 and M7), and the kit's DRC deck forbids a width that is an even
multiple of the least width on M4 to M7 (rules M4.W.3 to M7.W.3). It also wants each cut to be
exactly as wide as the metal across it (rules V3.M4.AUX.2 and the like), and the router places
only the library's single vias. A double width can therefore not be drawn at all. A legal wider
width would stand on cuts narrower than its metal.


Trials
------

Each rule was given to the four nets of the release 2.0 global-routed database, and that
database was routed in detail alone (4 threads):

============================================ ========== ============================
rule                                         tapered    violations left
============================================ ========== ============================
double width, double spacing (release 2.0)   359 um     0
widths of the table, double spacing          6 um       2 (``ring_clk`` at its pin)
least width, double spacing                  0 um       0
============================================ ========== ============================

The rule at the table's widths (90 nm on M2 and M3, 120 nm on M4 and M5, 160 nm on M6 and M7)
left two violations at the north edge and put single cuts under the wide wires, which breaks
the deck's rule on cut widths. It was not taken further.


Fix
---

The rule keeps the least width and doubles the spacing alone (flow/6_cts.tcl, commit f9ec327).
The whole flow was run on 4 threads from the scripts of commit fbcecc6 (release 2.0, which gave
the release build's layout exactly), from those with no rule on the roots at all, and from
commit f9ec327. The router wrote 0 um as taper on the new rule. ``make check-layout`` now holds
the final layout to the rule (at most 2% of the roots' wire tapered), and it passed with
360.0 um under the rule and 1.1 um tapered, the stubs at the pins. ``check-layout-fails`` sees it
fail on a root net without the rule and on one routed tapered, and the check failed on the
release 2.0 layout as well.

The clearance between the roots' wires and any other wire or via on the same layer was read
from each final DEF by a one-off script that is not kept. On M4 to M7 it was 24, 24, 32 and
32 nm before (the least spacing, on 68 shapes of the roots) and 50, 65, 66 and 96 nm after
(twice the least spacing is 48, 48, 64 and 64 nm). Only stubs on M2, where the roots enter their
pins, come closer than twice the least spacing.

The root slews are those of ``make clock-figures``, late, at the loads of each net.

======================================== ============== ============== ==============
figure                                   release 2.0    no rule        double spacing
                                         rule (fbcecc6)                (f9ec327)
======================================== ============== ============== ==============
root wire under the rule / tapered (um)  0 / 361.5      -              360.0 / 1.1
slew at the loads of ``clknet_0_clk``,   58.3 / 42.7    59.6 / 43.3    52.8 / 38.0
SS / FF (ps)
slew at the loads of ``clk``, SS (ps)    47.4           48.6           46.3
slew at the loads of                     29.2           29.5           28.7
``clknet_0_ring_clk``, SS (ps)
``clk`` registers, mean and spread at    243.9 / 33.8   246.3 / 33.5   240.0 / 31.6
SS (ps)
clk setup at the tree stage (ps)         +33.5          +27.4          +27.4
clk setup at global route before         +16.6          +8.5           +7.1
repair (ps)
clk setup, routed (ps)                   +27.3          +19.3          +9.4
hold at FF, routed (ps)                  +5.8           +6.5           +6.7
hold buffers at the tree stage           2,281          2,335          2,335
cells / cell area (um2), routed          58,850 /       58,582 /       59,158 /
                                         8,952.6        8,932.2        8,984.3
router violations                        0              0              0
sign-off setup / hold (ps)               +30.8 / +5.6   +22.0 / +5.9   +18.2 / +6.2
======================================== ============== ============== ==============

The double spacing takes 5.5 ps off the slowest root at SS (6.8 ps against no rule), and the
mean clock arrival at the ``clk`` registers comes 3.9 ps earlier. The setup slack of the ``clk``
group fell. The worst setup paths are data paths in the lanes, a different one in each build.
The tree stage of release 2.0 estimated the roots at double width, which they never got, and its
repair took another course from there (+33.5 ps against +27.4 ps with either of the other two).
Between no rule and the double spacing the figures stay within 1.4 ps up to global routing, and
they part in the repairs of global routing and of the routed ECO. The loss is a change of course
in the repairs, not a slower root. Global routing ended without overflow in all three builds. The sign-off figures come from ``signoff run --only slack,electrical``: release 2.0
from its record (run record Sign-off), the others on the final DEF of each build, and both
passed. Against no rule the double spacing costs 3.8 ps of setup at sign-off and gains 0.3 ps of
hold. ``signoff run --only drc`` on the GDS of commit f9ec327 passed with no violation beyond
the rules that stock blocks break (41,698 markers in 14 such rules)::

  PASS  drc          3 of 3 items passed, 929 s
          note: the deck ran on 51 of the die's 252 windows; --seed draws others


Not checked
-----------

The spacing was read only on the final DEF, and against wires and vias, not the cells' own pins
or obstructions. Whether the 51 windows of the DRC deck hold the roots was not read, and no DRC
ran on the trial with the table's widths. The whole sign-off run and the other checks of
``make checks`` were not run on these layouts. The figures are those of the layout before the
spare cells, which move every cell of release 2.1, so the release build gives the roots' figures
again.
