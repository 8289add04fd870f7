.. ===========================================================================
.. release_1.5.rst  Release note of tsunami_lct 1.5
.. ===========================================================================

==============================
Tsunami-LCT 1.5 release note
==============================

1 Delivered
===========

Release 1.5 delivers the tsunami_lct block at CANCEL_TAPS = 8 from commit
17293ef in the two grades of clk_core, 82 MHz and 100 MHz, from the
layout of release 1.4, which is unchanged. It contains the RTL, the routed
layout with its spare cells and hand-off views, the constraints of the
three modes with a stand-alone hand-off copy for each grade, the
metal-only ECO stage, the testbench and the documents that describe them.
A chip team selects a grade by its clk_core frequency and takes that
grade's constraints (Tsunami-LCT integration notes, Section 2).

2 Changes since 1.4
===================

The testbench runs at any clk_core period. Held since release 1.2, it
failed two of its twelve runs at 10.0 ns for reasons of its own, so the
100 MHz grade could not be judged on its bench, netlist runs, coverage,
mutants, power, drop and bench goals. clk_smp and clk_cfg now wander
around their stated periods, so that their phase moves against clk_core
at any period, the ring run counts the slot cycle that each pss_nid2
update met, and the workload run places its rst_smp_n pulse by the sample
count. A new check in the crossings run restarts the sample domain at
each of the 8 decimation phases under one SSB. It showed that the PSS
peak falls by up to 26% at the worst phase (Tsunami-LCT block
specification, Section 4.5), and the integration notes give the
threshold a controller sets for that (Section 4). Every sweep is now
timed against Section 6.4 of the specification, from its start to the
rise of sts_loop_valid. The specification's new Section 15 lists the
testbench's runs and every change to it, and a review of the change by a
reviewer outside the design stands in the design review, Section 7.

The timing models take the slew that OpenSTA gives to an input held by
case analysis, which removes the 11 ps by which the shift model at ss was
optimistic at the sample domain's OCC gate.

The RTL, the constraints and the layout are those of release 1.4.

Table 1 gives the figures of the 100 MHz grade that the sign-off
measures for the first time. The 82 MHz figures equal those of release
1.4.

.. table:: Table 1. Figures of the 100 MHz grade in release 1.5

   ==================================  ===============  ===============
   Figure                              1.4              1.5
   ==================================  ===============  ===============
   Testbench runs at 10.0 ns           10 of 12         12 of 12
   Testbench CPU at 10.0 ns, alone     85.8 s           31.5 s
   Logic power at the workload, tt     not measured     47.0 mW
   Block power at the workload, tt     not measured     99.6 mW
   Static drop, worst rail             not measured     4.93 mV, 0.27%
   Lines and branches covered          not run          99.2%, 98.3%
   Mutants caught                      not run          25 of 30
   Bench goals                         not recorded     16, 16, 2, 2, 6
   ==================================  ===============  ===============

3 Supporting runs
=================

Table 2 gives the runs behind the release. Each has its record in runs/.

.. table:: Table 2. Runs

   ===========================  ================================================================
   Record                       Content
   ===========================  ================================================================
   signoff_release_1_5.rst      ``make signoff`` and the release run of each grade on a clean
                                checkout of the release commit, with their verdict lines
   bench_periods.rst            the testbench at five clk_core periods, its time alone and the
                                faulty RTL copies on which its new checks fail
   mutants_fifth.rst            survivors 27, 31 and 32 followed to the chip's ports
   model_compare.rst            the cause of the shift model's 11 ps and its fix
   canceller_margin.rst         the canceller loop's margin traced from release 1.3 to 1.4
   ===========================  ================================================================

4 Verdicts
==========

On a clean build of 17293ef, ``make signoff`` and the release run of each
grade ended (runs/signoff_release_1_5.rst)::

   SIGNOFF OPEN tsunami_lct (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN tsunami_lct_100mhz (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL tsunami_lct (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL tsunami_lct_100mhz (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The own checks of ``make signoff`` ended 22 passed and 0 failed, the
sign-off step among them, with the timing model comparison and the
testbench's checks on faulty copies of the RTL passing. Neither grade is
signed off.

5 Open items
============

The mutation bar stays open at both grades, 25 of 30 mutants caught
against 26. The five survivors reach no port of the chip by the
project's proofs and traces (runs/mutants_fifth.rst), so no testbench
case can catch them, and the sign-off's own proofs of them end at their
time limit. For 27 and 31 the path from the history reads to the ports
rests on the RTL and the traces, not on a proof. Control mutant 97
survives, which release 1.4 caught by a coincidence of clock phases, and
the control bar is met with 15 of 20. The count of the slot cycles met
in the ring run was not seen to fail on a faulty copy. The workload's
rst_smp_n pulse is placed by a multiple of 1,024 samples, so the two
grades share its decimation phase but not the SSB's place (finding B7).
scan_clk across the three trees in shift misses the sink-pair figure
(clock_skew_ocv). The canceller's margin at 82 MHz stays +0.752 ns; a
repair that counts clk_smp is left to a later layout release. Every item
stands in signoff/pending or in the design review, Section 7.
