Runs
====

One line per run that decided something. WNS and TNS are setup figures of the clk group at the
slow corner with 5% OCV and the uncertainty; hold is at the fast corner. A dash marks a figure that
the stage does not give.

==========  ======  =====  ==========  ========  ========  =========  ========  =====  ==========  =========================
commit      lanes   cells  stage       WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC    cell area   record
                                                                                       (um2)
==========  ======  =====  ==========  ========  ========  =========  ========  =====  ==========  =========================
6e916d4     3       39642  placement   +54.7     0         -          -         -      -           runs/cell_counts.rst
fc1480b     4       41247  placement   +53.0     0         -          -         -      6,424.7     runs/placement_lanes4.rst
6e916d4     5       45101  placement   +41.7     0         -          -         -      -           runs/cell_counts.rst
6e916d4     6       47638  placement   +27.3     0         -          -         -      -           runs/cell_counts.rst
5d3f8d0     6       48213  placement   +28.8     0         -          -         -      7,355.2     runs/placement_lanes6.rst
7d77746     6       50731  tree        +25.5     0         +5.3       -         -      7,622.9     runs/layout_first.rst
7d77746     6       51489  global      +48.0     0         +7.7       0         -      7,689.0     runs/layout_first.rst
7d77746     6       52117  routed      +48.4     0         +8.6       0         0      7,737.4     runs/layout_first.rst
a7a8f2f     6       52117  sign-off    +63.2     0         +8.6       -         0      7,737.4     runs/signoff.rst
06e6cd3     6       50723  tree        +11.3     0         +5.3       -         -      7,621.2     runs/layout_first.rst
06e6cd3     6       51497  global      +23.9     0         +7.5       0         -      7,700.1     runs/layout_first.rst
06e6cd3     6       52117  routed      +22.5     0         +8.7       0         0      7,748.6     runs/layout_first.rst
06e6cd3     6       52117  sign-off    +37.8     0         +8.6       -         -      7,748.6     runs/signoff.rst
9059c9c     6       50942  placement   +39.4     0         -          -         -      7,889.2     runs/second_review.rst
a0e50d9     6       54049  tree        +23.1     0         +5.0       -         -      8,198.1     runs/second_review.rst
a0e50d9     6       54767  global      +25.4     0         +6.8       0         -      8,256.6     runs/second_review.rst
a0e50d9     6       54767  routed      +34.1     0         +5.5       0         0      8,256.6     runs/second_review.rst
a0e50d9     6       54767  sign-off    +48.9     0         +6.4       -         0      8,256.6     runs/signoff.rst
e49a227     6       54328  placement   -         -         -          -         -      8,298.7     runs/cell_counts.rst
e49a227     6       -      sign-off    +62.7     0         +6.5       -         -      -           runs/signoff.rst
adb3149     6       -      sign-off    +41.1     0         +9.4       -         -      -           runs/signoff.rst
48b2da5     6       54235  placement   +36.2     0         -          -         -      -           runs/signoff.rst
48b2da5     6       -      tree        +28.3     0         +5.7       -         -      -           runs/signoff.rst
48b2da5     6       -      global      +49.9     0         +7.7       0         -      -           runs/signoff.rst
48b2da5     6       57404  routed      +53.6     0         +7.5       0         0      8,637.4     runs/signoff.rst
48b2da5     6       57404  sign-off    +59.2     0         +6.8       -         0      8,637.4     runs/signoff.rst
137c511     6       54154  placement   +0.9      0         -          -         -      8,270.1     runs/signoff.rst
137c511     6       -      tree        +34.9     0         +6.1       -         -      -           runs/signoff.rst
137c511     6       -      global      +29.7     0         +8.1       0         -      -           runs/signoff.rst
137c511     6       57467  routed      +34.5     0         +9.2       0         0      8,616.8     runs/signoff.rst
137c511     6       57467  sign-off    +40.5     0         +8.8       -         0      8,616.8     runs/signoff.rst
3f99a28     6       53444  placement   +0.2      0         -          -         -      8,470.0     runs/floorplan_regfile.rst
3f99a28     6       -      routed      +38.1     0         +8.5       -         0      -           runs/floorplan_regfile.rst
3a1608b     6       53814  placement   -49.6     -787.5    -          -         -      8,469.4     runs/floorplan_regfile.rst
3a1608b     6       -      tree        +4.6      0         +5.6       -         -      -           runs/floorplan_regfile.rst
3a1608b     6       -      global      +18.9     0         +7.8       0         -      -           runs/floorplan_regfile.rst
3a1608b     6       59193  routed      +24.4     0         +5.9       0         0      9,005.7     runs/floorplan_regfile.rst
3a1608b     6       59193  sign-off    +30.1     0         +5.7       -         -      9,005.7     runs/floorplan_regfile.rst
41445eb     6       59193  sign-off    +30.1     0         +5.7       -         0      9,005.7     runs/signoff.rst
9af4cc7     6       59193  sign-off    +30.1     0         +5.7       -         0      9,005.7     runs/signoff.rst
5e63441     6       59606  ECO placed  +19.3     0         +5.1       0         -      -           runs/eco_restart.rst
5e63441     6       59606  ECO routed  +24.7     0         +5.9       -         0      9,043.9     runs/eco_restart.rst
5e63441     6       59606  ECO sign-   +30.3     0         +5.7       -         -      9,043.9     runs/eco_restart.rst
                           off
