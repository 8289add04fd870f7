.. ===========================================================================
.. release_1.1.rst  Release note of tsunami_lct 1.1
.. ===========================================================================

==============================
Tsunami-LCT 1.1 release note
==============================

1 Delivered
===========

Release 1.1 delivers the tsunami_lct block at CANCEL_TAPS = 8 from commit
a3f257a: the RTL, the routed layout and its hand-off views, the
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

2 Changes since 1.0
===================

The RTL, the constraints and the stages up to routing are those of release
1.0. The ECO stage now balances the routed clock trees: a delay buffer, a
copy of the leaf buffer of at least drive 2, goes on each leaf whose
earliest sink pairs above 0.52 ns with the latest sink of another branch,
in func or shift mode at ss. The worst sink pair with the 5% OCV falls
from 0.702 to 0.541 ns on clk_core and from 0.636 to 0.517 ns on clk_smp,
and the clock pin slew at tt from 146 to 126 ps. The testbench's SRAM
model and waits take fewer simulator steps (22.1 s of CPU against 34.2 s
in one hour), with the same cases and checks. The project's formal proofs
now cover mutants 23 and 32 besides 24.

3 Supporting runs
=================

Table 2 gives the runs behind the release. Each has its record in runs/.

.. table:: Table 2. Runs

   ===========================  ================================================================
   Record                       Content
   ===========================  ================================================================
   signoff_release_1_1.rst      ``make signoff`` and ``signoff run --release`` on a clean
                                checkout of the release commit, with their verdict lines
   clock_skew_third.rst         the ECO's clock balance and the sink-pair skew at ss and ff
   clock_skew_second.rst        the sinks behind the sign-off's skew figure and the pair measure
   mutants_second.rst           the sign-off's proofs with patience and the formal search
   mutants_third.rst            the paired k-induction proofs of mutants 23 and 32
   bench_time.rst               the testbench time before and after the bench changes
   route_second.rst             the layout of the release netlist up to routing
   views_first.rst              the chain map, the timing models and their comparison with
                                flat timing
   ===========================  ================================================================

4 Known limits
==============

The design is not signed off. The mutation bar of the sign-off is 26 of 30
mutants caught, and the testbench catches 25, with and without the
test-mode bench. Of the five survivors, the project's proofs show 23, 24
and 32 equal to the RTL, 32 in functional mode only, and 28 and 31 are
undecided. The sign-off's proofs stop at their 20 s CPU limit, so the bar
counts all five, the sign-off ends in SIGNOFF OPEN and the release run
fails (the design review, Table 3, C11). Every other check passes.

scan_clk across the three domain trees reads 1.123 ns of sink-pair skew in
shift mode at ss, against 0.6 ns, because the trees part at the scan_clk
leg ahead of their muxes. The sign-off times those paths with the OCV
derates and they pass. Every domain tree is within 0.6 ns in every mode at
ss and ff.

The other limits are those of the integration notes, Section 9. The main
ones are these. The SRAM has a typical timing view only, so every figure
on an SRAM path is an estimate with a 10% derate. The timing models leave
out the exceptions with -to and -through and carry no OCV derate in their
clock-to-output arcs, so a chip must derate the block. The long TDD run of
5 ms is outside the sign-off's run list and runs in CI.
