.. =============================================================
.. clock_skew_second.rst  Skew per domain with the OCV derates
.. =============================================================

====================================
Skew per domain with the OCV derates
====================================

1 The sign-off's figure
=======================

The release run of commit b72b0b7 reports clock_skew_ns = 0.622 ns. It is
the spread of the latest arrival, as built, over every sink of one clock in
one mode, and its largest value comes from scan_clk in shift mode at ss.
There scan_clk reaches 6,155 register clock pins through all three trees.
The earliest is u_ring.smp_status[0] (clk_cfg tree) at 4.675 ns and the
latest u_canc.coef_q[0][2] (clk_smp tree, behind the coefficient gate) at
5.297 ns. Table 1 splits that spread by tree, from the sign-off's own
timing facts of the same run (timing/shift/ss_100C_1v60/sta.tsv).

.. table:: Table 1. scan_clk arrivals in shift mode at ss, as built

   ========  ======  ========  ========  ========
   Tree      Sinks   Earliest  Latest    Spread
   ========  ======  ========  ========  ========
   clk_smp   2,772   4.803 ns  5.297 ns  0.495 ns
   clk_core  2,925   4.716 ns  5.116 ns  0.400 ns
   clk_cfg   458     4.675 ns  4.756 ns  0.081 ns
   all       6,155   4.675 ns  5.297 ns  0.622 ns
   ========  ======  ========  ========  ========

The project's clock check groups sinks by tree, so it never formed the
0.622 ns figure. Its derated column scales each spread by 1.05, which is
not what any path sees.

2 Measure
=========

A setup path from sink A to sink B sees the late arrival at A less the
early arrival at B, and the timer gives back the late-early difference on
the part of the two clock paths that they share. The skew of a domain is
taken as the worst such difference over every ordered pair of its sinks,
SRAM clock pins included at their falling edge. A hold path sees the same
pair in the other order, so the one figure serves both.
flow/clock_skew_pairs.tcl reads the routed layout with the SDC of a mode,
whose derates are 0.95 early and 1.05 late on cells and nets, and writes the
late and early arrival of every sink and tree cell. flow/clock_skew_pairs.py
finds the worst pair at each tree cell over its branches, with that cell's
late-early difference as the credit.

The layout and extraction were those of the release run of b72b0b7
(layout/final.odb and parasitics/ss_100C_1v60.spef of that run), at
ss_100C_1v60. The fast corner was not run.

3 Result
========

.. table:: Table 2. Worst sink-pair skew with the OCV derates, ss

   =======  ========  ==========  ======  ========  ===================================
   Mode     Clock     Domain      Sinks   Skew      Last shared cell
   =======  ========  ==========  ======  ========  ===================================
   func     clk_core  core        2,937   0.702 ns  clkbuf_0_clk_core
   func     clk_smp   sample      2,777   0.636 ns  u_occ_smp.u_mux.u_cell
   func     clk_cfg   cfg         458     0.159 ns  clkbuf_2_0_0__00578_
   shift    scan_clk  core tree   2,933   0.643 ns  u_occ_core.u_mux.u_cell
   shift    scan_clk  sample      2,773   0.636 ns  u_occ_smp.u_mux.u_cell
   shift    scan_clk  cfg tree    458     0.176 ns  clkbuf_2_0_0__00578_
   shift    scan_clk  all trees   6,164   1.128 ns  load_slew43701
   capture  as func   as func             as func
   =======  ========  ==========  ======  ========  ===================================

clk_core and clk_smp miss the 0.6 ns of the specification by this measure,
and scan_clk over the three trees misses it by about half a nanosecond. In
each case the worst pair parts at or next to the root, so 5% of each of two
branches of 2 to 2.5 ns adds about 0.22 ns to the as-built spread of 0.40
and 0.49 ns. Across the trees in shift mode the shared part ends on the
scan_clk leg ahead of the muxes, and the branches are about 4.5 ns long.

The misses stand in signoff/pending as clock_skew_ocv. The tree was not
changed in this run. A mend must bring the branches of the worst pairs
onto a longer shared trunk, or cut the as-built spread of clk_core and
clk_smp by about 0.1 ns and 0.04 ns. Timing itself is not at stake, since
sign-off times every path with the same derates and credit and passes.
