.. =============================================================
.. clock_tree_second.rst  Clock trees within the insertion targets
.. =============================================================

==========================================
Clock trees within the insertion targets
==========================================

1 Run
=====

The trees were built by ``make cts`` on the present placement, on 8
threads, and taken through ``make route eco gds views
routed_picture clock_check``. Ideas were judged first on the tree stage and
then routed. All latencies are late arrivals at ss without the OCV derate,
as ``make clock_check`` measures them, with the rising edge at registers and
the falling edge at the SRAMs.

2 Cause
=======

The first routed trees missed their targets at ss by 0.165 ns on clk_core
and 0.082 ns on clk_smp. Table 1 follows the latest sink of each domain
from its pin, stage by stage.

.. table:: Table 1. Latest clock paths of the first routed design, ss

   ==============  ==========  =========  ==========  =========  ==============
   Stage           clk_core    Delay      clk_smp     Delay      Net driven
   ==============  ==========  =========  ==========  =========  ==============
   port buffer     clkbuf_16   0.215 ns   clkbuf_16   0.215 ns   19, 10 um
   OCC gate        dlclkp_4    0.290 ns   dlclkp_4    0.289 ns
   OCC mux         mux2_4      0.382 ns   mux2_4      0.303 ns   104, 9 um
   root buffer     clkbuf_16   0.480 ns   clkbuf_16   0.313 ns   969, 534 um
   first branch    clkbuf_16   0.516 ns   clkbuf_16   0.389 ns   657, 480 um
   second branch   clkbuf_16   0.414 ns   clkbuf_16   0.521 ns   501, 1,008 um
   third branch    clkbuf_16   0.397 ns   clkbuf_16   0.534 ns   436, 616 um
   fourth branch   clkbuf_16   0.441 ns                          490 um
   leaf            clkbuf_8    0.443 ns   clkbuf_16   0.431 ns   184, 234 um
   sink arrival                3.665 ns               3.082 ns
   ==============  ==========  =========  ==========  =========  ==============

The OCC cells take 0.89 ns (clk_core) and 0.81 ns (clk_smp) with the port
buffer, against about 0.7 ns in the budget. The tree below the mux is
balanced around a branching point near the middle of each domain, so every
sink sees about the same path as the farthest one. The latest clk_core
sink (u_est.in_position[11]) lies 300 um from the root, and its clock runs
east to x 995 um and back, 3.3 mm in all. Wire delay on these nets is
small. Most of the time goes into the six clkbuf stages of 0.40 to
0.52 ns, because at ss a clkbuf cell spends 0.25 to 0.3 ns in its own two
inner stages before any load. On clk_smp the root buffer at the south edge
drove 534 um north to one lone buffer, which only drove three branch
buffers within 250 um of it.

The tree builder held the OCC counters and synchronizers level with the
registers by a chain of 17 clkbuf_16 from the clk_core port buffer. The
table traces a sink back through at most 16 cells, so the four clk_core
controllers were left out of every row of the clock tree record with a fault
each, and ``make cts`` failed on that as well. They were clocked at
3.490 ns.

Sign-off asks for a buffer at each port that switches, so the port buffer,
which is the tree's root buffer on the port net, stays.

3 Attempts
==========

Table 2 gives the two attempts, each a change of flow/cts.tcl and its
settings that was routed through the ECO passes with 0 DRC violations,
0 antenna violations and positive slack. Attempt 2 was also streamed to
GDS and written as views.

.. table:: Table 2. Attempts, insertion at ss

   =======  ========================================  ===============  ===============  ===============
   Attempt  Change                                    Tree stage, ns   Routed, ns       Routed skew, ns
                                                      clk_core, smp    clk_core, smp    clk_core, smp
   =======  ========================================  ===============  ===============  ===============
   before   none, as in the clock tree record         3.586, 3.200     3.665, 3.082     0.246, 0.316
   1        buf cells in the built trees and port     3.318, 3.018     3.400, 2.995     0.252, 0.463
            buffers, mux2_8 after the tree
   2        as 1, and the clk_smp root buffer         3.318, 2.837     3.400, 2.817     0.327, 0.447
            drives its first branch net, with the
            counter chains rebalanced (kept)
   =======  ========================================  ===============  ===============  ===============

Attempt 1 keeps the builder's tree and changes only its cells, so every
sink gains about the same. It left the counter chains as the builder made
them, so the clk_core controllers were late at 3.477 ns and still outside
the table, and clk_smp kept 5 ps of margin. Attempt 2 takes out the lone
buffer on the clk_smp root net where the branch buffers then see at most
0.40 ns of slew (0.318 ns here). On clk_core the same step would leave
0.446 ns, so that buffer goes back. Buffers of each counter chain are then
taken out, nearest the counters first, until the counters are within
0.1 ns of the registers' mean arrival. The cts log of the kept run reads::

   Root branch: u_occ_core.u_mux.u_cell  buffer kept, 0.446 ns at the branches without it
   Root branch: u_occ_smp.u_mux.u_cell   buffer taken out, 0.318 ns at the branches
   OCC counters: u_occ_core 2 chain buffers taken out, 3.221 ns against 3.278 ns at the registers
   OCC counters: u_occ_smp  1 chain buffers taken out, 2.799 ns against 2.709 ns at the registers

