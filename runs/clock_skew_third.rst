.. =============================================================
.. clock_skew_third.rst  Clock balance of the ECO for pair skew
.. =============================================================

=====================================
Clock balance of the ECO for pair skew
=====================================

1 Cause
=======

On the release 1.0 layout the worst sink pair with the 5% OCV and the
common-path credit read 0.702 ns on clk_core and 0.636 ns on clk_smp at ss
(runs/clock_skew_second.rst). The spread as built was within 0.5 ns, but
the branches part close to their roots, so 5% of each of two branches of
2 to 2.5 ns comes on top. The pairs were these:

* clk_core, parted at the port buffer: the four OCC counter flops
  (u_occ_core.pulse_count, u_occ_core.u_sync), early 2.194 ns, against the
  far SRAM clock pins on their falling edge (u_hist.u_res_bank2, late
  2.921 ns). Below the mux the earliest leaves of branch 0 (u_est, 2.135
  ns early) against the same SRAMs gave 0.68 ns.
* clk_smp, parted at the mux: the front-end leaves of taps 16, 21 and 22
  (2.123 ns early) against the coefficient registers behind the gate
  (2.870 ns late).

2 Fix
=====

The ECO stage (``make eco``) balances the trees before its repair. It
writes the arrivals of every sink and tree cell of the routed design in
func and shift mode at ss (flow/clock_skew_pairs.tcl, with OpenROAD, the
timer that the sign-off runs), and flow/clock_balance.py finds each leaf
whose earliest sink pairs above 0.52 ns with the latest sink of another
branch. scan_clk pairs count within one tree, below its mux. Each such
leaf gets one delay buffer between the leaf buffer and its sinks, a copy
of the leaf buffer of at least drive 2, so the sinks keep their slew. The
func pass of the ECO applies the edits and repairs with them. The balance
then runs again on the func pass's result, and the shift pass applies a
second round for leaves where the first buffer fell short.

The target of 0.52 ns keeps 0.08 ns for the difference between the
router's extraction, which the balance reads, and the sign-off's, which
was up to 0.04 ns a sink on this layout.

3 Attempts
==========

Each attempt was an ECO run on the same routed design (the route stage of
the release flow, which repeats exactly at 8 threads), judged with the
sign-off's extraction and timer, and the last three by a whole clean
``make signoff``, of which the first two were stopped after their clocks
check failed. Table 1 gives them.

.. table:: Table 1. Attempts at ss, worst sink pair

   ===============================================  ==========  =========  ========================================
   Attempt                                          clk_core    clk_smp    Outcome
   ===============================================  ==========  =========  ========================================
   release 1.0 layout                               0.702 ns    0.636 ns   both over 0.6 ns
   four SRAM clock pins one level up, 5 buf_4       0.603 ns    0.533 ns   SRAMs overshot, core tree 0.684 ns
   delays, router's table of func mode                                     in shift
   109 buf_4 delays, router's table of func mode    0.609 ns    0.518 ns   counter pair short, core tree 0.644 ns
                                                                           in shift
   113 and 1 buf_4 delays, OpenROAD's tables of     0.523 ns    0.518 ns   clean run (fa7ac47): clocks check,
   func and shift, second round                                            374 pins up to 182 ps at tt
   113 copies of the leaf buffer                    0.558 ns    0.517 ns   clean run (834c1ca): clocks check,
                                                                           4 counter pins at 150.22 ps at tt
   113 and 1 copies of at least drive 2             0.541 ns    0.517 ns   release 1.1
   ===============================================  ==========  =========  ========================================

Hanging the four far SRAM clock pins one level up took 0.25 to 0.32 ns off
them in func mode, more than they were late by, and in shift mode, where the
falling edge leaves the mux from scan_clk, the SRAMs became the earliest
sinks of the core tree. A buf_4 on a leaf of up to 19 registers broke the
clock slew limit at the typical corner, and so did a clkbuf_1 copy on the
OCC counter leaf, by 0.2 ps. A buf_4 on the counter leaf also added only
0.10 ns, since the clkbuf_1 before it then drove one input instead of four
flops, which is why the second round was added.

The router's own timer reads scan_clk's leg in shift mode about 0.2 ns a
clkbuf_16 stage, where the sign-off's timer reads 0.41 to 0.51 ns, so it
put the scan_clk arrivals of the clk_smp tree 2.3 ns early. In func mode
both agree to the picosecond. The balance therefore reads its arrivals
from OpenROAD (tools/README.rst, Section 7).

4 Result
========

Table 2 gives the worst pair of each domain on the layout of the release
1.1 sign-off run (runs/signoff_release_1_1.rst), from its database and
extraction, with ``make clock_skew_pairs``.

.. table:: Table 2. Worst sink pair with the 5% OCV, release 1.1 layout

   =======  ========  ==========  ========  ========  =========================
   Mode     Clock     Domain      ss        ff        Shared to
   =======  ========  ==========  ========  ========  =========================
   func     clk_core  core        0.541 ns  0.203 ns  u_occ_core.u_mux
   func     clk_smp   sample      0.517 ns  0.147 ns  u_occ_smp.u_mux
   func     clk_cfg   cfg         0.159 ns  0.075 ns  clkbuf_2_0_0__00578_
   shift    scan_clk  core tree   0.438 ns  0.242 ns  u_occ_core.u_mux
   shift    scan_clk  sample      0.517 ns  0.147 ns  u_occ_smp.u_mux
   shift    scan_clk  cfg tree    0.176 ns  0.082 ns  clkbuf_2_0_0__00578_
   shift    scan_clk  all trees   1.123 ns  0.412 ns  scan_clk pin
   capture  as func   as func
   =======  ========  ==========  ========  ========  =========================

Every domain tree is within 0.6 ns in every mode at ss and ff. scan_clk
across the three trees in shift mode stays at 1.123 ns at ss. The trees
part at the scan_clk leg ahead of the three muxes, 3 mm apart, so both
branches of such a pair are about 4.5 ns long and 5% of each adds about
0.45 ns to any spread as built. It stays in signoff/pending as
clock_skew_ocv. The sign-off times the shift paths between the trees with
the same derates and credit, and they pass.

The balance added 114 delay buffers, 113 in the first round and one in
the second, on the OCC counter leaf. The latest sinks did not move, so
insertion is as before (2.895 and 2.861 ns derated). In the sign-off, setup
slack in func at ss rose from +1.118 to +1.247 ns, shift and capture
stayed at +0.224 ns and hold at +0.143 ns, and the clock pin slew at tt
fell from 146 to 126 ps (runs/signoff_release_1_1.rst). The router's own
timing after the func pass read +1.064 ns of setup slack and +0.148 ns of
hold slack, at 49% utilization of 2.25 mm2 of cell area, macros included. The as-built
spread of the project's clock check fell from 0.386 to 0.337 ns on
clk_core and from 0.490 to 0.404 ns on clk_smp.

5 Not checked
=============

The balance was not tried at other targets, and the clock trunks were not
rebuilt. The pair skew at the typical corner was not measured.
