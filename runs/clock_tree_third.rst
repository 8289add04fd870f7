.. =============================================================
.. clock_tree_third.rst  clk_core trunk within the derated targets
.. =============================================================

==========================================
clk_core trunk within the derated targets
==========================================

1 Run
=====

The specification states the insertion targets at ss with 5% OCV. The
clock check of the earlier records measured the trees as built, so the
clk_core tree of the second clock tree record, at 3.400 ns, was over its
3.5 ns target once the late derate is applied. Three attempts were built by
``make cts`` on the present placement, each routed by ``make route eco``
and measured by ``make clock_check``, all on 8 threads. Sign-off's clocks
check (``signoff run signoff/tsunami_lct.toml --only clocks``) was run on
the routed design of each attempt, and its slack check on the kept one.

Latencies are given at ss from the clock edge at the pin, as the timer
places it, so they hold the delay of the port's driver model (about
0.06 ns). The active edge is the rising one at registers and the falling
one at the SRAMs. *As built* means without derates, *derated* with the
specification's 5% late derate on every cell and net.

2 Clock check
=============

``flow/clock_report.tcl`` now times every sink twice, with the late derate
and as built, and the table gives both. A domain fails when its derated
insertion or derated skew is over the target, which ``clock_derate``,
``insertion_target`` and ``skew_target`` in ``flow/settings_route.tcl``
hold. Table 1 gives the columns of ``clock_tree.txt``.

.. table:: Table 1. Columns of the clock table

   ========  =====================================================
   Column    Contents
   ========  =====================================================
   sinks     clock pins of the domain, controllers included
   earliest  earliest active edge, as built
   latest    latest active edge, as built
   derated   latest active edge with the late derate
   skew      widest spread of one edge over the domain, as built
   derated   the same spread with the late derate
   verdict   ok, or the targets that the derated figures miss
   ========  =====================================================

On the routed design of the second record the check failed, with exit 2
from make::

   func     slow  clk_core  core      2886    3.068   3.400   3.570   0.327   0.343  insertion over 3.5

3 Cause
=======

Table 2 follows the latest clk_core sink of that design from its pin, with
the SPEF of the ECO stage. Below the mux the tree builder put six stages.
It balances every sink around one branching point near the middle of the
2.1 mm channel, so three of the six have a fanout of one or two. The root
and the next buffer only carry the clock 900 um east from the west edge,
and the level after them splits the channel in two.

.. table:: Table 2. Latest clk_core path of the second record, routed, as built

   ===============  ==========  ==========  ======================
   Stage            Cell        Delay, ns   Load
   ===============  ==========  ==========  ======================
   port, buffer     buf_16      0.24        gate and counter chain
   OCC gate         dlclkp_4    0.30
   OCC mux          mux2_8      0.34
   root             buf_16      0.39        1 buffer, 885 um
   branch           buf_16      0.53        2 buffers, 597 um
   level 3          buf_16      0.37        2 buffers
   level 4          buf_16      0.38        4 buffers
   level 5          buf_16      0.44        11 leaves
   leaf             buf_4       0.36        SRAM clock pin
   sink arrival                 3.400       u_hist.u_cp_bank2, fall
   ===============  ==========  ==========  ======================

The port buffer, OCC gate and mux take 0.9 ns and cannot be shortened. The
port needs its buffer, and dlclkp_4 and mux2_8 are the largest of their
kind. mux2_8 passes the falling edge in 0.52 ns even unloaded (0.64 ns
here), so the SRAMs, which take that edge, end about 0.2 ns behind the
registers.

4 Attempts
==========

4.1 Trunk with two branches
---------------------------

The builder still builds every tree first. Its cells below the clk_core
mux are then taken out, and a trunk is put in their place: a clkinv_16
beside the mux, a clkinv_16 at the near end of each branch, and buf_16 taps
that each serve at most 150 sinks within 160 um of the channel (22 taps). A
second builder pass with the tap nets as its only nets clusters each tap's
sinks into leaves, without waiting one tap tree for another. The inner
levels that the builder adds between a tap and its leaves are taken out
again where the tap then drives at most 14 loads (33 cells). The two
inverters switch the long trunk wires in one stage each. In a trial at the
tree stage with 16 taps, buf_16 cells in their place put the latest sink
0.26 ns later (3.52 against 3.27 ns derated). The trunk, branch and tap
nets carried double width and double spacing.

