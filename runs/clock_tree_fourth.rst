.. =============================================================
.. clock_tree_fourth.rst  clk_smp trunk and the coefficient gate
.. =============================================================

======================================
clk_smp trunk and the coefficient gate
======================================

1 Run
=====

On the new placement the routed clock check failed on clk_smp alone. Its
derated insertion was 3.099 ns against the 3.0 ns target. The trunk of
clk_core was made general, so that it now serves any list of sources, and
clk_smp and the coefficient clock gate of u_canc were given trunks of their
own. Every attempt was built by ``make cts`` on the present placement and
judged by the tree stage's clock table. The kept attempt was routed by
``make route eco`` and measured by ``make clock_check``, all on 8 threads.

Latencies are given at ss from the clock edge at the pin, as in the third
clock tree record. *As built* means without derates, *derated* with the
specification's 5% late derate on every cell and net. The as-built target
is therefore 3.0 / 1.05 = 2.857 ns, and routed figures have varied by about
0.15 ns between placements, so the aim was well under that figure.

2 Cause
=======

The routed check read::

   func     slow  clk_smp   sample    2777    2.685   2.951   3.099   0.371   0.390  insertion over 3.0

The clk_smp pin and its controller stand at the south edge near x 3,200 um,
and the domain covers about 1,400 by 1,000 um of the east part of the die.
The only functional clock gate, u_canc.u_coef_gate.u_cell, stood in the
canceller at (3,283, 702) and held 384 coefficient registers. The tree
builder reached it through two buffer levels and built three more below
it. To match that gated branch it padded the ungated one with a stage of
fanout one. Table 1 follows the latest path of that tree, routed.

.. table:: Table 1. Latest clk_smp path before the change, routed, as built

   =====================  ==========  ==========  ==================
   Stage                  Cell        Delay, ns   Load
   =====================  ==========  ==========  ==================
   port                               0.066
   port buffer            buf_16      0.179
   OCC gate               dlclkp_4    0.304
   OCC mux                mux2_8      0.292
   root                   buf_16      0.436       4 buffers, 0.28 pF
   level 2                buffer      0.333       coefficient gate
   coefficient gate       sdlclkp_4   0.337
   level 3                buf_16      0.332       4 buffers
   level 4                buf_16      0.347       4 buffers
   leaf                   buf_16      0.321       26 registers
   sink arrival                       2.951       u_canc.coef_i[6][22]
   =====================  ==========  ==========  ==================

The gated branch thus had six stages below the mux and the ungated one
five, one of them padding (0.438 ns), arriving at about 2.90 ns. Both had
to come down.

3 Change
========

``flow/cts.tcl`` builds a trunk below every source that
``trunk_sources`` in ``flow/settings_route.tcl`` names, each with its own
branch count and tap group shape. The builder's cells below each source
are taken out, the sinks are cut into tap groups, the taps are divided
among the branches by the load of each run, and the builder then only
clusters each tap's sinks into leaves, as the third record describes for
clk_core. A source with no branches drives its taps through one buf_16.
Table 2 gives the sources.

.. table:: Table 2. Trunk sources

   ===========================  ========  =============  ========================
   Source                       Branches  Tap group, um  Taps
   ===========================  ========  =============  ========================
   u_occ_core.u_mux.u_cell      3         160 along x    22 of 6 to 150 sinks
   u_occ_smp.u_mux.u_cell       3         300 by 300     24 of 10 to 150 sinks
   u_canc.u_coef_gate.u_cell    0         300 by 300     3 of 96 to 150 sinks
   ===========================  ========  =============  ========================

The coefficient gate is hung at the root. Its clock pin is moved onto the
clk_smp mux net, and the cell is placed 10 um east of the mux, where the
final legalization put it at (3,218, 16). Below it a buf_16 drives three
taps in the canceller. The gated path below the mux then has four stages
(gate, buffer, tap, leaf), as the ungated path does (root inverter, branch
inverter, tap, leaf). No cell is cloned, so the netlist keeps the one gate
with its enable and test-enable connections. The enable now travels from
the canceller to the south edge, and its setup slack at ss on the routed
design is +11.31 ns, with +1.134 ns of hold at ff.

