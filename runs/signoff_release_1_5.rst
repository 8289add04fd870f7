.. =============================================================
.. signoff_release_1_5.rst  Sign-off of release 1.5
.. =============================================================

=========================
Sign-off of release 1.5
=========================

1 Run
=====

The release runs judge a clean build of commit 17293ef. That commit was
cloned into an empty folder, with nothing built, and ``make views`` built
every stage from synthesis to the GDS and the hand-off views of both
grades in 356 s. Its final DEF (md5 2a74458e) equals that of release 1.4,
since no input of a layout stage has changed. On that build these ran
side by side::

   make signoff SIGNOFF_JOBS=3
   signoff run signoff/tsunami_lct.toml --release --out build/signoff/release82 -j 2
   signoff run signoff/tsunami_lct_100mhz.toml --release --out build/signoff/release100 -j 2

``make signoff`` ran the whole sign-off of both grades and then the own
checks, in 5,674 s. Every run judged func, shift and capture at ss_100C_1v60 with
maximum RC, ff_n40C_1v95 with minimum RC and tt_025C_1v80.

Before the build, the record of the 100 MHz grade gained the bench
figures and the block power at the workload, which the sign-off had never
measured at 10.0 ns (``signoff run signoff/tsunami_lct_100mhz.toml
--record --only bench,power,ir,goals`` on the release 1.4 build with the
testbench of b0c0bb7, commit 7fd701b), and the pending rows that rested
on the failing testbench runs were removed. On the same build and the
testbench of cbc829c, ``signoff run signoff/tsunami_lct_100mhz.toml
--only gatesim,coverage`` passed both checks (24 of 24 netlist runs,
99.2% of lines and 98.3% of branches), and ``signoff run
signoff/tsunami_lct.toml --only bench,power,ir,goals`` read 93.716 mW at
82 MHz, within 0.01% of the record, with the goals failing only on the
layout figures that such a partial run does not measure.

2 Verdicts
==========

