.. =============================================================
.. spare_cells.rst  Spare cell population of release 1.2
.. =============================================================

Spare cells
===========

1 Change
========

The layout of release 1.1 had no spare cells, so a functional fix after
tape-out would have needed a new placement and new base layers. The
placement stage now adds 26 clusters of 13 cells (flow/spare_cells.tcl,
settings in flow/settings.tcl), placed by the density of each region's
cells after global placement and fixed once legalized. The mix, the
placement rule and the tie-off are given in the Tsunami-LCT block
specification, Section 11.5. The placement log of the build of commit
21ec156 reads::

   Spare cells: smp  17 clusters for  21802 logic cells
   Spare cells: core  8 clusters for  10244 logic cells
   Spare cells: cfg   1 clusters for   1232 logic cells
   Spare cells: 338 in clusters of 13, for 33662 logic cells

A first version counted only cells that keep their unit's name, which
after synthesis are the registers alone, and gave clk_smp 11 clusters for
the 21,802 cells of the sample region. The domains now follow the
floorplan's regions.

The clock tree, route and ECO stages each read the 364 spare and tie cells
back, keep the gates, tie cells and tie nets from repair, and stop if one
is lost or no longer fixed. Every stage logged ``Spare cells: 364 kept``.

2 Side effects
==============

The repair of the new layout put inverter pairs (rebuffer cells) between
scan flops in 1,530 places, which the chain map took for broken chains.
The chain map now follows inverters and fails on a chain that inverts, and
``make chains_mutant`` shows that fault on a copy with one inverter ahead
of a scan input::

   FAULT chain 3 inverts between u_corr.res_stage[15]$_DFF_P_ and u_corr.segment_neg_i[5]$_DFF_P_
   chain map fails on the invert copy

The floorplan and scan check (flow/check_targets.py) held every flop to be
a scan flop and failed on the 52 spare flip-flops. It now passes a spare
flip-flop whose D is on its tie cell and fails one that is in use, as a
copy of the placed DEF with the D pin of spare_core_00_dfrtp0 taken off
its tie net shows::

   FAULT: spare flop spare_core_00_dfrtp0 is in use and is not a scan flop
   layout targets: 1 faults

The spare flip-flops hang on their domain's tree. Table 1 gives the flow's
clock figures (make clock_check) of release 1.1 and of the layout with
spare cells. Every cell was placed anew, so the differences are not the
spare cells' alone.

.. table:: Table 1. Clock figures at ss in func mode, with the late derate

   =========  ===========  ===========  ===============  ===============
   Clock      Sinks 1.1    Sinks 1.2    Insertion 1.1    Insertion 1.2
   =========  ===========  ===========  ===============  ===============
   clk_core   2,937        2,953        2.895 ns         2.966 ns
   clk_smp    2,777        2,811        2.861 ns         2.872 ns
   clk_cfg    458          460          2.214 ns         2.029 ns
   =========  ===========  ===========  ===============  ===============

The 52 spare flip-flops add 88 fF of clock pin load. The worst sink pair
with the OCV of the targets (make clock_skew_pairs on the sign-off run
quick1 of the layout) is 0.540 ns on clk_core and 0.500 ns on clk_smp,
against 0.541 and 0.517 ns in release 1.1. In the power check of the
release 1.2 sign-off (runs/signoff_release_1_2.rst) the 52 spare
flip-flops take 0.14 mW and the 312 spare gates and tie cells none, out
of 103.7 mW.

3 Structure check
=================

The sign-off's structure check passed on the layout with spare cells and
no entry for them (``PASS structure 6 of 6 items passed``): outputs that
drive nothing are no finding. An allowance for them was tried and failed::

   fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

so the configuration keeps none.
