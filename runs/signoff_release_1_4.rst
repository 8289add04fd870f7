.. =============================================================
.. signoff_release_1_4.rst  Sign-off of release 1.4
.. =============================================================

=========================
Sign-off of release 1.4
=========================

1 Run
=====

The release runs judge a clean build of commit 0f2a6dc. That commit was
cloned into an empty folder, with nothing built, and ``make views`` built
every stage from synthesis to the GDS and the hand-off views of both
grades in 362 s. Its final DEF (md5 2a74458e) equals that of the earlier
build of 346017e below, since no input of a layout stage has changed
since that commit. On that build these ran side by side::

   make signoff SIGNOFF_JOBS=3
   signoff run signoff/tsunami_lct.toml --release --out build/signoff/release82 -j 2
   signoff run signoff/tsunami_lct_100mhz.toml --release --out build/signoff/release100 -j 2

``make signoff`` ran the whole sign-off of both grades and then the own
checks, in 7,245 s, of which the sign-off step took 6,182 s. The 82 MHz
release run took 6,029 s and the 100 MHz release run 9,002 s, most of it in its netlist runs.
All three started together on 15 cores, with a load of up to 14.8 and at
most 43.5 GB of the machine's 47 GB in use, 26 minutes in. Every run
judged func, shift and capture at ss_100C_1v60 with maximum RC,
ff_n40C_1v95 with minimum RC and tt_025C_1v80.

Two builds came before it. The first clean build of release 1.4 (commit
6f2ffc3) failed the electrical check of both grades on one clock pin: the
far clk_core trunk branch read 0.519 ns of slew at ss against 0.5 ns. Its
runs were stopped once that was seen, and commit 346017e rebuilt the
trunks (runs/grade_100mhz.rst, Section 6). A clean build of 346017e
(``make views`` in 468 s, final DEF md5 2a74458e) first failed the
record check, since runs/signoff.csv still held the figures of the first
build; the record of each grade was renewed with ``signoff run ...
--record --only size,placement,routing,power,slack,constrained,exceptions``
(power at 82 MHz only) in commit d16cf1a. On that build, moved to d16cf1a,
the same three runs ended as Section 2 gives, with the 100 MHz release
run stopped in its netlist runs when the session's time ran out, and the
own checks run as ``make signoff SIGNOFF_STEPS=...`` beside the sign-off
step. Commit a01b7a4 then recorded the one figure whose absence failed the
100 MHz record check there, and 4edf37b changed the hand-off comparison's
tolerance (Section 4).

2 Verdicts
==========