On the clean build of 17293ef the whole sign-off of each grade ended::

   SIGNOFF OPEN tsunami_lct (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN tsunami_lct_100mhz (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

Both grades now end with the mutation bar alone open. The 100 MHz grade
passes the bench, the netlist runs, coverage, power, the static drop, the
bench goals and the record, which release 1.4 left open there. The
sign-off's mutant proofs ended as before at both grades::

   OPEN  mutants      1 of 2 items passed, 4155 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
   OPEN  mutants      1 of 2 items passed, 4344 s     (100 MHz)
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)

The release runs took 6,240 s at 82 MHz and 6,605 s at 100 MHz and
ended::

   SIGNOFF FAIL tsunami_lct (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL tsunami_lct_100mhz (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

A release allows no open item, so each fails on the mutation bar alone.
Their other 28 checks pass at both grades, the record among them (21 of
21 items at each grade).

3 Figures
=========

Table 1 gives the main figures of each grade against release 1.4
(runs/signoff_release_1_4.rst). Both grades judge the layout of release
1.4, so the layout, timing and clock figures equal those of release 1.4
to the last digit of report.json: setup 0.75182 ns at 82 MHz and
0.641637 ns at 100 MHz, hold 0.142379 ns at ff, shift 3.513374 ns. Power
and drop at 82 MHz come from the workload run, whose rst_smp_n pulse is
now placed by the sample count, and read 93.716 mW against 93.718 mW.

.. table:: Table 1. Figures of release 1.4 and of both grades of release 1.5

   ====================================  ===============  ===============  ===============
   Figure                                1.4, 82 MHz      1.5, 82 MHz      1.5, 100 MHz
   ====================================  ===============  ===============  ===============
   Setup slack, func and capture, ss     +0.752 ns        +0.752 ns        +0.642 ns
   Setup slack, shift, ss                +3.513 ns        +3.513 ns        +3.513 ns
   Hold slack, every mode, ff            +0.142 ns        +0.142 ns        +0.142 ns
   Clock pin slew, tt                    134 ps           134 ps           134 ps
   Power at the workload                 93.7 mW          93.7 mW          99.6 mW
   Logic power at the workload           43.8 mW          43.8 mW          47.0 mW
   SRAMs at the workload                 49.9 mW          49.9 mW          52.6 mW
   Clock network power                   11.3 mW          11.3 mW          12.5 mW
   IR drop, vccd1                        4.38 mV, 0.24%   4.38 mV, 0.24%   4.93 mV, 0.27%
   IR drop, vssd1                        4.33 mV, 0.24%   4.33 mV, 0.24%   4.88 mV, 0.27%
   Lines and branches covered            99.2%, 98.3%     99.2%, 98.3%     99.2%, 98.3%
   Mutants caught                        25 of 30         25 of 30         25 of 30
   Control mutants caught                16 of 20         15 of 20         15 of 20
   Testbench CPU in the run              30.4 s           31.7 s           37.1 s
   ====================================  ===============  ===============  ===============

The worst paths are those of release 1.4::

   setup/func/ss_100C_1v60  0.75182 ns (at least 0), u_canc.tap_product_i[3][3]$_DFF_PP0_/Q to u_canc.residue_wide_i[18]$_DFF_PP0_/D
   setup/func/ss_100C_1v60  0.64164 ns (at least 0), u_corr.part_q[0][1]$_DFF_P_/Q to u_corr.accumulator_q[12]$_DFF_P_/D

The 100 MHz drop check read::

   drop/vccd1  0.27389 % (at most 3), 4.93 mV at clock_tap_u_occ_core_10 (1299.04, 546.72)
   drop/vssd1  0.27089 % (at most 3), 4.88 mV at clock_tap_u_occ_core_10 (1299.04, 544)

The logic power at 100 MHz, 47.0 mW, lies 0.1 mW above the project's
own estimate of release 1.4 (46.9 mW, runs/power_100mhz.rst), and the
block's 99.6 mW 0.1 mW above its 99.5 mW. The testbench CPU of the table
is that of the whole sign-off, beside two other runs. Measured alone on
the release commit, the twelve runs took 31.5 s at both grades
(runs/bench_periods.rst, Section 2).

The mutant draw is that of release 1.4, and the five survivors are the
same (5, 23, 27, 31 and 32). Control mutant 97 (timing_est.sv:502,
``decide & lock_now`` inverted as the load condition of load_distance),
which the relock run of release 1.4 caught, survives at both grades.
Run alone on the sign-off's mutated design, that run failed with the
release 1.4 testbench on sts_tdd_dl at 873,879 ns and passes with the
release 1.5 testbench. The mutant loads load_distance in every cycle but
the one in which the lock is taken, so it differs only where sample_count
moves in exactly that cycle, one clk_core cycle in about 21. The release
1.4 catch rested on that coincidence of the fixed clock phases, which the
wandering clk_smp no longer gives; this reason is read from the RTL and
was not shown by a trace. The control bar (14 of 20) is met with 15.

4 Own checks
============

``make signoff`` took 5,674 s, of which the sign-off step took 4,352 s,
and its steps ended::

   22 passed, 0 failed

The clock table, the floorplan and scan check, the model self-test, the
long TDD runs at both grades, the four-state runs, the OCC and scan
shift simulations with their bad inputs, the chain map's bad copies, the
timed OCC simulations at both grades with their bad input, the hand-off
comparison at both grades (6 of 6 pairs agreeing, 5 of 6 with the faulty
copy) and the three testbench fault steps passed. The timing model
comparison, which failed by 1 ps in release 1.4, passed::

   model compare PASS

and its bad copy failed on both faulty arcs, the shifted one now at
0.099 ns (runs/model_compare.rst). Its row in signoff/pending is
removed. The clock table reads as in release 1.4: clk_core 2.747 ns as
built and 2.884 ns derated, clk_smp 2.687 and 2.822 ns at ss.

5 What failed or was left open
==============================

The mutation bar stays open at both grades at 25 of 30 (bar 26), and
fails each release run, which allows no open item. The survivors are
5, 23, 27, 31 and 32, and mutants 11 and 16 were set aside by the
sign-off's rule. The project's proofs and traces show that none of the
five reaches a port (runs/mutants_fifth.rst), so no testbench case was
added for them. Control mutant 97 survives (Section 3).

The scan_clk pair across the three trees in shift reads 0.958 ns against
0.6 ns on this layout and stays listed as clock_skew_ocv; the pair skew
was not measured again, since the layout is that of release 1.4. The
power of scan shift and capture was not measured. The testbench time of
the whole sign-off at 10.0 ns, 37.1 s beside two other runs, lies within
3 s of the sign-off's 40 s.

Neither grade is signed off. Each ends the whole sign-off with the
mutants row alone open, and every own check passes.
