.. =============================================================
.. signoff_release_1_4.rst  Sign-off of release 1.4
.. =============================================================

=========================
Sign-off of release 1.4
=========================

1 Run
=====

The first clean build of release 1.4 (commit 6f2ffc3) failed the
electrical check of both grades on one clock pin: the far clk_core trunk
branch read 0.519 ns of slew at ss against 0.5 ns. Its runs were stopped
once that was seen. Commit 346017e rebuilt the trunks
(runs/grade_100mhz.rst, Section 6).

Commit 346017e was cloned into an empty folder, with nothing built, and
``make views`` built every stage from synthesis to the GDS and the
hand-off views of both grades in 468 s. Its final DEF (md5 2a74458e)
equals that of the trial build of runs/grade_100mhz.rst, Section 6,
trial 20. The checkout was then moved to e2636b5, which renews the
committed hand-off constraints and changes no input of the layout stages,
and ``make`` rebuilt nothing.

The first ``make signoff SIGNOFF_JOBS=3`` and release run of 82 MHz on
that build failed the record check: runs/signoff.csv still held the
figures of the first build (setup +1.063 ns, 38,116 excepted endpoints).
Both were stopped once that was seen, the record of each grade was
renewed with ``signoff run ... --record --only
size,placement,routing,power,slack,constrained,exceptions`` (power at
82 MHz only), and commit d16cf1a holds it. On the same build, moved to
d16cf1a, these ran side by side::

   make signoff SIGNOFF_JOBS=3
   signoff run signoff/tsunami_lct.toml --release --out build/signoff/release82 -j 2
   signoff run signoff/tsunami_lct_100mhz.toml --release --out build/signoff/release100 -j 2

with ``make metal_eco_drill SIGNOFF_JOBS=2`` before the 100 MHz release
run, and the own checks of ``make signoff`` as ``make signoff
SIGNOFF_STEPS=...`` once the sign-off step was under way (Section 4).
The sign-off step took 7,324 s for both grades, the 82 MHz release run
7,392 s and the drill 2,355 s, on 15 cores with a load of 9 to 15. The
100 MHz release run was still in its netlist runs when the session's
time ran out, and it was stopped there (Section 2).

Every run judged func, shift and capture at ss_100C_1v60 with maximum RC,
ff_n40C_1v95 with minimum RC and tt_025C_1v80.

2 Verdicts
==========

The whole sign-off of each grade ended::

   SIGNOFF OPEN tsunami_lct (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL tsunami_lct_100mhz (not signed off): 21 passed; failed: record; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: lock, frozen, rebuilt, levels, faults

The 82 MHz grade ends as release 1.3 did, with the mutation bar alone
open::

   OPEN  mutants      1 of 2 items passed, 4905 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)

The 100 MHz grade failed its record check on one item::

   FAIL  record       13 of 14 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio

The renewal of d16cf1a had not run the goals check, which gives that
figure, for this grade. Commit a01b7a4 records it with ``--record --only
size,placement,goals``, and ``signoff run signoff/tsunami_lct_100mhz.toml
--only size,placement,goals,record`` then read ``PASS  record  6 of 6
items passed``. The whole sign-off of the grade was not run again, so its
verdict stays FAIL. Every other item of the grade is one of its pending
rows: the held testbench's ring and workload runs, and the netlist runs,
coverage, mutants, power, drop and bench goals that need them.

