.. ===========================================================================
.. release_1.2.rst  Release note of tsunami_lct 1.2
.. ===========================================================================

==============================
Tsunami-LCT 1.2 release note
==============================

1 Delivered
===========

Release 1.2 delivers the tsunami_lct block at CANCEL_TAPS = 8 from commit
fe42f12: the RTL, the routed layout with its spare cells and hand-off
views, the constraints of the three modes with their stand-alone hand-off
copies, the metal-only ECO stage, and the documents that describe them.
The views are built by ``make views`` and are not kept in the repository,
except the hand-off constraints, which constraints/handoff/ holds as
generated from this layout. Table 1 lists them.

.. table:: Table 1. Hand-off views

   ====================  ==============================================  ===========
   View                  File in build/final/                            Target
   ====================  ==============================================  ===========
   Layout                tsunami_lct.gds                                 gds
   Abstract              tsunami_lct.lef                                 lef
   Timing models         tsunami_lct_func_slow.lib, _func_fast.lib,      liberty
                         _shift_slow.lib, _shift_fast.lib
   Netlist with scan     tsunami_lct.v                                   netlist
   Chain map             tsunami_lct.chains                              chains
   Parasitics            tsunami_lct.slow.spef, tsunami_lct.fast.spef    spef
   Mode constraints      sdc/func.sdc, shift.sdc, capture.sdc,           sdc
                         common.sdc, crossings.sdc
   Hand-off constraints  sdc/handoff/func_slow.sdc, func_fast.sdc,       handoff_sdc
                         shift.sdc, capture.sdc
   ====================  ==============================================  ===========

The Tsunami-LCT block specification gives function, clocks, modes, ports,
floorplan, spare cells, grid, clock trees and budgets. The integration
notes give the clocks, test protocol, resets, port budgets, pins, power,
views and the metal-only ECO stage as a chip sees them. The design review
lists every case found against the plan, with the run that covers it.

2 Changes since 1.1
===================

The RTL and the constraints are those of release 1.1. The placement stage
adds 26 clusters of 13 spare cells, 338 cells or 1.0% of the logic, by the
density of each region's cells, with inputs tied and the spare flip-flops
on their domain's tree. They are fixed before repair and every later stage
keeps them. A copy of the rst_smp_n bypass mux beside the ring's
synchronizer moves the smallest setup margin in test mode from +0.224 to
+1.546 ns. Since every cell was placed anew, func setup at ss reads
+1.081 ns against +1.247 ns, hold +0.137 ns against +0.143 ns, and the
power at the workload 103.7 mW against 101.8 mW, of which 0.14 mW are the
spare flip-flops and 1.2 mW the larger clock balance.

The metal-only ECO stage (``make metal_eco``) lays a patch of the RTL onto
free spare cells and routes only the changed nets. Its drill on this
layout passed the sign-off's frozen, equiv, slack, DRC, LVS and antenna
checks, and the released layout does not contain it. The views now
include hand-off constraints with the sign-off helper's results written
out, and ``make signoff`` compares their flat timing with that of the
project's constraints. The integration notes give the sign-off's power at
the workload by group in place of the planning estimate.

3 Supporting runs
=================

Table 2 gives the runs behind the release. Each has its record in runs/.

.. table:: Table 2. Runs

   ===========================  ================================================================
   Record                       Content
   ===========================  ================================================================
   signoff_release_1_2.rst      ``make signoff`` and ``signoff run --release`` on a clean
                                checkout of the release commit, with their verdict lines
   spare_cells.rst              the spare cell clusters and their effect on checks and trees
   reset_bypass.rst             the test-mode reset path to the ring before and after
   metal_eco_drill.rst          the metal-only ECO drill and the stage's failing cases
   handoff_constraints.rst      the hand-off constraints and their comparison
   clock_skew_third.rst         the ECO's clock balance
   mutants_second.rst           the sign-off's proofs with patience and the formal search
   mutants_third.rst            the paired k-induction proofs of mutants 23 and 32
   ===========================  ================================================================

4 Known limits
==============

The design is not signed off. The mutation bar of the sign-off is 26 of 30
mutants caught, and the testbench catches 25, with and without the
test-mode bench. Of the five survivors, the project's proofs show 23, 24
and 32 equal to the RTL, 32 in functional mode only, and 28 and 31 are
undecided. The sign-off's proofs stop at their 20 s CPU limit, so the bar
counts all five, the sign-off ends in SIGNOFF OPEN and the release run
fails (the design review, Table 3, C11).

scan_clk across the three domain trees reads 1.122 ns of sink-pair skew in
shift mode at ss, against 0.6 ns, because the trees part at the scan_clk
leg ahead of their muxes. The sign-off times those paths with the OCV
derates and they pass. Every domain tree is within 0.6 ns in every mode at
ss and ff.

The metal-only ECO stage serves changes within the spare mix and within
600 um of the changed registers, and it does not repair timing. A change
that needs another cell kind, more spares than a region holds, or timing
repair needs a new placement. The spare flip-flops are outside the scan
chains, so a flip-flop taken into use is not loaded or observed in test.

The other limits are those of the integration notes, Section 9. The SRAM
has a typical timing view only, so every figure on an SRAM path is an
estimate with a 10% derate, and its power is its Liberty figure plus the
4 mW allowance of the specification. The timing models leave out the
exceptions with -to and -through and carry no OCV derate in their
clock-to-output arcs, so a chip must derate the block.