27e8996     6       59193  sign-off    +30.1     0         +5.7       -         0      9,005.7     runs/eco_restart.rst
27e8996     6       59606  ECO sign-   +30.3     0         +5.7       -         0      9,043.9     runs/eco_restart.rst
                           off
82c8dba     6       59606  ECO placed  +19.3     0         +4.8       0         -      -           runs/eco_restart.rst
82c8dba     6       59606  ECO routed  +24.5     0         +5.4       -         0      9,043.9     runs/eco_restart.rst
82c8dba     6       59606  ECO sign-   +30.1     0         +5.0       -         -      9,043.9     runs/eco_restart.rst
                           off
1b7a49a     6       59193  sign-off    +30.1     0         +5.7       -         0      9,005.7     runs/eco_restart.rst
1b7a49a     6       59606  ECO sign-   +30.1     0         +5.0       -         0      9,043.9     runs/eco_restart.rst
                           off
554a4a0     6       58468  routed,     +13.1     0         +6.2       -         -      -           runs/power.rst
                           power
368a1c2     6       58963  routed,     +40.7     0         +7.0       -         -      -           runs/power.rst
                           power
890f53c     6       59031  routed,     +24.6     0         +6.1       -         -      -           runs/power.rst
                           power
8d0e2c2     6       59078  sign-off    +52.4     0         +4.7       -         0      8,990.8     runs/power.rst
0d726ab     6       -      routed,     +24.9     0         +6.3       -         -      -           runs/power.rst
                           power
