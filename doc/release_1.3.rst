.. ===========================================================================
.. release_1.3.rst  Release note of tsunami_lct 1.3
.. ===========================================================================

==============================
Tsunami-LCT 1.3 release note
==============================

1 Delivered
===========

Release 1.3 delivers the tsunami_lct block at CANCEL_TAPS = 8 from commit
c9ff627: the RTL with its clock gates, the routed layout with its
spare cells and hand-off views, the constraints of the three modes with
their stand-alone hand-off copies, the metal-only ECO stage, and the
documents that describe them. The views are built by ``make views`` and
are not kept in the repository, except the hand-off constraints, which
constraints/handoff/ holds as generated from this layout. The views are
those of release 1.2 (doc/release_1.2.rst, Table 1), renewed from the
release 1.3 layout.

2 Changes since 1.2
===================

The RTL gates the clock of 1,957 registers in 14 groups that load on a
strobe, through 78 latch clock gates that take the group's own load
enable as their enable and scan_en as their test enable. The registers
lost their enable multiplexers. The testbench and its cases are those of
release 1.2. Function at the ports is unchanged, and the testbench,
coverage, the gate-level runs and the OCC and scan simulations pass as
before. Table 1 gives the figures that changed.

.. table:: Table 1. Figures of release 1.3 against 1.2

   ==================================  ===========  ===========
   Figure                              1.2          1.3
   ==================================  ===========  ===========
   Logic power at the workload, tt     53.8 mW      44.8 mW
   Block power at the workload, tt     103.7 mW     94.7 mW
   Supply current, tt, 1.80 V          57.6 mA      52.6 mA
   Setup slack, func, ss               +1.081 ns    +1.433 ns
   Setup slack, shift and capture      +1.546 ns    +1.638 ns
   Hold slack, ff                      +0.137 ns    +0.138 ns
   clk_core insertion, derated         2.966 ns     2.985 ns
   clk_smp insertion, derated          2.872 ns     2.928 ns
   clk_core worst pair, func, ss       0.540 ns     0.592 ns
   scan_clk across the trees, shift    1.122 ns     1.176 ns
   Clock balance buffers               124          75
   Cells, synthesized                  33,661       33,275
   Die area                            4.705 mm2    4.672 mm2
   ==================================  ===========  ===========

In the layout each gate stands beside the trunk tap of its registers, fed
from the branch net, and drives leaf buffers of its own. clk_core takes
four trunk branches, the coefficient gate's taps hold at most 100
registers on two roots, and the ECO's clock balance holds the leaves that
a delay would make the latest of their tree. A capture-mode ECO pass
repairs the fall of scan_en and, with the shift pass, keeps 1.6 ns of
margin on the test-mode bounds of the reset pins and scan_en.

Within the clk_core tree the worst sink pair in shift mode now reads
0.767 ns, at the two SRAM clock pins whose leaves the balance holds, and
stands in signoff/pending beside the figure across the trees. Clock
insertion grows with the gates, within its caps.

3 Supporting runs
=================

Table 2 gives the runs behind the release. Each has its record in runs/.

.. table:: Table 2. Runs

   ===========================  ================================================================
   Record                       Content
   ===========================  ================================================================
   signoff_release_1_3.rst      ``make signoff`` and ``signoff run --release`` on a clean
                                checkout of the release commit, with their verdict lines
   clock_gating.rst             the trial layouts of the gates, and the power, clock figures and
                                gating checks of the release layout against release 1.2
   power_split.rst              the power of release 1.2 by unit, domain and register group
   metal_eco_drill.rst          the metal-only ECO drill on the release 1.3 layout
   handoff_constraints.rst      the hand-off constraints of the release 1.3 layout
   ===========================  ================================================================

4 Open items
============

The mutation bar stays open: 25 of 30 mutants are caught against 26. The
five survivors are the mutations that survived release 1.2, and the
sign-off's proofs of them stop at a 20 s CPU limit. The project's proofs
of release 1.2 were not run again on the gated RTL. scan_clk in shift
mode misses the sink-pair figure across the trees and within clk_core.
Both items stand in signoff/pending.