On the clean build of 0f2a6dc the whole sign-off of each grade ended::

   SIGNOFF OPEN tsunami_lct (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN tsunami_lct_100mhz (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: lock, frozen, rebuilt, levels, faults

The 82 MHz grade ends as release 1.3 did, with the mutation bar alone
open. The sign-off's mutant proofs were tried again with signoff 1.6d and
gave the same count::

   OPEN  mutants      1 of 2 items passed, 4210 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)

The 100 MHz grade passes every check that does not need the held
testbench's ring and workload runs at 10.0 ns, its record check among
them (15 of 15 items). The open checks are each one of its pending
rows::

   OPEN  bench        16 of 18 items passed
           fail run/test=workload,seed=1: BENCH FAIL no lock within 2000 us (1 errors) [rst_smp_n while locked]
           fail run/test=ring,seed=1: BENCH FAIL bench history full [pss_nid2 at each slot phase]
   OPEN  gatesim      20 of 24 items passed (ring and workload on the synthesized and final netlists)
   OPEN  coverage     1 of 2 items passed
   OPEN  mutants      0 of 1 items passed (the workload run with no mutant on)
   OPEN  power        0 of 1 items passed (no workload activity)
   OPEN  ir           0 of 1 items passed (no workload power)
   OPEN  goals        2 of 7 items passed (no bench figures)

The release runs ended::

   SIGNOFF FAIL tsunami_lct (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL tsunami_lct_100mhz (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, power, ir, goals; not applicable: lock, frozen, rebuilt, levels, faults

The 82 MHz release run ends as release 1.3's did, since a release allows
no open item. The 100 MHz release run fails on the same checks that the
whole sign-off leaves open, each for the held testbench's ring or
workload run at 10.0 ns: bench and netlist runs fail, and coverage,
mutants, power, drop and bench goals end in ERROR for want of a passing
workload run. Its other 22 checks pass, the record among them.

On the earlier build of 346017e at d16cf1a the whole sign-off had ended
``SIGNOFF OPEN tsunami_lct (not signed off): 28 passed; open: mutants``
at 82 MHz and ``SIGNOFF FAIL tsunami_lct_100mhz (not signed off): 21
passed; failed: record; open: bench, coverage, mutants, gatesim, power,
ir, goals`` at 100 MHz, whose record check lacked die_aspect_ratio in
runs/signoff.csv (``fail listed: 1 figures are not in runs/signoff.csv``).
Its 82 MHz release run had ended as the one above.

3 Figures
=========

Table 1 gives the main figures of each grade against release 1.3
(runs/signoff_release_1_3.rst). Both grades judge one layout, so the
layout figures are the same. The sign-off figures of the clean build of
0f2a6dc (report.json of each grade) equal those that runs/signoff.csv
holds from the build of 346017e: setup 0.75182 ns at 82 MHz and
0.641637 ns at 100 MHz, hold 0.142379 ns at ff and 93.718 mW at the
82 MHz workload, of which 43.84 mW is logic. The drop read 4.381 mV, as
on that build.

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
   Setup slack, shift, ss                -                +3.513 ns        +3.513 ns
   Setup slack, shift, ss, registers     -                +7.515 ns        +5.386 ns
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

The shift figures come from the sign-off's setup report of that mode at
ss: its worst path is the 10 ns release bound of rst_smp_n, with the
recovery time at u_canc.second_cycle, at both grades, and the second row
gives the worst path between registers, on clk_core. An earlier version
of this table gave +5.756 ns for the 82 MHz grade in shift, which no
path group of that report gives. The capture recovery row is the same
reset's bound in capture (10.0 ns at 82 MHz, 8.2 ns at 100 MHz).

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

``make signoff`` on the clean build of 0f2a6dc ran the own checks after
the sign-off step, and they ended::

   failed steps: model_compare model_compare_mutant
   17 passed, 2 failed

The clock table, the floorplan and scan check, the model self-test, the
long TDD runs at both grades, the four-state runs, the OCC and scan shift
simulations and their bad inputs, the chain map's bad copies, the timed
OCC simulations at ss and ff at both grades with their bad input, and the
hand-off comparison at both grades with its faulty copy passed. The
timing model comparison failed by 1 ps, as on the build of 346017e::

   FAULT shift slow: the model is optimistic by 0.011 ns on the setup arc of test_dom_sel[0] rise (clk_smp)
   model compare FAIL, 1 faults

It stands in signoff/pending as the row model_compare. Its bad-copy check
needs the comparison's output, so it failed with it. A probe of the same
tables, flat view, shift mode, ss, finds the arc's worst end at the
sample domain's OCC clock gate, u_occ_smp.u_gate.u_cell/GATE, a path that
shift.sdc bounds with ``set_max_delay 10.0 -ignore_clock_latency``: the
data arrives at 3.372 ns, the library setup is 0.279 ns and the early
clock arrival at the gate's clock pin 0.132 ns, so the flat arc is
3.518 ns, where the model's table gives 3.507 ns at zero transitions. The
late clock arrival at the same pin is 0.146 ns, 0.014 ns later; which
arrival or setup the model writer took there was not found. Shift mode
has four setup arcs to clk_smp, all from test_dom_sel: test_dom_sel[1]
falling is 0.010 ns optimistic, at the tolerance, and the two others are
within 1 ps or pessimistic.

On the build of 346017e the own checks had run as ``make signoff
SIGNOFF_STEPS=...`` beside the sign-off step. There the hand-off
comparison failed at both grades on one shift endpoint whose two slacks
differ by 32 fs, within the timer's single precision at 44 ns. The
comparison's tolerance now counts steps of that precision (commit
4edf37b), and both comparisons, run again on the same timing tables, read
6 of 6 pairs agreeing with the faulty copy failing
(runs/handoff_constraints.rst, Section 6). The clean build's run above is
the first whole ``make signoff`` with that tolerance.

The bench time was measured alone once the release runs had ended, on
the same build: ``signoff run signoff/tsunami_lct.toml --only bench
--out build/signoff/bench82_alone -j 1`` and then the same for the
100 MHz grade into build/signoff/bench100_alone, with no other run on the
machine (load average under 1.4). The twelve runs took 31.1 s of CPU at
12.195 ns (90 s of wall time) and 85.8 s at 10.0 ns (142 s), against the
sign-off's 40 s, over which it notes that the netlist runs and mutants
grow slow. Most of the 10.0 ns time is the ring run, which never meets an
odd slot phase and runs to 34 ms. In the whole sign-off beside the other
runs the same figure read 30.4 s and 74.1 s, and in the release runs
38.5 s and 81.2 s. The earlier figures of 36.8 s and 116.1 s came from
runs beside two sign-off runs at a load of about 10. The 10.0 ns figure
stands as the own row bench_time_100mhz of signoff/pending, whose text
gives the earlier 116 s.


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
fails on the same items, where coverage, mutants, power, drop and goals
end in ERROR for want of a passing workload run.

The scan_clk pair across the three trees in shift reads 0.958 ns against
0.6 ns and stays listed as clock_skew_ocv. The timing model comparison
misses its tolerance by 1 ps on one shift arc (row model_compare), and
its bad-copy check fails with it, so not every own check passes. The
power of scan shift and capture was not measured. The held testbench
takes 85.8 s of CPU at 10.0 ns alone, against the sign-off's 40 s (row
bench_time_100mhz).

Neither grade is signed off. The release asks each grade to end with the
mutants row alone open and every own check passing. The 82 MHz grade does
so in its checks, and the own checks miss on the model comparison. The
100 MHz grade can't, since the held testbench fails two of its runs at
exactly 10.0 ns for its own reasons, and that testbench can't change in
this release.
