.. =============================================================
.. grade_100mhz.rst  Closure of the 100 MHz clk_core grade
.. =============================================================

=====================================
Closure of the 100 MHz clk_core grade
=====================================

1 Starting point
================

The release 1.3 RTL was synthesized and placed with the 100 MHz
constraints (clk_core at 10.0 ns, setup uncertainty 0.30 ns, the bounds of
the specification, Table 1a) and timed at ss with the placement estimate
(``make place``, then ``make path_report PATHS_STAGE=place
PATHS_SLACK_MAX=1.0``). Synthesis reported the clock met by its own
estimate with 0.004 ns to spare. Table 1 gives the endpoints under 1.0 ns
of slack by unit. Placed figures rest on ideal clocks.

.. table:: Table 1. Placed endpoints at 10.0 ns, ss, by unit

   ==========  =========  ========  ========  ==========  ======================================
   Unit        Mode       Listed    Failing   TNS (ns)    Worst slack and cause
   ==========  =========  ========  ========  ==========  ======================================
   u_est       func       24        4         -2.350      -1.378, logic depth
   u_corr      func       27        0         0           +0.089, cell delay
   u_shift     func       11        0         0           +0.382 (clk_smp)
   u_dec       func       24        0         0           +0.488 (clk_smp)
   u_canc      func       42        0         0           +0.508 (clk_smp)
   top         capture    2         1         -2.493      -2.493, port (scan_en)
   u_occ_smp   capture    5         5         -6.142      -1.466, port (scan_en)
   u_occ_core  capture    5         4         -1.198      -0.300, port (scan_en)
   ==========  =========  ========  ========  ==========  ======================================

Three groups miss or come close.

* The frame timer of the estimator (u_est.timer and timer_changed). The
  path runs from u_fifo.rd_valid through the sample strobe, an 18-bit
  three-input sum, the compare with the frame length, the subtraction and
  the compare with the old value, 27 to 30 cells. Placement had buffered
  the strobe's net for slew alone, and three buffers at its head took
  1.3 ns of the 9.5 ns.
* The partial sums of the correlation engine (u_corr.part_i, part_q).
  Synthesis built each four-term sum as a ripple of full adders, each
  about 0.9 ns at ss, and left 0.09 ns.
* scan_en into the OCC synchronizers and counters in capture, against the
  bound of one clk_core period less 0.2 ns (9.8 ns). Placement had
  buffered the scan_en tree for slew alone.

No path crossed the channel or started at an SRAM among the failing ones,
and no clock gate enable was within 1.0 ns. The clk_smp paths are those of
release 1.3 at 16.276 ns.

2 Plan and fixes
================

Each group took the fix of Table 2. None needed RTL, because the flow's
repair after the tree and the ECO's capture pass, both of which time the
grade's period, closed them.

.. table:: Table 2. Path groups, cause and fix

   ==================  ========================  ==========================================  ==============================
   Group               Cause                     Fix                                         Result
   ==================  ========================  ==========================================  ==============================
   frame timer         logic depth behind a      sizing and rebuffering of the strobe net     clk_core WNS -1.774 ns before
                       net buffered for slew     by the repair after the tree at 10.0 ns     the repair, +0.333 ns after
   partial sums        ripple full adders        sizing by the same repair                   met after the tree
   scan_en, capture    tree buffered for slew    the ECO's capture pass at the bound less    met after the ECO
                                                 1.6 ns (settings: reset_bound_capture,
                                                 scan_enable_bound from grade.sdc)
   ==================  ========================  ==========================================  ==============================

