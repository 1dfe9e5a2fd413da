First placement at six lanes
============================

Six lanes became the committed lane count at commit ``5d3f8d0`` because it comes nearest the
planned 52,000 placed cells (runs/cell_counts.rst). The flow was run with ``make ci-flow`` on 8
threads from synthesis through placement with 16 stitched chains, the floorplan and scan check and
its failing case, and the equivalence proof of the placed netlist against the RTL with scan_en
held at 0. Every step passed, in 4 minutes. The early sign-off run on the placed DEF
(``signoff run signoff/fde_engine.toml --early build/flow/5_place.def``) passed lock, placement,
exceptions, constrained and sdc.

Timing is that of the placed design at the slow corner in functional mode, with 5% OCV, 10% on the
SRAM macros, the clock uncertainty and ideal clocks, before any timing repair.

=============  ========  ========  =========
group          WNS (ps)  TNS (ps)  endpoints
=============  ========  ========  =========
clk            +28.8     0         15,631
rf_read        +176.1    0         240
rf_write       +271.9    0         768
sram_read      +687.8    0         416
ring_clk       +5213.2   0         368
path delay     +268.6    0         1,356
asynchronous   +903.5    0         4
=============  ========  ========  =========

====================================  ================
figure                                value
====================================  ================
placed cells (no taps, no fill)       48,213
sequential cells                      8,719
SLVT share                            7.4%
cell area                             7,355.2 um2
macros                                2,512.5 um2
core                                  21,639.2 um2
utilization (cells, taps, macros)     45.95%
scan_en tree                          181 buffers, 8,708 loads
====================================  ================

Worst path of each group:

- clk: ``g_lane[4].u_lane.product_q_1[37]`` to ``g_lane[4].u_lane.result[17]``, the lane's
  rounding and saturation stage, arrival 922.1 ps against 950.9 ps required.
- rf_read: ``u_sequencer.control[181]`` (a read address) through a read port to
  ``g_lane[0].u_lane.a_q[6]``, arrival 761.8 ps against 938.0 ps.
- rf_write: ``u_sequencer.control[170]`` (a write address) to ``u_regfile.entries[512]``,
  arrival 674.7 ps against 946.6 ps.
- sram_read: ``u_spectrum_store.u_spec_sram_b`` to ``u_spectrum_store.captured[72]``, arrival
  253.6 ps against 941.4 ps (an estimate, from the macro's typical view).

Placed timing is within the period at six lanes as at four, so no long path needed an RTL change
at this stage. Hold, the fast corner and the shift mode are not judged at placement.