The first build lost the scan_clk delay cells. Setup repair in func mode,
which does not time the scan_clk leg, removed five of the eight among 1,400
buffers, so that scan_clk reached the clk_core registers 2.7 ns before the
clk_smp ones. The scan leg cells are now held with ``set_dont_touch``. The
trees behind clock gates take buf cells as well, as the rest of the trees
below the OCC muxes do (clk_smp latest 2.837 to 2.835 ns).

Attempt 1 met every target at the tree stage and routed. Routed, though,
the skew grew from 0.320 to 0.479 ns. The second branch, at the west end of
its run, drove 11 taps over 1,270 um (441 fF), so the east half came
0.15 ns after the west half, and the counters stayed 0.2 ns ahead of the
registers' mean.

4.2 Three branches balanced by load
-----------------------------------

The taps are divided among three branches in runs along x so that the
heaviest branch net, wire at 0.215 fF/um and tap inputs counted, is as
light as it can be (238, 219 and 251 fF, with 9, 8 and 5 taps). After the
coarse trim of the OCC counter chain, the last chain buffer takes the size
that brings the counters nearest the registers' mean. Attempt 2 met every
target too, and by the check the routed skew fell to 0.347 ns.

Sign-off's clocks check passed, but its timer read the clk_core registers
between 2.378 and 2.937 ns, a spread of 0.56 ns. The router had put 417 um
of the 1.5 mm root net on met1, away from its global route on met3, where
it could not hold a double-width wire along the channel. Sign-off's
extraction gave that net 1,692 ohm in all against 703 ohm in the router's
own, so the far branch came late and the near one early.

4.3 Normal width, double spacing
--------------------------------

The trunk rule keeps double spacing at the normal width. The root net then
lies on met3 for 1,467 of its 1,493 um, and the two extractions agree
(439 and 481 ohm, 275 and 295 fF). Sign-off reads the clk_core registers
between 2.203 and 2.539 ns, a spread of 0.336 ns. This attempt is kept.

A further run kept 0.3 ns of setup margin in every repair, in place of
0.05 ns, to lift clk_smp setup (Section 6). Sign-off then read func setup at
+1.216 ns, but recovery in shift and capture mode missed by 1.070 ns on 242
endpoints from rst_smp_n, because repair had rebuffered the clk_smp reset
tree, which test mode bounds at 10 ns. That run was not kept.

4.4 Figures
-----------

Table 3 gives the latest path of the kept attempt, routed, stage by stage.

.. table:: Table 3. Latest clk_core path of attempt 3, routed, as built

   ===============  ==========  ==========  ========================
   Stage            Cell        Delay, ns   Load
   ===============  ==========  ==========  ========================
   port, buffer     buf_16      0.27        gate and counter chain
   OCC gate         dlclkp_4    0.29
   OCC mux          mux2_8      0.64        falling edge
   trunk root       clkinv_16   0.32        3 branches, 398 fF
   branch 2         clkinv_16   0.42        5 taps, 191 fF
   tap 19           buf_16      0.46        10 leaves, 217 fF
   leaf             buf_16      0.29        SRAM clock pin
   sink arrival                 2.682       u_hist.u_res_bank3, fall
   ===============  ==========  ==========  ========================

Table 4 compares the attempts with the tree they replace. Each pair of
figures is as built, then derated. Slack is the flow's own, setup at ss and
hold at ff in func mode, after the repair of the stage. The last column is
the spread of the clk_core registers as sign-off's timer reads them.

.. table:: Table 4. Attempts, ss, ns

   =========  ======  ============  ============  ============  ======  ======  ========
   Tree       Stage   clk_core      Skew          clk_smp       Setup   Hold    Sign-off
   =========  ======  ============  ============  ============  ======  ======  ========
   before     tree    3.318, 3.484  0.280, 0.294  2.837, 2.979  +0.427  +0.109  -
   before     routed  3.400, 3.570  0.327, 0.343  2.817, 2.957  +0.853  +0.151  0.332
   1          tree    2.846, 2.988  0.320, 0.336  2.835, 2.977  +0.601  +0.109  -
   1          routed  2.975, 3.124  0.479, 0.503  2.774, 2.913  +0.707  +0.149  0.555
   2          tree    2.781, 2.920  0.294, 0.308  2.835, 2.977  +0.507  +0.109  -
   2          routed  2.934, 3.081  0.347, 0.365  2.776, 2.915  +0.870  +0.149  0.560
   3 (kept)   tree    2.802, 2.943  0.299, 0.314  2.835, 2.977  +0.507  +0.109  -
   3 (kept)   routed  2.682, 2.816  0.328, 0.345  2.773, 2.911  +0.101  +0.147  0.336
   =========  ======  ============  ============  ============  ======  ======  ========