The first layout of the release 1.3 flow at 10.0 ns met setup after the
tree (+0.333 ns), after routing (+0.803 ns) and after the ECO (+0.634 ns,
router's extraction), but clk_smp's tree came out 3.194 ns derated
against its cap of 3.0 ns, with a skew of 0.639 ns. Section 3 gives the
trials that brought it under.

3 Clock trees
=============

The ECO's clock balance first read clk_core's period from a fixed table
of 12.195 ns, so SRAM clock pins, which count at their falling edge, were
placed 1.1 ns early, and it added 201 delay buffers. The period now comes
from the grade (flow/clock_balance.py, flow/clock_skew_pairs.py).

Table 3 gives each trial on the same placed design. Figures are from the
flow's clock table after the ECO at ss, latest sink as built and with the
5% derate.

.. table:: Table 3. Clock tree trials at 10.0 ns

   =====  ========================================  ================  ================  ==============================
   Trial  Change                                    clk_smp latest    clk_core latest   Latest clk_smp sinks
   =====  ========================================  ================  ================  ==============================
   0      release 1.3 flow, period from the grade   3.042, 3.194      2.906, 3.051      residue gate (u_canc.res_*)
   1      branch partition counts the gates         2.978, 3.127      2.880, 3.024      residue gate
   2      1 and four clk_smp branches               2.966, 3.115      2.884, 3.028      residue gate
   3      1 and clk_smp taps of at most 100         3.027, 3.179      2.961, 3.109      residue gate
   4      1, 2 and 3                                2.984, 3.133      2.931, 3.078      residue gate
   5      1 and clkbuf scan_clk delay cells         2.994, 3.144      2.914, 3.059      residue gate
   6      1 and gate leaves within 60 um            2.916, 3.062      2.812, 2.953      tap 13 (131 sinks, 2 levels)
   7      1 and gate leaves within 30 um            2.915, 3.061      2.824, 2.965      tap 13
   8      6 and taps of at most 100                 2.885, 3.030      2.862, 3.005      residue gate
   9      6 and taps of at most 80                  2.881, 3.025      2.832, 2.973      residue gate
   10     8 and four branches                       2.881, 3.025      2.865, 3.008      coefficient registers
   11     8 and buf_16 trunk cells                  3.118, 3.274      2.940, 3.087      residue gate
   12     8 and clkinv_8 branch roots               2.790, 2.930      2.972, 3.121      residue gate
   13     8 and clkbuf scan_clk delay cells         2.863, 3.006      2.864, 3.007      residue gate
   14     12 and 13                                 2.804, 2.945      2.906, 3.052      residue gate
   15     14 with the sweep start of Section 5      2.718, 2.854      2.931, 3.077      u_dec.comb2_i
          (release layout)
   =====  ========================================  ================  ================  ==============================

The causes, in the order in which they were found:

* The trunk divides its taps among the branches by the load of tap inputs
  and wire, but the clock gates of each tap's group move onto the branch
  net beside it afterwards. At 10.0 ns the canceller's 31 gates made one
  clk_smp branch of three carry 39 loads. The partition now counts them.
* A gate whose registers placement spread out stands at the middle of its
  leaves and drives their wires. The residue gate drove 98 fF through
  three leaves 180 um apart and took 0.75 ns, where a tap takes 0.49 ns.
  Leaves further than 60 um from their gate now move to 60 um, so the
  leaf buffer drives the long wire.
* A clk_smp tap of 131 to 151 registers got a second level of leaves from
  the tree builder. Taps now hold at most 100 registers.
* Each OCC mux (mux2_8) drives one root inverter a branch. Three clkinv_16
  roots (38 fF each) held the clk_smp mux at 0.50 ns. clkinv_8 roots
  halve that load. Four branches (trials 2, 4, 10) and buf_16 trunk cells
  (trial 11) put more load on the mux and gained nothing or lost.

4 scan_clk within clk_core
==========================

Release 1.3 read 0.767 ns for the worst pair within clk_core in shift at
ss, at the SRAM clock pins, whose leaves the balance holds. The SRAMs take
the falling edge. Above the OCC mux, func mode's path (port buffer and
OCC gate) passes the falling edge 0.22 ns late against half a period,
and shift mode's scan_clk leg, built of clkdlybuf4s50 and clkdlybuf4s25
delay cells, passed it 0.13 ns early. The SRAM pins thus moved by 0.35 ns
within the tree between the two modes, and no balance could serve both. The
leg now uses clkbuf_2 and clkbuf_1 cells, up to 24, which pass both edges
alike, and the falling edge reaches the clk_core mux 0.16 ns late in shift
(0.22 ns in func). On the ECO's tables before the shift pass the pair
within clk_core read 0.547 ns in trial 5 against 0.770 ns in trial 1.
Section 5 gives the sign-off figures.

5 Sweep start
=============

