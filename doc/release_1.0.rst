.. ===========================================================================
.. release_1.0.rst  Release note of tsunami_lct 1.0
.. ===========================================================================

==============================
Tsunami-LCT 1.0 release note
==============================

1 Delivered
===========

Release 1.0 delivers the tsunami_lct block at CANCEL_TAPS = 8 from commit
b72b0b7: the RTL, the routed layout and its hand-off views, the
constraints of the three modes, and the documents that describe them. The
views are built by ``make views`` and are not kept in the repository.
Table 1 lists them.

.. table:: Table 1. Hand-off views

   ====================  ==============================================  ==========
   View                  File in build/final/                            Target
   ====================  ==============================================  ==========
   Layout                tsunami_lct.gds                                 gds
   Abstract              tsunami_lct.lef                                 lef
   Timing models         tsunami_lct_func_slow.lib, _func_fast.lib,      liberty
                         _shift_slow.lib, _shift_fast.lib
   Netlist with scan     tsunami_lct.v                                   netlist
   Chain map             tsunami_lct.chains                              chains
   Parasitics            tsunami_lct.slow.spef, tsunami_lct.fast.spef    spef
   Mode constraints      sdc/func.sdc, shift.sdc, capture.sdc,           sdc
                         common.sdc, crossings.sdc
   ====================  ==============================================  ==========

The Tsunami-LCT block specification gives function, clocks, modes, ports,
floorplan, grid, clock trees and budgets. The Tsunami-LCT interface
description gives the ports and fields as a controller sees them, and the
integration notes the clocks, test protocol, resets, port budgets, pins,
power and views as a chip sees them. The design review lists every case
found against the plan, with the run that covers it.

2 Supporting runs
=================

Table 2 gives the runs behind the release. Each has its record in runs/.

.. table:: Table 2. Runs

   ===========================  ================================================================
   Record                       Content
   ===========================  ================================================================
   signoff_release.rst          ``make signoff`` and ``signoff run --release`` on a clean
                                checkout of the release commit, with their verdict lines
   route_second.rst             the layout of the release netlist and its last two fixes
   clock_tree_third.rst         the clk_core trunk and the derated clock check
   clock_tree_fourth.rst        the clk_smp trunk and the coefficient gate at the root
   views_first.rst              the chain map, the timing models and their comparison with
                                flat timing
   limits_second.rst            the scan port budgets against the scan_clk pin and the
                                outline goal
   ===========================  ================================================================

3 Known limits
==============

The design is not signed off. The mutation bar of the sign-off is 26 of 30
mutants caught, and the testbench catches 25. The five survivors are
undecided: the sign-off's proofs of them ended at their CPU limit with no
answer, and the reasons once given here for why no port shows them were
arguments, not a proof (the design review, Table 3, C11). The bar counts
them, so the sign-off ends in SIGNOFF OPEN and the release run fails. Every other check passes.

The other limits are those of the integration notes, Section 9. The main
ones are these. The SRAM has a typical timing view only, so every figure
on an SRAM path is an estimate with a 10% derate. The timing models leave
out the exceptions with -to and -through and carry no OCV derate in their
clock-to-output arcs, so a chip must derate the block. The long TDD run of
5 ms is outside the sign-off's run list and runs in CI. The bench runs
take close to their 40 s budget under load.
