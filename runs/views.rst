Hand-off views of the second layout
===================================

The views were written by ``make views`` at commit ``356235b`` and checked by ``make check-views
check-views-fails`` (45 s in all on 2 threads). They come from the final database of the second
layout in runs/layout_first.rst, which ``make gds`` built in ``build/flow`` with the layout scripts
of commit ``06e6cd3``. Its floorplan stage ran before the outline lines of commit ``ab56365``,
which fix the same die. The database was named by its full path
(``FINAL=$PWD/build/flow/10_final``), so that make took the checkpoint as it stood and ran
no layout stage. ``build/views/sources.txt`` keeps the commit and the checksums of the files read:

=====================  ================
file                   SHA-256, first 12
=====================  ================
``10_final.odb``       ``ae1115ec3295``
``10_final.def``       ``bf10f24df04f``
``10_final.v``         ``f9b221065aaf``
``10_final.spef``      ``03993f918bba``
=====================  ================


Views
-----

=====================================  =========================================================
file in ``build/views``                contents
=====================================  =========================================================
``fde_engine.lef``                     abstract: 119 signal pins, VDD and VSS with 17 M7 straps
                                       each, obstructions on M1 to M7 over the die except the 18
                                       spine bands on M7
``fde_engine_ss.lib``                  timing model at SS (0.63 V, 100 C), functional mode
``fde_engine_ff.lib``                  timing model at FF (0.77 V, 0 C), functional mode
``fde_engine.v``                       copy of the final netlist
``fde_engine.spef``                    copy of the final parasitics, one RC corner
``fde_engine.gds``                     copy of the final stream, SRAMs as empty cells
``sdc/*.sdc``                          copies of the four constraint files
``fde_engine.pin_order.rst``           pin order by edge, from ``scripts/pin_order.py``
``sources.txt``                        commit and checksums of the final database
=====================================  =========================================================

The abstract is written with every layer that the block uses blocked over the whole die, and
``scripts/open_spine_bands.py`` then replaces the M7 obstruction by the die without the M7
blockages of the final DEF. That leaves the 18 spine bands of 3.2 um open over the full height,
in 19 obstruction rectangles. The pins are those of the DEF, on M4 on the west and east edges, on
M5 on the north edge and, for the supplies, on M7.

Each model was written in a session with its own corner alone, the final SPEF and
``constraints/fde_engine.views.sdc``, which sets ``timing_model`` and reads the functional
constraints. The shared constraint file then leaves out ``set_driving_cell``.


Key arcs
--------

Each figure is the first entry of its table (no clock or input slew, the least load of the
table), the worst over the bus bits. Clock-to-output is the late arc. The models leave the OCV
derate out of the output arcs, so the chip's 5% late derate on cell delays applies to them as to
its own cells.

=======================================  ==========  ==========
figure (ps)                              SS          FF
=======================================  ==========  ==========
``sym_data`` clock to output             314.12      179.02
``sym_data`` clock to output, early      269.12      157.98
``sym_valid`` clock to output            312.90      177.81
``win_*`` setup                          -16.49      -20.83
``win_*`` hold                           140.29      91.93
``ring_out_*`` clock to output           401.96      193.73
``ring_in_*`` setup                      421.30      217.36
``clk`` minimum period                   1000.00     631.99
``clk`` insertion delay, late            231.77      141.87
=======================================  ==========  ==========

A session of the router on the same database and SPEF timed the ports flat, with no load on
``sym_data[0]`` and no slew at the clock pin. The setup and hold tables equal flat timing without
the clock uncertainty, and the output arc equals flat timing once derated:

==========================================  ======  ===========  ======================
figure (ps)                                 corner  flat timing  model
==========================================  ======  ===========  ======================
``sym_data[0]`` rising, clock to output     SS      310.08       295.33 x 1.05 = 310.10
``sym_data[0]`` rising, clock to output     FF      178.98       170.75 x 1.05 = 179.29
``win_data[0]`` falling, setup              SS      -40.88       -40.89
``win_data[0]`` falling, setup              FF      -37.33       -37.34
``win_data[0]`` falling, hold               SS      110.92       110.91
``win_data[0]`` falling, hold               FF      78.64        78.65
==========================================  ======  ===========  ======================


Drivers and corners
-------------------

The two precautions were tried on the same database. With the input drivers, OpenROAD (which read
the final DEF and SPEF) counted the driver of ``clk`` into the arcs, and the router did not. All
figures are at SS, rising, first table entries:

=================================================  =======================  ==================
session                                            ``sym_data[0]`` clock    ``win_data[0]``
                                                   to output (ps)           setup (ps)
=================================================  =======================  ==================
OpenROAD, functional constraints with drivers      322.4                    -83.9
OpenROAD, views constraints                        297.9                    -65.5
router, functional constraints with drivers        295.3                    -50.9
router, views constraints                          295.3                    -50.9
=================================================  =======================  ==================

An FF model written with both corners loaded (``write_timing_model -corner fast``) kept the FF
arcs but took the SS minimum period of ``clk``, and the check rejected it::

  clk minimum period (ps)                           1000.00          1000.00
  FAIL minimum period of clk at FF (1000.00 ps) is not smaller than at SS (1000.00 ps)

Both model sessions warned that the model leaves out exceptions given with ``-through`` or
``-to`` (tools/log_excerpts.rst). In these constraints those are the register file's path groups
and the exceptions between the two clocks, none of which ends at a port.


Check
-----

``check-views`` has OpenROAD read the technology LEF, the abstract and both models, and lists
what it read. ``scripts/check_views.py`` holds that against the final DEF and the Liberty text.
The abstract must have the die's size, every DEF pin with the same name, direction, layer, edge
and shapes, the supply pins on M7, an obstruction on each of M1 to M7 and none inside a spine band.
Each model must have every signal port with the DEF's direction as written and as the timer reads
it, ``clk`` and ``ring_clk`` as clocks, and a setup arc on every input or a clock-to-output arc on
every output, on ``clk`` for ``win_*`` and ``sym_*`` and on ``ring_clk`` for ``ring_*``.
``scan_en`` and ``test_mode`` are held constant in the functional mode and need no arc. The FF
clock-to-output on ``sym_data`` and the FF minimum period of ``clk`` must be smaller than at SS.
The read-back must give no warning. The check passed::

  pins: 119 signal pins and VDD, VSS with 34 M7 straps read back
  obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP; 18 of 18 spine bands open on M7
  check_views: the LEF and both timing models agree with the final block

``check-views-fails`` moves ``win_data[3]`` to M3 and closes the first spine band in a copy of
the LEF, drops the direction of ``sym_valid`` from a copy of the SS model, and puts the SS model
under the FF name. The check failed as required::

  FAIL pin win_data[3] is on M3 in the LEF and on M4 in the DEF
  FAIL M7 obstruction over the spine band at x = 3.200 um
  FAIL sym_valid has no direction in fde_engine_ss
  FAIL sym_valid is read by the timer as unknown from fde_engine_ss
  FAIL clock-to-output on sym_data at FF (314.12 ps) is not smaller than at SS (314.12 ps)
  FAIL minimum period of clk at FF (1000.00 ps) is not smaller than at SS (1000.00 ps)

Yosys read both models without a message (``read_liberty -lib``, run once by hand).


Not checked
-----------

- No chip placed or routed the block from these views. Whether a top router reaches the edge
  pins, which lie inside the abstract's M4 and M5 obstructions, is untried.
- The abstract carries no antenna figures for the pins.
- There is no model of the shift mode, and no model at the typical corner.
- The minimum period of ``clk`` in the SS model (1000.00 ps) is not that of a flat
  ``report_clock_min_period`` in the same kind of session (987.88 ps). The cause was not sought.
- Only the first entries of the tables were compared with flat timing, and only for the two bits
  above.
- Paths through the SRAMs rest on their typical-only view, so the minimum period and any figure
  of such a path is an estimate.
- The copies of the netlist, SPEF and GDS were not compared with their sources beyond the
  checksums of the database files in ``sources.txt``.
- The whole sign-off run that was under way on the same database does not judge these views.


Third layout
------------

``make views`` and ``make check-views check-views-fails`` ran again inside ``make checks`` at
commit ``a0e50d9`` on the final database of the third layout, whose outline is 177.255 x
136.350 um. ``build/views/sources.txt`` names that commit and the database's checksums. The
abstract has 119 signal pins, VDD and VSS with 18 M7 straps each, and 19 spine bands open on M7.
The check passed and its failing cases failed::

  pins: 119 signal pins and VDD, VSS with 36 M7 straps read back
  obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP; 19 of 19 spine bands open on M7
  check_views: the LEF and both timing models agree with the final block

=======================================  ==========  ==========
figure (ps)                              SS          FF
=======================================  ==========  ==========
``sym_data`` clock to output             356.01      198.87
``sym_data`` clock to output, early      288.41      166.18
``sym_valid`` clock to output            319.23      180.53
``win_*`` setup                          -43.65      -33.14
``win_*`` hold                           155.31      95.55
``ring_out_*`` clock to output           357.69      146.43
``ring_in_*`` setup                      363.04      194.84
``clk`` minimum period                   1000.00     563.84
``clk`` insertion delay, late            260.51      145.99
=======================================  ==========  ==========

The flat timing comparison of the second layout was not repeated on this one.


Release layout
--------------

``make views`` and ``make check-views check-views-fails`` ran inside the ``make checks`` of the
release layout, make signoff at commit ``137c511``, on the final database of the fourth layout.
``build/views/sources.txt`` names that commit and gives one uncommitted file, ``runs/signoff.csv``,
which the whole sign-off run of the same make had just rewritten with its figures. The checksums
of the database files, first 12 of SHA-256:

=====================  ================
file                   SHA-256, first 12
=====================  ================
``10_final.odb``       ``97278c938bc6``
``10_final.def``       ``ade1a9870520``
``10_final.v``         ``4ba0e4f34076``
``10_final.spef``      ``d11845435c05``
=====================  ================

The DEF is the one that the whole sign-off run read. The abstract has 119 signal pins, VDD and VSS
with 18 M7 straps each, and its M7 obstruction is 19 rectangles around the 19 spine bands. The
pin order written with the views equals the pin and supply tables of the integration notes. The
check passed::

  pins: 119 signal pins and VDD, VSS with 36 M7 straps read back
  obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 SLVTN SLVTP; 19 of 19 spine bands open on M7
  check_views: the LEF and both timing models agree with the final block

=======================================  ==========  ==========  =====================
figure (ps)                              SS          FF          third layout, SS
=======================================  ==========  ==========  =====================
``sym_data`` clock to output             371.14      204.09      356.01
``sym_data`` clock to output, early      311.96      176.28      288.41
``sym_valid`` clock to output            328.27      184.43      319.23
``win_*`` setup                          -21.23      -22.85      -43.65
``win_*`` hold                           132.65      87.00       155.31
``ring_out_*`` clock to output           177.18      97.65       357.69
``ring_in_*`` setup                      310.37      160.71      363.04
``clk`` minimum period                   1000.00     606.39      1000.00
``clk`` insertion delay, late            242.65      143.62      260.51
=======================================  ==========  ==========  =====================

The ring outputs are now sized for the 34 fF of a hop, and their clock-to-output in the first
table entry (the least load) is half that of the third layout. The tiling check takes the arcs at
34 fF (runs/tiling.rst, Release layout). The failing cases were rejected with::

  FAIL pin win_data[3] is on M3 in the LEF and on M4 in the DEF
  FAIL M7 obstruction over the spine band at x = 3.200 um
  FAIL sym_valid has no direction in fde_engine_ss
  FAIL sym_valid is read by the timer as unknown from fde_engine_ss
  FAIL clock-to-output on sym_data at FF (371.14 ps) is not smaller than at SS (371.14 ps)
  FAIL minimum period of clk at FF (1000.00 ps) is not smaller than at SS (1000.00 ps)

Not run on this layout: the flat timing comparison of the second layout, and a read of the views
by a chip flow.


Layout corrections
------------------

``make views check-views check-views-fails`` ran again on the build of the whole run of commit
``41445eb`` (runs/signoff.rst, Layout corrections), whose final DEF is the layout of commit
``3a1608b``. ``build/views/sources.txt``:

=====================  ================
file                   SHA-256, first 12
=====================  ================
``10_final.odb``       ``8fb3ca9d2856``
``10_final.def``       ``0c309e9aa092``
``10_final.v``         ``aada0255c9bc``
``10_final.spef``      ``fdd21bee18c2``
=====================  ================

The views check passed (the LEF and both timing models agree with the final block), and its fault
check rejected the same four spoiled copies. The pins keep their edges and order but not their
places: the north group now starts at x = 61.8 um, where it started at 98.2 um, and the symbol
pins at y = 26.4 um, where they started at 18.8 um (integration notes, Pins).


Release 1.1
-----------

``make signoff`` from a clean checkout of commit ``9af4cc7`` ran ``make views check-views
check-views-fails`` on its own build (runs/signoff.rst, Release 1.1). The final database was the
same as above, and ``build/views/sources.txt`` names commit ``9af4cc7`` with the same four
checksums. Both checks passed as before.
