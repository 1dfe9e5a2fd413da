fde_engine release 1.0
======================

Release 1.0 hands the fde_engine block to chip integration. The block is one
adaptive 2x2 frequency-domain equalizer engine of the 100G coherent
receiver, hardened flat on ASAP7 at 1.0 GHz with six multiply lanes and four
SRAM macros in an outline of 177.255 x 136.350 um. It runs the streamed
schedule program with a window period of 312 cycles, so the receiver tiles
624 engines. The design is described in the fde_engine specification, its
ports in the fde_engine interface manual, and what the chip must provide
around it in the fde_engine integration notes.

The block is not signed off. The release run ended ``SIGNOFF OPEN`` with two
items open, the window period and the mutants, and the sign-off's release
bars therefore refuse it. The release is made on that routed database.


Release run
-----------

The release was built from a clean checkout of commit 137c511 with an empty
build folder by ``make signoff``, which rebuilds the block from the RTL to
the GDS, runs the whole sign-off with ``--record`` and then the project's own
checks, the hand-off views among them. It took 46 min 21 s on 8 cores and
exited 0: the sign-off gave ``SIGNOFF OPEN`` with 26 checks passed, and every
check of the project passed. ``signoff run signoff/fde_engine.toml
--release`` then ran on the same build and ended ``SIGNOFF FAIL``: 27 checks
passed, and the release bars refused the window period (312 cycles against
256) and the mutants (25 of 30 against 26). Both runs are recorded in the
run record Sign-off of the routed block (Release run). The views record the
commit and the checksums of the final database in
``build/views/sources.txt``.


Targets
-------

The limits are those of the specification. The figures come from the
release run. The SRAMs have a typical timing view only, so every figure of
an SRAM path is an estimate.

================================== ================================ ========================================== ======
target                             limit                            measured                                   met
================================== ================================ ========================================== ======
setup at SS, 5% OCV, both modes    1.0 ns, 30 ps uncertainty        +40.5 ps (func), +5.32 ns (shift)          yes
hold at FF, both modes             8 ps uncertainty                 +8.8 ps                                    yes
window period                      256 cycles                       312 cycles                                 no
latency                            512 cycles                       390 cycles                                 yes
bit-exact to the model             every symbol                     ten bench runs, RTL and both netlists      yes
lanes                              3 to 6                           6, the count with the shortest period      yes
cells                              about 52,000                     52,179 synthesized, 57,467 routed          yes
starting utilization               46%, outline fixed at freeze     47.57% in the locked outline               no
outline                            1.3 : 1                          177.255 x 136.350 um                       yes
SLVT share                         at most 32%                      8.46% routed                               yes
M7 for the chip spine              a third of the tracks            920 of 2,770 tracks free (33.2%)           yes
static IR drop                     2% per rail                      VDD 1.48%, VSS 1.28%                       yes
skew at port registers             50 ps from the mean (func)       9.5 ps (clk, SS)                           yes
power (workload)                   no limit                         38.7 mW                                    --
DRC, LVS, routing, antenna         clean                            pass, antenna not applicable on ASAP7      yes
RTL coverage                       90% lines and branches           99.5% lines, 98.9% branches                yes
mutants caught                     85% of 30, 70% of 20 in control  25 of 30 (83.3%), 17 of 20 (85%)           no
scan shift, 16 chains              every chain                      all pass                                   yes
four-state reset check             no unknown control output        pass on RTL and routed netlist             yes
tiling in the array                unchanged                        pass at 179.712 x 139.860 um               yes
================================== ================================ ========================================== ======

The starting utilization is given for the outline, which was derived at
45.90% when the RTL was frozen a second time and has been locked since. The
streamed RTL of the third freeze was placed in it as it came.


Views
-----

``make views`` writes the hand-off views into ``build/views/`` from the
final database of the layout (``build/flow/10_final``), and
``make check-views`` reads the abstract and both timing models back and
holds them to the final DEF. ``make check-tiling`` places four copies of the
abstract at the array pitch and checks the array.

=================================== ==============================================================
file                                contents
=================================== ==============================================================
``fde_engine.gds``                  the merged layout, with the SRAMs as empty cells
``fde_engine.lef``                  abstract, M1 to M7 obstructed except the spine bands, M7
                                    straps as supply pins
``fde_engine_ss.lib``               timing model at SS, functional mode
``fde_engine_ff.lib``               timing model at FF, functional mode
``fde_engine.v``                    routed netlist
``fde_engine.spef``                 extracted parasitics, one RC corner for both corners
``sdc/*.sdc``                       copies of the constraints: the functional and shift modes,
                                    the interface delays that both source, and the constraints
                                    of the timing models
``fde_engine.pin_order.rst``        pins by edge in order of position
``sources.txt``                     commit and checksums of the final database
=================================== ==============================================================

The integration notes (Views) give what each view leaves out.


Known limitations
-----------------

- The window period of 312 cycles misses the 256 required, so the receiver
  needs 624 engines in place of 512. The adaptation jobs need the register
  file and the butterfly, which the filtering path holds for about 190
  cycles of every slot. 312 is the smallest period that the schedule
  checker's searches placed, not a proven minimum, and reaching 256 needs
  the adaptation interleaved with the filtering path cycle by cycle.
- Mutation testing catches 25 of 30 mutants over all modules against the
  85% required (control logic passes). Each survivor was traced and changes
  no port under any input that the interface manual allows. The reset
  synchronizers' bypass under ``test_mode`` is covered only by the scan
  shift simulation, because the testbench never drives ``test_mode``.
- The SRAMs have a typical timing view only, derated by 10%, so every
  figure of an SRAM path, in the reports and the timing models, is an
  estimate. The GDS holds the SRAMs as empty cells, and the memory
  provider's layouts join them at the chip.
- The static drop is analysed at the feed points of the chip's M8 straps at
  19.98 um per net, a pitch that the integration notes propose and the chip
  must adopt, and with 3 mW added to each SRAM's own power, so it is
  pessimistic against the specification's 3 mW per SRAM. It meets the 2%
  limit but not the 1% aimed for the block.
- The abstract and the timing models have not been used by a chip flow.
  They cover the functional mode only. The constraints source the sign-off
  helper for the mean clock arrival, which a chip flow must provide.
- The floorplan gives the register file no region. Placement put its flops
  beside the sequencer that addresses them, away from the lanes, and the
  ``rf_read`` group meets its setup time there.
- The clock root nets' double-width, double-spacing rule was not realised
  by the router.
- At a step size below 4096 the feedback of filter lags 32 to 63 has a gain
  below 1/16. At 256 the tail was still growing slowly after 98,304
  adaptations of the model.

Corrections
-----------

Two figures of the table above were named loosely. The 52,179 cells are the
sign-off figure ``logic_cells``, which leaves out buffers and ties. The
synthesized count ``synth_cells`` of the same run is 52,287. The skew of 9.5 ps is the ``clocks`` check's item for
``clk`` in functional mode at SS; the run's figure ``port_skew_ns``, the worst
over both modes, is 13.6 ps, from shift mode at SS, where every scan flop
counts as a port register and the limit is 500 ps.
