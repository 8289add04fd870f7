.. ===========================================================================
.. release_1.4.rst  Release note of tsunami_lct 1.4
.. ===========================================================================

==============================
Tsunami-LCT 1.4 release note
==============================

1 Delivered
===========

Release 1.4 delivers the tsunami_lct block at CANCEL_TAPS = 8 from commit
0f2a6dc in two grades of clk_core, 82 MHz and 100 MHz, from one layout
built to 100 MHz. It contains the RTL, the routed layout with its spare
cells and hand-off views, the constraints of the three modes with a
stand-alone hand-off copy for each grade (constraints/handoff/ for 82 MHz,
constraints/handoff_100mhz/ for 100 MHz), the metal-only ECO stage and the
documents that describe them. The views are built by ``make views``. The
netlist, DEF, GDS, LEF and timing models serve both grades. A chip team
selects a grade by its clk_core frequency and takes that grade's
constraints (integration notes, Section 2).

2 Changes since 1.3
===================

The constraints take clk_core's period from CLK_CORE_PERIOD, and every
figure that follows from it is derived in constraints/grade.sdc
(specification, Table 1a). The 82 MHz grade keeps its constraints and
targets. The 100 MHz grade has its own limits, sign-off configuration and
design file, with the testbench at +period_ns=10.0.

The layout is built at 10.0 ns. The flow's repair after the tree and its
capture ECO close the paths that the placed design missed (the frame
timer of the estimator and scan_en in capture). The clock trunks count
the clock gates in their branch loads, move far gate leaves to their gate,
hold clk_smp's taps to 100 registers and give clk_smp lighter branch
roots, so clk_smp stays under its insertion cap at the faster build. The
far clk_core branch, 1.93 mm from its mux, has its root at the middle of
its trunk behind a feed buffer, and clk_smp has four branches, so every
clock pin stays under the 0.5 ns slew limit at ss. The
scan_clk leg uses clkbuf cells, which pass both edges alike, so the SRAM
clock pins keep their place in the clk_core tree in shift and in func.

One RTL change: the cross-correlation sweep starts once h + 184 history
samples are written (was 166), so that no lag waits at 100 MHz. The loop
delay result comes 18 history samples later at either grade. An outside
reviewer read the plan before the change, and the findings stand in the
design review, Section 6.

Table 1 gives the figures that changed at the 82 MHz grade.

.. table:: Table 1. Figures of release 1.4 against 1.3 at 82 MHz

   ==================================  ===========  ===========
   Figure                              1.3          1.4
   ==================================  ===========  ===========
   Logic power at the workload, tt     44.8 mW      43.8 mW
   Block power at the workload, tt     94.7 mW      93.7 mW
   Setup slack, func and capture, ss   +1.433 ns    +0.752 ns
   Hold slack, ff                      +0.138 ns    +0.142 ns
   clk_core insertion, derated         2.985 ns     2.884 ns
   clk_smp insertion, derated          2.928 ns     2.822 ns
   scan_clk within clk_core, shift     0.767 ns     0.499 ns
   scan_clk across the trees, shift    1.176 ns     0.958 ns
   Clock balance buffers               75           32
   Cells, synthesized                  33,275       32,131
   Die area                            4.672 mm2    4.664 mm2
   ==================================  ===========  ===========

The worst path of the 82 MHz grade is a canceller product on clk_smp,
whose period the grade does not change. It read +1.063 ns on the first
build of the layout and +0.752 ns once clk_smp had four branches. On the
release build its launch and capture registers hang on two taps below the
same branch root, and after the common-path credit their clock arrivals
differ by 0.072 ns; the data takes 14.309 ns from the launch clock pin,
with 0.656 ns of setup and 0.488 ns of uncertainty at the capture. The
first build was not kept, so the 0.311 ns between the two builds was
not split between clock and data.

3 Supporting runs
=================

Table 2 gives the runs behind the release. Each has its record in runs/.

.. table:: Table 2. Runs

   ===========================  ================================================================
   Record                       Content
   ===========================  ================================================================
   signoff_release_1_4.rst      ``make signoff`` and the release run of each grade on a clean
                                checkout of the release commit, with their verdict lines
   grade_100mhz.rst             the placed measurement at 10.0 ns, the plan and fixes of the path
                                groups, the clock tree trials and the scan_clk leg
   mutants_fourth.rst           the project's proofs of the surviving mutants on the gated RTL
                                of releases 1.3 and 1.4
   power_100mhz.rst             the project's own power estimate at 100 MHz, calibrated at 82 MHz
   metal_eco_drill.rst          the metal-only ECO drill on the release 1.4 layout
   ===========================  ================================================================

4 Verdicts
==========

On a clean build of 0f2a6dc, ``make signoff`` and the release run of each
grade ended (runs/signoff_release_1_4.rst)::

   SIGNOFF OPEN tsunami_lct (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN tsunami_lct_100mhz (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL tsunami_lct (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL tsunami_lct_100mhz (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: lock, frozen, rebuilt, levels, faults

The own checks of ``make signoff`` ended 17 passed and 2 failed, the
timing model comparison and its bad-copy check. Neither grade is signed
off.

5 Open items
============

At 82 MHz the mutation bar stays open, 25 of 30 mutants caught against 26.
At 100 MHz the testbench, held as released in 1.2, fails its ring and
workload runs at 10.0 ns for reasons of its own, and the checks that need
them stay open with them: the bench, the netlist runs, coverage, mutants,
power and drop at the workload, and the bench goals. The sign-off
measures no power at 100 MHz; the project's own estimate from the failing
workload run is 46.9 mW of logic and 99.5 mW for the block
(runs/power_100mhz.rst). The timing model comparison misses its
tolerance by 1 ps on one shift arc, at the sample domain's OCC clock
gate, and the held testbench takes 85.8 s of CPU at 10.0 ns alone
against 40 s. scan_clk across the three trees in shift misses the
sink-pair figure. Every item stands in signoff/pending.