The clk_core chain is now 15 cells deep, so the table counts the four
controllers in their domain (2,886 sinks).

Before these attempts, the builder's own options were tried on the tree
stage alone, without the repair after the tree. None gained on both clocks,
as Table 3 gives, because each setting rebuilt the tree differently.

.. table:: Table 3. Builder options on the tree stage

   =============================================  =========  =========
   Option                                         clk_core   clk_smp
   =============================================  =========  =========
   as committed before (32 sinks, 150 um)         3.590 ns   3.200 ns
   clkinv_8 and clkinv_16 among the tree cells    3.382 ns   3.301 ns
   buf_16 for root, tree and list                 3.171 ns   3.290 ns
   slew aim 0.30 ns                               3.533 ns   3.292 ns
   slew aim 0.20 ns                               3.409 ns   3.495 ns
   buffer distance 400 um                         4.073 ns   3.540 ns
   buffer distance 800 um                         3.380 ns   3.200 ns
   =============================================  =========  =========

With the cells of attempt 1, sink clusters of 16 to 40 sinks and 80 to
200 um and skew bounds of 0.2 and 0.3 ns gave 3.175 to 3.326 ns on clk_core
and 3.018 to 3.278 ns on clk_smp, none earlier on clk_smp than the clusters
in use. The builder's own rebalancing after the cell change made both trees
later (3.423 and 3.079 ns).

4 Routed trees
==============

Table 4 compares the func rows of ``make clock_check`` on the final design
with those of the clock tree record. The capture rows equal the func rows.

.. table:: Table 4. Skew and insertion, func mode

   ========  ======  =======  =====================  =====================
   Clock     Corner  Domain   Before (earliest,      After (earliest,
                              latest, skew)          latest, skew)
   ========  ======  =======  =====================  =====================
   clk_core  ss      core     3.464, 3.665, 0.246    3.068, 3.400, 0.327
   clk_smp   ss      sample   2.870, 3.082, 0.316    2.587, 2.817, 0.447
   clk_cfg   ss      cfg      1.894, 1.925, 0.044    1.870, 1.900, 0.040
   clk_core  ff      core     1.232, 1.313, 0.100    1.138, 1.247, 0.149
   clk_smp   ff      sample   1.036, 1.101, 0.174    0.921, 1.015, 0.218
   clk_cfg   ff      cfg      0.671, 0.697, 0.025    0.665, 0.688, 0.023
   ========  ======  =======  =====================  =====================

All figures are in ns. The before rows of clk_core leave out the four
controllers, which were clocked at 3.490 ns.

Both domains now meet their targets at ss, clk_core by 0.100 ns and
clk_smp by 0.183 ns, and every skew stays within 0.6 ns. The larger clk_smp
skew lies on the falling edge, between the delay RAM (2.615 ns) and the
counters (3.060 ns), whose chain still carries clkbuf cells. The clk_core
skew lies between the controllers (3.068 ns) and the estimator. In shift
mode scan_clk reaches the three domains at ss between 4.949 and 5.438 ns,
with skew up to 0.371 ns.
The worst clock pin slew at ss is 0.229 ns.

Table 5 gives the slack of the final design at both corners in every mode,
from the flow's own timer on the final SPEF files.

.. table:: Table 5. Worst slack of the final design

   =======  =========  =========  =========  =========
   Mode     Setup, ss  Hold, ss   Setup, ff  Hold, ff
   =======  =========  =========  =========  =========
   func     +0.853 ns  +0.541 ns  +4.980 ns  +0.151 ns
   shift    +1.769 ns  +0.562 ns  +7.173 ns  +0.153 ns
   capture  +0.853 ns  +0.562 ns  +4.980 ns  +0.153 ns
   =======  =========  =========  =========  =========

Attempt 1 had left clk_smp setup at +0.431 ns. In attempt 2 it is
+0.853 ns, against +0.847 ns in the first routed design.

5 Not checked
=============

Sign-off was not run on this layout, so its clocks, electrical and
equivalence checks on the swapped cells are open. The buf cells pass the
falling edge 0.02 to 0.05 ns later than the rising one at each stage, which
shifts the duty cycle at the registers slightly, and that was not measured
against the SRAM half-cycle paths beyond the slack above. The insertion
margins rest on the present placement. A new placement gives the builder
another tree, on which the root branch and counter steps act anew, so the
margins can change.