For the tree of the second record the last column is sign-off's clock
skew figure. At the tree stage of attempt 3 the worst clock pin slew at ss
was 0.184 ns on clk_core and 0.222 ns on clk_smp, and no clock pin of any
attempt was over the slew limit.

5 Routed design
===============

Table 5 gives the func rows of ``make clock_check`` on the ECO result of
attempt 3. The capture rows equal them, and in shift mode scan_clk reaches
the three domains at ss between 4.978 and 5.479 ns.

.. table:: Table 5. Clock table of the routed design, func mode, ns

   ========  ======  ======  ========  ======  =======  ======  =======
   Clock     Corner  Sinks   Earliest  Latest  Derated  Skew    Derated
   ========  ======  ======  ========  ======  =======  ======  =======
   clk_core  ss      2,886   2.176     2.682   2.816    0.328   0.345
   clk_smp   ss      2,777   2.575     2.773   2.911    0.424   0.445
   clk_cfg   ss      458     1.890     1.931   2.027    0.041   0.043
   clk_core  ff      2,886   0.793     0.977   1.026    0.168   0.177
   clk_smp   ff      2,777   0.918     1.005   1.055    0.211   0.221
   clk_cfg   ff      458     0.678     0.696   0.731    0.019   0.020
   ========  ======  ======  ========  ======  =======  ======  =======

Both targets are met with the derate, clk_core by 0.684 ns and clk_smp by
0.089 ns, and every skew stays within 0.6 ns. Global routing ended with
1,479 gcell edges over the adjusted capacity by 1,717 tracks, all within
the real tracks, so no edge overflowed. Detailed routing ended with 0
violations and 0 antenna violations, as did both ECO passes. Wire length
is 2.21 m with 385,532 vias, and the core is 49% used (2,244,820 um2 with
the SRAMs).

Sign-off's clocks and slack checks were run on this layout, which the
final scripts rebuild byte for byte. They read::

   PASS  clocks       18 of 18 items passed, 451 s
   PASS  slack        63 of 63 items passed, 224 s
   figures: period_ns=12.195 setup_slack_ns=0.37332 hold_slack_ns=0.13823

Table 6 gives the clock figures of its report beside those of the first
sign-off run.

.. table:: Table 6. Sign-off clock figures

   ===================================  ==========  ==========
   Figure                               Before      Attempt 3
   ===================================  ==========  ==========
   Clock pin slew at tt                 145 ps      144 ps
   Port register skew                   0.087 ns    0.065 ns
   Clock skew (worst domain)            0.332 ns    0.336 ns
   Setup slack, func, ss                +1.037 ns   +0.373 ns
   Hold slack, func, ff                 +0.148 ns   +0.138 ns
   ===================================  ==========  ==========

6 Not checked
=============

The func setup at ss fell from +1.037 to +0.373 ns at sign-off. The worst
path runs from the gated coefficient registers of u_canc to its multiplier
products (clk_smp). On clk_smp trees that differ only in the OCC counter
chain, the flow's routed setup came out at +0.707, +0.870 and +0.101 ns in
the three attempts, because setup
repair at global route stops at its 0.05 ns margin or is taken back
whole, and detailed routing then takes up to 0.16 ns. Hold at ff fell from
+0.148 to +0.138 ns.

Only sign-off's clocks and slack checks were run, so its electrical,
equivalence and RTL checks on the netlist with inverters in the clock
trunk are open. The GDS and the views were not written from this layout,
and the OCC and scan simulations were not run on its netlist. clk_smp keeps
the builder's tree and 0.089 ns of derated margin. Its tree stage estimate
was 0.06 ns later than the routed figure, and that of clk_core 0.12 ns
later.
