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
==========  ======  =====  ==========  ========  ========  =========  ========  =====  ==========  =========================

The schedule's own runs (period and latency per lane count, bit-exact data checks) are recorded in
runs/schedule.rst.