09a0bf2     6       58850  sign-off    +30.8     0         +5.6       -         0      8,952.6     runs/signoff.rst
09a0bf2     6       58850  release     +30.8     0         +5.6       -         0      8,952.6     runs/signoff.rst
368a1c2     6       58135  tree        +40.6     0         +5.1       -         -      8,916.3     runs/clock_tree_regfile.rst
368a1c2     6       58959  global      +29.9     0         +8.1       0         -      8,985.2     runs/clock_tree_regfile.rst
368a1c2     6       58959  routed      +40.7     0         +7.0       0         0      8,985.2     runs/clock_tree_regfile.rst
368a1c2     6       58959  sign-off    +45.5     0         +7.1       -         -      8,985.2     runs/clock_tree_regfile.rst
82d4232     6       58116  tree        +40.6     0         +5.1       -         -      8,915.0     runs/clock_tree_regfile.rst
82d4232     6       58944  global      +30.1     0         +8.1       0         -      8,984.3     runs/clock_tree_regfile.rst
82d4232     6       58944  routed      +40.6     0         +6.8       0         0      8,984.3     runs/clock_tree_regfile.rst
82d4232     6       58944  sign-off    +46.0     0         +4.1       -         -      8,984.3     runs/clock_tree_regfile.rst
f9ec327     6       59158  routed      +9.4      0         +6.7       0         0      8,984.3     runs/clock_root_rule.rst
f9ec327     6       59158  sign-off    +18.2     0         +6.2       -         0      8,984.3     runs/clock_root_rule.rst
4f4b64a     6       55588  placement   -29.1     -186.5    -          -         -      -           runs/spares_placement.rst
4f4b64a     6       -      tree        +24.1     0         +5.5       -         -      -           runs/spares_placement.rst
4f4b64a     6       -      routed      +31.8     0         +6.6       -         0      -           runs/spares_placement.rst
4f4b64a     6       -      sign-off    +37.8     0         +3.4       -         -      -           runs/spares_placement.rst
81f6ada     6       54764  placement   -15.6     -101.3    -          -         -      -           runs/spares_placement.rst
81f6ada     6       -      tree        +3.4      0         +5.2       -         -      -           runs/spares_placement.rst
81f6ada     6       60940  routed      +10.0     0         +8.3       -         0      -           runs/spares_placement.rst
81f6ada     6       60940  sign-off    +16.1     0         +7.5       -         -      -           runs/spares_placement.rst
6f03428     6       60940  revision    +10.0     0         +8.3       -         -      -           runs/metal_trial.rst
cd95a7a     6       60940  revision    +16.1     0         +7.5       -         0      9,168.6     runs/metal_trial.rst
                           sign-off
fc48a06     6       54764  placement   -15.6     -101.3    -          -         -      8,570.0     runs/signoff.rst
fc48a06     6       -      tree        +4.0      0         +5.2       -         -      -           runs/signoff.rst
fc48a06     6       -      global      +30.8     0         +7.3       0         -      -           runs/signoff.rst
fc48a06     6       61488  routed      +25.3     0         +8.9       0         0      9,234.7     runs/signoff.rst
fc48a06     6       61488  sign-off    +37.0     0         +8.2       -         0      9,234.7     runs/signoff.rst
fc48a06     6       61488  revision    +37.0     0         +8.2       -         0      9,234.7     runs/metal_trial.rst
                           sign-off
==========  ======  =====  ==========  ========  ========  =========  ========  =====  ==========  =========================

The rows marked routed, power are builds through routing with the flow's own final timing and the
sign-off's power check alone (``--only power``); their cells are the standard cells of the power
check's instance table without fill and taps.

The sign-off row of commit 3a1608b comes from the checks slack, electrical, clocks and routing
alone, without the DRC deck. The rows of commits 5e63441 and 82c8dba are the restart ECO on the
routed database of release 1.1, before and after the new registers were moved to clock leaves with
room: their placement rows are on global-route estimates, and their sign-off rows come from the
checks slack and electrical alone (82c8dba: also clocks, frozen, structure and crossings). The rows
of commits 368a1c2 and 82d4232 are the clock tree of the register file region before and after,
and their sign-off rows come from the checks slack, clocks and electrical alone. The sign-off row
of commit f9ec327, the clock root rule at double spacing alone, comes from the checks slack,
electrical and drc alone.

The rows of commits 4f4b64a and 81f6ada are the spare cells without and with the revision field.
Their sign-off rows come from the checks slack, electrical and power alone.
The rows of commits 6f03428 and cd95a7a are the metal-only trial of revision 1 on the routed
database that commit 81f6ada builds: the stage's own timing on the flow's extraction, and the
trial's sign-off with the checks frozen, equiv, rtl, lvs, drc, slack, bench, placement and goals.
The rows of commit fc48a06 are the first release build of release 2.1 (``make signoff``), whose
checks stopped on a fault of the Makefile. The release build of commit 0b51581 gave the same final
database byte for byte and the same sign-off figures (runs/signoff.rst, Release 2.1).

The schedule's own runs (period and latency per lane count, bit-exact data checks) are recorded in
runs/schedule.rst.
