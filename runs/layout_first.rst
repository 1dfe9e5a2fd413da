First layout pass at six lanes
==============================

The six-lane design was taken from placement to a routed, filled and streamed block with
``make gds`` at commit ``7d77746``, on 8 threads, from the placement of the same commit. Every
stage restarts from the checkpoint of the stage before it. Timing is at SS (0.63 V, 100 C) for
setup and FF for hold, with 5% OCV, 10% on the SRAM macros and the clock uncertainty. Up to global
route the wires are estimated, from the ECO stage on they are extracted with the kit's rules and
read back at each corner. Figures on SRAM paths rest on the macros' typical view and are
estimates.

Results
-------

==================  ==========  ==========  ==========  ==========  =========  ======  ========
stage               setup WNS   setup TNS   hold WNS    hold TNS    overflow   DRC     cells
                    (ps, SS)    (ps)        (ps, FF)    (ps)                           (no fill)
==================  ==========  ==========  ==========  ==========  =========  ======  ========
placement           +28.8       0           not timed   not timed                      48,213
clock tree          +25.5       0           +5.3        0                              50,731
global route        +48.0       0           +7.7        0           0                  51,489
detailed route                                                                 0
routed ECO, final   +48.4       0           +8.6        0                      0       52,117
==================  ==========  ==========  ==========  ==========  =========  ======  ========

The setup figure is that of the clk group, the worst in every stage. The placement figure has
ideal clocks. Cell area at the end is 7,737.4 um2 (placement 7,355.2 um2), utilization with taps
and macros 47.71% (45.95% at placement), SLVT 4.8% of the cells. 72,852 fill and decap cells
fill every row, and the 2,567 taps stay in place.

==================================  =====================  =====================
routed clock figure (extracted)     SS                     FF
==================================  =====================  =====================
clk mean latency                    213.0 ps               122.0 ps
clk latency, OCV derates included   171.4 to 259.7 ps      100.7 to 148.7 ps
ring_clk mean latency               85.9 ps                51.3 ps
ring_clk latency, derates included  77.2 to 94.1 ps        44.6 to 57.3 ps
==================================  =====================  =====================

Clock tree
----------

The tree was built with BUFx4 to BUFx12 cells, a skew bound of 30 ps, a slew aim of 60 ps and
clock wires estimated on M5. The builder reported for clk 7,787 sinks, 409 leaf buffers, a depth
of 4 to 6 and a latency of 218.7 to 239.0 ps (skew 20.4 ps), and for ring_clk 185 sinks and
93.7 to 101.0 ps (skew 7.3 ps), both without derates. The five SRAM clock pins were taken off
``clk`` before the tree and each was then joined to the nearest leaf of the register tree, 10 to
35 um from the leaf's buffer::

  cts: u_coef_store.u_coef_sram.u_macro/clk on clknet_leaf_52_clk, 34.9 um from its driver
  cts: u_input_buffer.u_input_sram.u_macro/wclk on clknet_leaf_1_clk, 10.3 um from its driver
  cts: u_spectrum_store.u_spec_sram_a.u_macro/clk on clknet_leaf_33_clk, 23.7 um from its driver

The root nets of both trees (four nets) carry a rule of double width and double spacing. The
router wrote these wires at the least width on every layer (DRT-9973, 473 um of wire), so the
double width is not realised.

Hold repair
-----------

``scan_en`` is left free in the flow so that the scan hops get hold repair. Hold repair added
3,621 buffers in all: 2,235 after the tree, 758 at global route and 628 in the routed ECO. Of
the buffers' loads, 1,820 are scan inputs (SI), 131 flop data pins and 46 SRAM inputs, and
1,190 are further hold buffers in chains. At the 552 SRAM inputs 115 hold buffers stand in such
chains, so the SRAM hold of 50 ps costs far fewer buffers than the five an input that were
planned for, and most of the hold buffers serve the scan hops.

Routing
-------

Global routing on M2 to M7 ended with no overflow (92 tracks short on 79 gcell edges in the first
routes), 443,407 um of wire and a tightest gcell at 113% of what detailed routing can fill, on
0.1% of the die. Detailed routing took 10 s and left no violation. The routed signal wire is
336,730 um, 10,766 um of it on M7, and no M7 signal wire lies inside a spine band (a DEF query
of the final layout over the 18 bands).

Routed ECO
----------

The first report of the routed block read hold at -40 ps on scan inputs, because the timer had
not been given the extracted wires. Read back at each corner, the extracted wires gave FF hold at
-0.2 ps (clk) before the ECO stage and +8.6 ps after it, with setup unchanged at +48.4 ps.

Second layout
-------------

After the first sign-off the clock tree stage buffers the ports that met logic directly (ten
ports) and the grid has M6 straps at 2.7 um (see the power grid and sign-off records). The whole
pass was run again with ``make gds`` at commit ``06e6cd3``:

==================  ==========  ==========  ==========  =========  ======  ========
stage               setup WNS   hold WNS    TNS         overflow   DRC     cells
                    (ps, SS)    (ps, FF)    setup/hold                     (no fill)
==================  ==========  ==========  ==========  =========  ======  ========
clock tree          +11.3       +5.3        0 / 0                          50,723
global route        +23.9       +7.5        0 / 0       0                  51,497
routed ECO, final   +22.5       +8.7        0 / 0                  0       52,117
sign-off            +37.8       +8.6
==================  ==========  ==========  ==========  =========  ======  ========

The first global routes were 160 tracks short on 132 gcell edges, against 92 on 79 before, and the
final route has no overflow. Cell area is 7,748.6 um2, utilization 47.76%, SLVT 3.2% of the cells,
and hold repair added 3,614 buffers. The mean clk latency is 219.4 ps at SS and 125.9 ps at FF.
The setup slack of the flow's own report is 26 ps lower than in the first layout, and 15 ps lower
than sign-off's figure for the same layout.

Checks seen to fail
-------------------

Each check that the new stages make was run once on a bad input and stopped:

=============================================  ===================================================
bad input                                      what stopped it
=============================================  ===================================================
the final DEF with one buffer renamed to its   the stream: ``no layout for BUFx2_ASAP7_75t_R``
RVT twin, whose layout is not merged
the final stage with one filler taken out      the fill check, with 0.015 um2 of the rows left
after fill                                     empty (``fill: rows not filled``)
the final stage without the one-site filler    the filler placement itself (DPL-0002, a gap of
                                               151 sites that it could not fill)
=============================================  ===================================================

Not checked
-----------

- The whole sign-off ran on the first layout only; the second was checked in parts (see the
  sign-off record).
- Shift mode was not timed by the flow. Its hold paths are covered only by leaving scan_en free in
  functional timing.
- The picture ``runs/layout.png`` is of this layout, without the supply grid.