A branch's load is now weighed with the half perimeter of its taps' box,
in place of their spread along x. The group shape is given per source
because clk_smp fills the height of the die, while clk_core lies in a
channel. The polarity of the trunk cells is checked before the design is
read. A no-branch root that inverts stops the stage (seen once with
clkinv_16). The root-branch step now skips muxes that have a trunk.

4 Attempts
==========

Each attempt was judged by the clock table of the tree stage, and only the
third went on to routing.

4.1 Tap groups along x
----------------------

The first attempt used the clk_core grouping for clk_smp: strips of at most
150 sinks within 160 um along x. In a die-tall domain a strip spans the
whole height, so a tap at its centre reached leaves 600 um away. The latest
sink, u_cfg_smp.cfg_ack at the south edge, came through a tap at mid
height and a lone buf_4 leaf. At the tree stage clk_smp read 2.875 ns as
built, 3.018 ns derated and 0.729 ns derated skew, so this attempt was
dropped. The gated registers were already among the earlier sinks.

4.2 Groups cut along y at 160 um
--------------------------------

The second attempt cut every strip along y at the same 160 um. That gave
59 clk_smp taps with 1 to 140 sinks, and it also split the clk_core channel
into 44 taps. The branch nets grew to 570 to 604 fF, and clk_smp read 3.114
ns as built, with clk_core at 3.103 ns. This attempt was dropped.

4.3 Group shape per source
--------------------------

The third attempt gives each source its own group shape. clk_core keeps its
160 um strips and its 22 taps, and clk_smp takes 300 by 300 um groups,
which suits its 1.7 sinks per 1,000 um2. At the tree stage clk_smp read
2.843 ns as built and 2.985 ns derated, with a derated skew of 0.417 ns.
The tree-stage estimate of the long trunk nets proved pessimistic, and
routed clk_smp fell to 2.624 ns as built and 2.756 ns derated. This
attempt is kept.

A variant with five branches and 220 by 220 um groups was also built at the
tree stage. Its runs along x still covered the full height, so the branch
nets stayed near 300 fF while the root drove five inverters. The latest
sink came at 2.957 ns, and the variant was not routed.

4.4 Figures
-----------

Table 3 follows the latest sink of the kept attempt, routed. The delays
come from the router's extraction at ss, and the arrival counts from the
pin, like the clock table.

.. table:: Table 3. Latest clk_smp path of attempt 3, routed, as built

   =====================  ==========  ==========  ========================
   Stage                  Cell        Delay, ns   Load
   =====================  ==========  ==========  ========================
   port, buffer           buf_16      0.268       gate and counter chain
   OCC gate               dlclkp_4    0.298
   OCC mux                mux2_8      0.646       falling edge
   trunk root             clkinv_16   0.291       3 branches
   branch 2               clkinv_16   0.471       7 taps
   tap 23                 buf_16      0.431       4 leaves, 770 um east
   leaf                   buf_8       0.219       SRAM clock pin
   sink arrival                       2.624       u_front.u_delay_ram, fall
   =====================  ==========  ==========  ========================

The latest registers, the products of u_canc.g_multiplier[1], come through
branch 1 and a tap of 14 leaves at 2.588 ns (mux 0.372, root 0.321,
branch 0.468, tap 0.509 and leaf 0.365 ns). The earliest sinks, the write
address registers of u_front, come through a tap of fanout one at
2.190 ns. The 384 gated registers arrive between 2.376 and 2.496 ns.

Table 4 compares the attempts with the tree they replace. Each pair of
figures is as built, then derated. Slack is the flow's own, setup at ss and
hold at ff in func mode, worst over clk_core and clk_smp, after the repair
of the stage.

.. table:: Table 4. Attempts, ss, ns

   =========  ======  ============  ============  ============  ======  ======
   Tree       Stage   clk_smp       Skew, smp     clk_core      Setup   Hold
   =========  ======  ============  ============  ============  ======  ======
   before     routed  2.951, 3.099  0.371, 0.390  2.881, 3.025  +0.463  +0.149
   1          tree    2.875, 3.018  0.694, 0.729  2.815, 2.956  +0.482  +0.144
   2          tree    3.114, 3.269  0.681, 0.715  3.103, 3.258  +0.374  +0.101
   3 (kept)   tree    2.843, 2.985  0.398, 0.417  2.890, 3.035  +0.460  +0.116
   3 (kept)   routed  2.624, 2.756  0.398, 0.418  2.888, 3.033  +0.823  +0.149
   =========  ======  ============  ============  ============  ======  ======