The workload run of the testbench measured 18.9 core cycles per
cross-correlation output at 10.0 ns, against the goal of 16 and 16.00 at
12.195 ns. The sweep started once h + 166 history samples were written,
which left 3 samples of margin at 82 MHz, where the writer adds 0.75
samples a 16-cycle slot, and none at 100 MHz, where it adds 0.61: the
sweep reached the writer near lag 83 and waited. Runs at other periods
showed the figure growing as the period falls below about 11.9 ns (Table
4). The sweep now starts at h + 184 (specification, Section 6.4), and the
workload run gives 16.00 at 10.0 ns and at 12.195 ns. The loop delay
result comes 18 history samples later at either grade. The plan was read
by a reviewer outside the design before the change, and the findings R1 to
R7 stand in the design review, Section 6.

.. table:: Table 4. Cross-correlation cycles per output, workload run, sweep start 166

   =========  ======  ======  ======  ======  ======  ======  ======  ======
   Period ns  9.5     9.9     10.0    10.1    10.5    11.0    11.5    12.0
   =========  ======  ======  ======  ======  ======  ======  ======  ======
   Cycles     19.78   19.03   18.90   18.77   18.02   17.14   16.38   16.00
   =========  ======  ======  ======  ======  ======  ======  ======  ======

The same sweep of periods showed the workload run failing from 9.9 to
10.01 ns with no lock within 2 ms after its rst_smp_n pulse, and passing at
9.5 ns and from 10.1 ns up. A trace of the estimator at 10.0 and 10.1 ns
showed the cause. The bench's events on clk_core place that pulse 100 ns
earlier at 10.0 ns, the restarted sample domain decimates at another
phase, and the one SSB that the bench sends afterwards correlates at 310
and 436 at two neighbouring history samples, where at 10.1 and 12.195 ns
it gives 510 at one. 436 is under the pss_threshold of 440, so the span
after the drop at 2.10 ms holds no hit and the next SSB comes one period
later, after the bench's limit. The PSS outputs match the bench's model in
every case. The ring run fails at 10.0 ns because its wait for each slot
phase meets only even phases when clk_cfg's period is exactly ten clk_core
cycles. Neither is a fault of the design, and the testbench is held, so
both stand in signoff/pending with every check that needs them.

6 Clock slew at sign-off
========================

The first whole sign-off of the release layout (commit 6f2ffc3) failed
the 0.5 ns clock slew limit at ss in every mode on one pin:
clock_trunk_u_occ_core_branch_3/A read 0.519 ns. That branch stands
1.93 mm from the clk_core mux, and its root inverter beside the mux drove
the whole trunk wire. The sign-off's extraction counts no wider wire, so
the trunk had to be cut. Table 4a gives the trials, each built from the
same synthesis and placement. Slack is the flow's, after the capture ECO
at 10.0 ns.

.. table:: Table 4a. Trials on the far clk_core trunk

   =====  ============================================  ================================  =======  ===================
   Trial  Change                                        Worst clock pin slew, ss          Balance  Slack, core and smp
   =====  ============================================  ================================  =======  ===================
   16     release 1.4 first build                       0.519 ns, far clk_core branch     66       +0.518, +0.815 ns
   17     16 and a clkbuf_16 repeater at the middle     not measured                      197      +0.631, +0.863 ns
          of the far trunk
   18     16 and one feed buffer beside the mux for     0.523 ns, feed output             15       -0.064, +0.077 ns
          every root, far root at the middle
   19     16 and two feed buffers, near roots and       0.5003 ns, clk_smp branch taps    29       +0.797, +0.870 ns
          far root, far root at the middle              and gates
   20     19 and four clk_smp branches                  0.374 ns, canceller tap           32       +0.473, +0.352 ns
          (release layout)
   =====  ============================================  ================================  =======  ===================

