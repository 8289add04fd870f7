.. =============================================================
.. power_100mhz.rst  Own power estimate of the 100 MHz grade
.. =============================================================

===========================================
Power of the 100 MHz grade, own estimate
===========================================

1 Cause
=======

The sign-off measures the power at the workload from the testbench's
workload run (seed 1) on the final netlist, whose toggle counts it writes
as the activity of every pin. At a clk_core period of 10.0 ns that run
fails at its end. The one SSB after the rst_smp_n pulse correlates under
the PSS threshold, and no lock follows within the bench's 2 ms. The
sign-off then writes no activity, so the 100 MHz grade has neither a
measured power nor a static drop (signoff/pending, rows
tsunami_lct_100mhz:power and tsunami_lct_100mhz:ir). The whole 100 MHz
sign-off of a first build of the release 1.4 layout read::

   OPEN  power        0 of 1 items passed, 683 s
           error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL no
           lock within 2000 us (1 errors), after: ERROR 3020992.230 ns: no lock within 2000 us
           [rst_smp_n while locked]

This record gives the power and supply current of that same failing run
from the project's own simulation of it. The figures are an estimate of
the project, calibrated against the sign-off at 82 MHz, and not sign-off
figures.

2 Method
========

``make workload_activity GRADE=G`` runs the held testbench's workload run
(``+test=workload +seed=1`` at the grade's period) on the final netlist in
the simulator, four-state and without cell delays, with the SRAM model
that the sign-off names. The simulator counts the transitions of every net
of the design instance over the whole run, and flow/workload_activity.py
writes them as the activity lines that flow/power_split.tcl reads, one
for each pin and port, under the names of its activity_key. The open pins
of spare gates, tie cells and antenna buffers, which the netlist leaves
out, get nets of their own in a copy of the netlist for the run, so the
file names every pin of the layout. A run that ends in BENCH FAIL keeps
its activity, and its run.txt records the end line and marks the activity
as that of a failing run. tools/README.rst, Section 6.2, gives what the
simulator counts and what it does not.

``make workload_power`` runs the power split at that activity, with the
tt extraction of the grade's sign-off run, and flow/workload_power.py
adds each SRAM at its Liberty figure plus the 4.0 mW allowance of the
grade's limits, as the sign-off counts them. The current is the power at
the 1.80 V of the tt corner. The 100 MHz sign-off run holds no power, so
the split there takes the agreement of the 82 MHz calibration of Section 3
(``SPLIT_CALIBRATION``), after checking that the calibration split the
same instances and cells.

The figures below come from the release layout (runs/grade_100mhz.rst,
Section 6, trial 20), whose final DEF has
the sha256 b97867b856271690bf3db80cf73d78ce2a7abfbc2deba993550c5654c55e512a,
and from the two sign-off runs made on it with ``--only``, power at 82 MHz and electrical, clocks and slack at
100 MHz. The report.json of each names that DEF among its inputs. The
100 MHz run lists power among the checks not run and holds no power
figure, but its tt extraction exists and served the split. The final
netlist and DEF, and each run's report.json, tt SPEF and (at 82 MHz)
activity were copied into build/ first. At commit f9b96d3 the commands
were::

   make workload_activity GRADE=82mhz
   make workload_power_check GRADE=82mhz SIGNOFF_RUN=build/signoff/tsunami_lct
   make workload_power_bad_input GRADE=82mhz SIGNOFF_RUN=build/signoff/tsunami_lct
   make workload_power GRADE=82mhz SIGNOFF_RUN=build/signoff/tsunami_lct
   make workload_activity GRADE=100mhz
   make workload_power GRADE=100mhz SIGNOFF_RUN=build/signoff/tsunami_lct_100mhz

The last is ``make power_split GRADE=100mhz
SPLIT_ACTIVITY=build/workload_activity_100mhz/activity.tcl
SPLIT_CALIBRATION=build/power_split_workload`` with that run folder,
followed by the SRAM allowance and the current. Each split log read, at
either grade::

   Activity file: 149364 names, 0 lines of its loader skipped
   Pins annotated: 149209 of 149209 (100.00%)
   Input ports annotated: 69, clock ports from the SDC: clk_cfg, clk_core, clk_smp, output ports from their drivers: 83
   Activity names matching no pin or port: 0
   Netlist: 39264 instances, each in the layout with the same cell

The 82 MHz workload run took 344 s and the 100 MHz run 489 s, each on
about one core, and each split about 100 s on one thread.

3 Calibration at 82 MHz
=======================

The 82 MHz workload run passed, and the activity names the same 149,364
pins and ports as the sign-off's. Table 1 compares the power at the own
activity with the sign-off's report of the same layout, in mW. The
timer's groups come from the split's report_power.

.. table:: Table 1. Power at 82 MHz, own activity against the sign-off

   =======================  =========  ========  ==========
   Figure                   Own        Sign-off  Difference
   =======================  =========  ========  ==========
   Clock network            11.299     11.299    +0.00%
   Registers                15.818     15.891    -0.46%
   Combinational logic      16.434     16.653    -1.32%
   Logic                    43.551     43.844    -0.67%
   SRAMs, with allowance    49.844     49.874    -0.06%
   Block                    93.395     93.718    -0.34%
   =======================  =========  ========  ==========

The calibration check read::

   Logic total 43.551 mW against the sign-off's clock, sequential and combinational 43.844 mW: -0.67%, within 2%
   workload power agrees with the sign-off's, with every one of 149209 pins annotated

The split at the sign-off's own activity gives 43.820 mW (-0.05%), so the
0.67% lies in the activity. Of the 149,364 rates, 130,507 equal the
sign-off's and the other 18,857 are lower, none higher. The simulator
counts no change through an unknown value, and the SRAM model leaves dout
unknown from the rising edge of each read until its data, and a word not
yet written reads as unknown. The sign-off's two-state run gives those
times a value, so the SRAM read data, the capture registers behind them
and the correlator's arithmetic toggle more there. On the first build of
the layout, the same run with the SRAM model alone in two states
(random values, the simulator's trial option, by hand and not in the
make target) gave a logic power 0.17% under the split at the sign-off's
activity, against 0.61% four-state. The own figures are therefore about
0.7% low in logic power.

The check must fail on a bad input. ``make workload_power_bad_input``
runs it on a copy with every rate halved and on a copy without the
10,150 pins of the router's slew buffers, whose activity the timer
propagates through them. It read::

   Logic total 21.961 mW against the sign-off's clock, sequential and combinational 43.844 mW: -49.91%, outside 2%
   workload power check fails on the halved activity
   Pins annotated: 139059 of 149209 (93.20%)
   Logic total 43.551 mW against the sign-off's clock, sequential and combinational 43.844 mW: -0.67%, within 2%
   workload power check fails on the no_buffers activity

The second copy agrees with the sign-off as well as the whole file does,
and the count of annotated pins alone rejects it.

4 Power at 100 MHz
==================

The 100 MHz workload run ended as the sign-off's did on the first build
of the layout, at the same time and with the same error::

   ERROR 3020992.230 ns: no lock within 2000 us [rst_smp_n while locked]
   NOTE  3063010.157 ns: 90494 residues, 11028 PSS and 128 cross-correlation outputs checked, 1 locks, 1 confirmed SSBs
   BENCH FAIL no lock within 2000 us (1 errors)

Its activity is that of this failing run, 3.063 ms long, against the
2.573 ms of the passing 82 MHz run. Table 2 gives the power at tt,
1.80 V, 25 C, from the own activity at either grade, with the current in
mA. The split's agreement line at 100 MHz reads::

   Logic total 46.910 mW. build/signoff/tsunami_lct_100mhz/report.json holds no power of the sign-off,
   so the agreement is that of the calibration build/power_split_workload: Logic total 43.551 mW
   against the sign-off's clock, sequential and combinational 43.844 mW: -0.67%, within 2%

.. table:: Table 2. Power and current at the workload, own estimate

   =======================  =========  ========  ==========  ========
   Figure                   82 MHz     82 MHz    100 MHz     100 MHz
                            mW         mA        mW          mA
   =======================  =========  ========  ==========  ========
   Clock network            11.299     6.28      12.524      6.96
   Registers                15.818     8.79      17.420      9.68
   Combinational logic      16.434     9.13      16.966      9.43
   Logic                    43.551     24.20     46.910      26.06
   SRAMs, Liberty           13.844     7.69      16.606      9.23
   SRAMs, allowance         36.000     20.00     36.000      20.00
   Block                    93.395     51.89     99.516      55.29
   =======================  =========  ========  ==========  ========

The logic rises by 3.36 mW (7.7%). By domain, the clk_core logic, its
tree included, goes from 16.30 to 19.46 mW (19.4%, against a clock 21.9%
faster), clk_smp from 26.91 to 27.11 mW and clk_cfg stays at 0.34 mW. The
SRAMs on clk_core go from 12.66 to 15.42 mW at their Liberty figure.
Scaled by the 0.67% of Section 3, the sign-off's activity would give
about 47.2 mW of logic and 99.8 mW for the block. That scaling was not
run.

5 Not measured
==============

The static drop stays with the sign-off, and it was not measured at
100 MHz. The drop scales with the currents, but no drop analysis was run
on these figures.

The 100 MHz activity averages a failing run. After the rst_smp_n pulse
it searches for 2.16 ms without a second lock, where the 82 MHz run locks
again and ends 1.67 ms after the pulse, so the two grades' figures mix
their phases differently. The share of that difference was not
measured.

Glitches are not counted, since the run has no cell delays. The corner is
tt alone. The SRAM figure is the Liberty's plus the allowance, as in the
sign-off. The 100 MHz figures have no sign-off counterpart, and their
agreement is that of the 82 MHz calibration on the same layout.

6 End lines
===========

The two workload runs ended with::

   82 MHz:  BENCH PASS
   100 MHz: BENCH FAIL no lock within 2000 us (1 errors)

and their records (run.txt) with::

   activity: of a passing run
   activity: of a FAILING run, whose end line stands above