5 Routed design
===============

Table 5 gives the func rows of ``make clock_check`` on the ECO result of
attempt 3. The capture rows equal them, and in shift mode scan_clk reaches
the three domains at ss between 5.068 and 5.318 ns.

.. table:: Table 5. Clock table of the routed design, func mode, ns

   ========  ======  ======  ========  ======  =======  ======  =======
   Clock     Corner  Sinks   Earliest  Latest  Derated  Skew    Derated
   ========  ======  ======  ========  ======  =======  ======  =======
   clk_smp   ss      2,777   2.190     2.624   2.756    0.398   0.418
   clk_core  ss      2,937   2.198     2.888   3.033    0.489   0.514
   clk_cfg   ss      458     2.021     2.107   2.212    0.086   0.090
   clk_smp   ff      2,777   0.796     0.943   0.990    0.161   0.169
   clk_core  ff      2,937   0.796     1.046   1.098    0.179   0.188
   clk_cfg   ff      458     0.730     0.777   0.816    0.046   0.049
   ========  ======  ======  ========  ======  =======  ======  =======

clk_smp meets its target by 0.244 ns derated, and clk_core by 0.467 ns.
Every skew stays within 0.6 ns derated. Table 6 gives the slack after the
ECO in each mode. The capture figures were taken from the ECO design with
capture.sdc and the stage's SPEF, because the flow's logs report func and
shift only.

.. table:: Table 6. Routed slack after the ECO, ns

   =======  ========  ===========  =========
   Mode     Clock     Setup, ss    Hold, ff
   =======  ========  ===========  =========
   func     clk_core  +0.972       +0.149
   func     clk_smp   +0.823       +0.149
   shift    scan_clk  +13.835      +0.149
   capture  clk_core  +0.972       +0.149
   capture  clk_smp   +0.823       +0.159
   =======  ========  ===========  =========

Global routing ended with 612 gcell edges over the adjusted capacity by 656
tracks, all with free tracks. Detailed routing ended with 0 violations and
0 antenna violations, as did both ECO passes. Wire length is 2.18 m with
381,018 vias, against 2.22 m and 382,069 before, and the core is 49% used
(2,250,976 um2 with the SRAMs).

The worst clock pin slew at the typical corner was read from the ECO
design with the typical library and the ss SPEF, whose wires are the
slowest. It is 0.138 ns on clk_smp, 0.115 ns on clk_core and 0.126 ns on
clk_cfg, all within 150 ps. A second build from the final scripts gave the
same tree and ECO DEF files, byte for byte.

Sign-off's clocks check (``signoff run signoff/tsunami_lct.toml --only
clocks``) was run on this layout and read::

   PASS  clocks       18 of 18 items passed, 386 s

Table 7 gives the figures of its report beside those of the third record.

.. table:: Table 7. Sign-off clock figures

   ===================================  ==========  ==========
   Figure                               Third       Attempt 3
   ===================================  ==========  ==========
   Clock pin slew at tt                 144 ps      123 ps
   Port register skew (worst)           0.065 ns    0.217 ns
   Clock skew (worst domain)            0.336 ns    0.518 ns
   ===================================  ==========  ==========

The worst port register skew is that of clk_smp, against a limit of
0.5 ns. It comes from u_canc.res_valid at 2.256 ns against a mean of
2.473 ns. The clock skew figure does not name its domain, and sign-off was
not run on the new placement before this change, so neither figure can be
set against the old tree.

6 Not checked
=============

``make equiv`` checks the placed netlist, which this change leaves as it
was. The same recipe was run once on the ECO netlist in its place, which
the final netlist copies, and read::

   Verdict: EQUIVALENT (exit 0)

That result was not kept in the build, and sign-off's own equivalence
check was not run. Neither were the OCC and scan simulations on the routed
netlist, nor sign-off's electrical and slack checks. Section 13 of the
specification still describes the clk_smp tree of the second record, with
its root buffer at the south edge.