The repeater of trial 17 made the far branch 0.13 ns later than the rest,
and the ECO's balance delayed the others with 197 buffers. An earlier
build whose balance took 208 gave 46.5 mW of logic power at the 82 MHz
workload, over the cap of 45.7 mW. One feed for all
roots (trial 18) put the far root's 0.95 mm of wire and three root inputs
on one buffer, 0.34 pF, and the capture ECO's repair then lost 0.56 ns on
the estimator's hit distance. Two feeds beside the mux give every
clk_core branch the same extra stage, so the skew and the balance stay
small. The rebuilt trunks moved the clk_smp branch runs, and the branch
with 13 taps and the gates of the decimator and the canceller residue
(424 fF) then read 0.5003 ns at its taps and gates. Four clk_smp branches
hold at most 352 fF each. Trials 2 and 10 of Table 3 had four branches
too, for insertion, which they did not gain.

The 100 MHz sign-off's electrical, clocks and slack checks on trial 20
passed, with setup +0.642 ns, hold +0.142 ns and a typical clock slew of
134 ps. The slews of trials 16 and 20 in Table 4a are from the sign-off's
report and from OpenSTA on the sign-off's ss extraction, trials 18 and 19
from the flow's timing report and the sign-off's report.

7 Results
=========

Table 5 gives the release layout at both grades, from the whole sign-off
of each on a clean build (runs/signoff_release_1_4.rst), the project's
clock table and make clock_skew_pairs and make gating_checks at each
grade on the sign-off's database and extraction.

.. table:: Table 5. The release layout at both grades

   ==========================================  ================  ================
   Figure                                      82 MHz            100 MHz
   ==========================================  ================  ================
   Setup slack, func and capture, ss           +0.752 ns         +0.642 ns
   Setup slack, shift, ss                      +3.513 ns         +3.513 ns
   Setup slack, shift, ss, registers           +7.515 ns         +5.386 ns
   Hold slack, every mode, ff                  +0.142 ns         +0.142 ns
   clk_core insertion, ss, derated             2.884 ns          2.884 ns
   clk_smp insertion, ss, derated              2.822 ns          2.822 ns
   Worst pair, clk_core, func and capture, ss  0.552 ns          0.552 ns
   Worst pair, clk_smp, every mode, ss         0.521 ns          0.521 ns
   Worst pair, scan_clk in clk_core, shift     0.499 ns          0.499 ns
   Worst pair, across the trees, shift         0.958 ns          0.958 ns
   Worst clock pin slew, ss                    0.374 ns          0.374 ns
   Gate enables, worst setup, func, ss         +5.433 ns         +3.304 ns
   Gate enables, worst hold, every mode, ff    +0.497 ns         +0.497 ns
   Logic power at the workload, tt             43.8 mW           46.9 mW, own
                                                                 estimate
   ==========================================  ================  ================

The shift rows are the sign-off's worst shift path, the 10 ns release
bound of rst_smp_n with its recovery time, and the worst path between
registers in shift, on clk_core (sign-off setup reports of the clean
build of 0f2a6dc). Every one of the 79 gate enables is timed in every mode at ss and ff at
both grades. The tighter slack of the 100 MHz grade is in clk_core: the
worst func path at 10.0 ns runs from u_corr.part_q[0][1] to
u_corr.accumulator_q[12] (+0.642 ns), the engine's accumulator. At 82 MHz
the worst path is a canceller product on clk_smp, from
u_canc.tap_product_i[3][3] to u_canc.residue_wide_i[18] (+0.752 ns),
which the grade does not change. The 100 MHz power is the project's own
estimate from the failing workload run (runs/power_100mhz.rst), not a
sign-off figure.

8 What failed or was left open
==============================

At 100 MHz the held testbench's ring and workload runs fail for the
reasons of Section 5, and the bench, netlist runs, coverage, mutants,
power, drop and bench goals of that grade stand in signoff/pending with
them. The sign-off measures no power at 100 MHz, because the failing
workload run writes no activity, and the project's estimate stands in
(runs/power_100mhz.rst). The static drop at 100 MHz was not measured.
The first whole sign-off of the layout failed the clock slew limit, which
Section 6 mended. No RTL pipelining or placement region was tried,
because timing closed with the flow's repair. The scan_clk pair across the
three trees stays over 0.6 ns. The timing model comparison found one shift-mode
arc at ss 0.011 ns optimistic, 1 ps over its tolerance (signoff/pending,
model_compare). The held testbench takes 116 s of CPU at 10.0 ns against
the sign-off's 40 s (signoff/pending, bench_time_100mhz).