The 82 MHz release run ended::

   SIGNOFF FAIL tsunami_lct (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

as release 1.3's did, since a release allows no open item. The 100 MHz
release run was stopped in its netlist runs. Its checks that had ended
then were::

   PASS  design, size, structure, equiv, routing, placement, crossings, lvs, antenna, grid, drc,
         parasitics, electrical, slack, corners, macros, rtl, clocks, constrained, sdc, exceptions
   FAIL  bench        16 of 18 items passed
   ERROR power, ir, coverage (no passing workload run at 10.0 ns)

and it has no verdict line.


3 Figures
=========

Table 1 gives the main figures of each grade against release 1.3
(runs/signoff_release_1_3.rst). Both grades judge one layout, so the
layout figures are the same.

.. table:: Table 1. Figures of release 1.3 and of both grades of release 1.4

   ====================================  ===============  ===============  ===============
   Figure                                Release 1.3      1.4, 82 MHz      1.4, 100 MHz
   ====================================  ===============  ===============  ===============
   Synthesized cells                     33,275           32,131           32,131
   Cell area                             486,899 um2      477,556 um2      477,556 um2
   Die area                              4.672 mm2        4.664 mm2        4.664 mm2
   Outline aspect ratio                  4.05:1           4.04:1           4.04:1
   Setup slack, func and capture, ss     +1.433 ns        +0.752 ns        +0.642 ns
   Recovery slack, capture, ss           -                +3.513 ns        +1.713 ns
   Setup slack, shift, ss                -                +5.756 ns        +5.386 ns
   Hold slack, every mode, ss            -                +0.438 ns        +0.438 ns
   Hold slack, every mode, ff            +0.138 ns        +0.142 ns        +0.142 ns
   clk_core insertion, ss, derated       2.985 ns         2.884 ns         2.884 ns
   clk_smp insertion, ss, derated        2.928 ns         2.822 ns         2.822 ns
   clk_core worst pair with OCV, ss      0.592 ns         0.552 ns         0.552 ns
   clk_smp worst pair with OCV, ss       0.504 ns         0.521 ns         0.521 ns
   clk_cfg worst pair with OCV, ss       0.120 ns         0.152 ns         0.152 ns
   scan_clk within clk_core, shift, ss   0.767 ns         0.499 ns         0.499 ns
   scan_clk across the trees, shift, ss  1.176 ns         0.958 ns         0.958 ns
   Clock pin slew, tt                    125 ps           134 ps           134 ps
   IR drop, worst rail                   4.5 mV, 0.25%    4.4 mV, 0.24%    not measured
   Power at the workload                 94.7 mW          93.7 mW          not measured
   Logic power at the workload           44.8 mW          43.8 mW          not measured
   Clock network power                   12.0 mW          11.3 mW          not measured
   Wire length                           2.15 m           2.14 m           2.14 m
   DRC, LVS, antennas                    clean            clean            clean
   Lines and branches covered            99.2%, 98.3%     99.2%, 98.3%     not run
   Mutants caught                        25 of 30         25 of 30         not run
   ====================================  ===============  ===============  ===============

The insertion figures come from the project's clock check of the same
layout, and the pair skew from ``make clock_skew_pairs`` at each grade on
the sign-off's database and extraction, which read the same at both
grades. The worst path of the 82 MHz grade is a canceller product on
clk_smp, and that of the 100 MHz grade the engine's accumulator::

   setup/func/ss_100C_1v60  0.75182 ns (at least 0), u_canc.tap_product_i[3][3]$_DFF_PP0_/Q to u_canc.residue_wide_i[18]$_DFF_PP0_/D
   setup/func/ss_100C_1v60  0.64164 ns (at least 0), u_corr.part_q[0][1]$_DFF_P_/Q to u_corr.accumulator_q[12]$_DFF_P_/D

The 82 MHz drop check read::

   drop/vccd1  0.24339 % (at most 3), 4.38 mV at clock_tap_u_occ_core_10 (1299.04, 546.72)
   drop/vssd1  0.24067 % (at most 3), 4.33 mV at clock_tap_u_occ_core_10 (1299.04, 544)

The power split of the 82 MHz run (make power_split GRADE=82mhz) gives
16.4 mW of logic on clk_core, 27.1 mW on clk_smp and 0.3 mW on clk_cfg,
within 0.05% of the sign-off's logic total. The project's own estimate at
100 MHz, 46.9 mW of logic and 99.5 mW for the block, is recorded in
runs/power_100mhz.rst.


4 Own checks
============

The own checks of ``make signoff`` ran as ``make signoff
SIGNOFF_STEPS=...`` with every step but the sign-off itself, on the same
build beside the sign-off runs, at commit d16cf1a. They ended::

   failed steps: model_compare model_compare_mutant 82mhz-handoff_compare 100mhz-handoff_compare
   14 passed, 4 failed

The clock table, the floorplan and scan check, the model self-test, the
long TDD runs at both grades, the four-state runs, the OCC and scan shift
simulations and their bad inputs, the chain map with its bad copies and
the timed OCC simulations at ss and ff at both grades with their bad input
passed. The timing model comparison failed by 1 ps::

   FAULT shift slow: the model is optimistic by 0.011 ns on the setup arc of test_dom_sel[0] rise (clk_smp)
   model compare FAIL, 1 faults

The first build had read 0.018 ns on the same arc. It stands in
signoff/pending as the row model_compare. Its bad-copy check can't run
without the comparison's output, so it failed with it. The hand-off
comparison failed at both grades on one shift endpoint whose two slacks
differ by 32 fs, within the timer's single precision at 44 ns. The
comparison's tolerance now counts steps of that precision (commit
4edf37b), and both comparisons, run again on the same timing tables, read
6 of 6 pairs agreeing with the faulty copy failing
(runs/handoff_constraints.rst, Section 6). Every other own check passed.

The bench time was measured with ``signoff run ... --only bench -j 1`` for
each grade, one after the other, beside the release run of the 100 MHz
grade and the sign-off run of that grade, with a load of 9.5 to 11.7 on
15 cores and no core shared. It read 36.8 s of CPU at 12.195 ns and
116.1 s at 10.0 ns, where the sign-off notes that over 40 s makes the
netlist runs and mutants slow. The twelve runs at 10.0 ns stand as the
own row bench_time_100mhz of signoff/pending. No run on an idle machine
was made.


5 What failed or was left open
==============================

At 82 MHz the mutation bar stays open at 25 of 30 (bar 26) in the whole
sign-off, and fails the release run, which allows no open item. The five
survivors are those of release 1.3 (5, 23, 27, 31 and 32), and two
mutants were set aside by the sign-off's rule (11 and 16). The project's
proofs on the release 1.4 RTL give the same results as on release 1.3
(runs/mutants_fourth.rst, Section 8).

At 100 MHz the held testbench fails its ring and workload runs at
10.0 ns, and with them the bench, the netlist runs, coverage, mutants,
power, the static drop and the bench goals stay open, each with its row
in signoff/pending (runs/grade_100mhz.rst, Section 5). The release run
fails on the same items, where power and drop end in ERROR for want of
the workload's activity.

The scan_clk pair across the three trees in shift reads 0.958 ns against
0.6 ns and stays listed as clock_skew_ocv. The timing model comparison misses its tolerance by 1 ps on one shift arc (row model_compare). The power of
scan shift and capture was not measured. The held testbench takes 116 s of CPU at 10.0 ns (row bench_time_100mhz).

