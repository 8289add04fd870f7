.. =============================================================
.. bench_periods.rst  Testbench runs across clk_core periods
.. =============================================================

======================================
Testbench runs across clk_core periods
======================================

1 Run
=====

The testbench of release 1.2 failed two of its twelve runs at exactly
10.0 ns. The ring run waited for a clk_cfg edge at an odd slot cycle that
never came, because 100 ns is exactly ten clk_core cycles, and the
workload run restarted its sample domain at a decimation phase at which
the one SSB that followed peaked at 436, under the pss_threshold of 440.
Release 1.5 of the testbench lets clk_smp and clk_cfg wander around their
stated periods, measures and counts the slot cycle of each pss_nid2 update,
places the rst_smp_n pulse of the workload run by the sample count, adds a
restart at each of the 8 decimation phases to the crossings run and times
each sweep against Section 6.4 of the specification. The RTL is that of
release 1.4.

Every run was made on the testbench of commit 213abb8. The five periods
were run with the simulator's build of ``make bench-build``, each of the
twelve runs as ``make bench-run-TEST PERIOD_NS=P`` does, four at a time.
The two grades were also run by the sign-off alone,

  signoff run signoff/tsunami_lct_100mhz.toml --only bench -j 1 --out build/signoff/bench100b
  signoff run signoff/tsunami_lct.toml --only bench -j 1 --out build/signoff/bench82b

whose CPU figures are the sum of the twelve runs' own CPU lines.

2 Results
=========

Table 1 gives the verdicts. The periods of 9.9 and 10.01 ns lie in the
range in which the release 1.2 testbench failed its workload run.

.. table:: Table 1. Verdicts

   ==========  ==========  ===================  ==================  ==========  ==========
   clk_core    Runs        Slot cycles met      Decimation phases   Sweep end   Bound
   ==========  ==========  ===================  ==================  ==========  ==========
   9.9 ns      12 of 12    16 in 18 updates     8, peaks 388-526    34.3 us     68.2 us
   10.0 ns     12 of 12    16 in 16 updates     8, peaks 388-526    34.5 us     68.4 us
   10.01 ns    12 of 12    16 in 16 updates     8, peaks 388-526    34.5 us     68.4 us
   11.0 ns     12 of 12    16 in 16 updates     8, peaks 388-526    36.5 us     70.4 us
   12.195 ns   12 of 12    16 in 18 updates     8, peaks 388-526    38.9 us     72.9 us
   ==========  ==========  ===================  ==================  ==========  ==========

The sweep end is the latest rise of sts_loop_valid after the sts_ssb_event
that started its sweep, over the 46 sweeps (47 at 9.9 ns) and 13 rises of
the twelve runs, and the bound is 184 sample periods and 128 slots at that
period. The table of the decimation phases is the same at every period,
because the restarts follow the sample count alone. Its worst phase (3)
peaks at 388 against 526 at the best (0), a loss of 26%, and phase 2 gives
the 310 and 436 at neighbouring samples of the 10.0 ns failure.

Table 2 gives the CPU time of the sign-off's runs, both made one after the
other while the machine ran other jobs, at a load average of 3.1 to 4.2 on
15 cores. The release 1.2 testbench took 31.1 s at 12.195 ns alone and
85.8 s at 10.0 ns. The decimation phases add about 4.5 s to the crossings
run.

.. table:: Table 2. Sign-off testbench time

   ==========  ===========  =============  ==============  ==========  ==========
   clk_core    Verdict      CPU, 12 runs   Crossings run   Workload    Ring run
   ==========  ===========  =============  ==============  ==========  ==========
   10.0 ns     18 of 18     37.7 s         6.8 s           2.5 s       2.3 s
   12.195 ns   18 of 18     33.4 s         6.9 s           2.2 s       1.5 s
   ==========  ===========  =============  ==============  ==========  ==========

Single runs of the same binary vary by up to 40% of their CPU time with
the load on this machine. An earlier pair of measurements of the same
checks, with the decimation phases still in the workload run, read 36.6 s
and 40.3 s under a load of 6 to 8, when the release 1.2 testbench also
read 40.3 s at 12.195 ns.

With the two bench rows of the 100 MHz grade in signoff/pending, the
100 MHz run failed on them as holding nothing that fails, so they are
removed, together with the own row of the bench time at 10.0 ns.

3 Faulty copies
===============

The new checks were seen to fail on faulty copies of the RTL, which
tests/bench_mutant.py writes into build/. With the sweep start moved to
h + 440 (make bench-late-sweep), the raster run at 10.0 ns failed with
"sweep of h 3372 ended 100230.0 ns after its sts_ssb_event, over the
68396.5 ns of 184 sample periods and 128 slots" and the matching
sts_loop_valid error. With span and window hits 16 under pss_threshold
(make bench-low-threshold), the crossings run failed with "decimation
phase 2: sts_ssb_lock 1, the model gives 0 (peaks 436 and 426 against
pss_threshold 440)". Both targets pass at the head of the branch.

4 Not covered
=============

The CPU figures were not taken on an idle machine. The netlist runs of
the ring and workload tests, and the coverage, mutant, power and goal
checks of the 100 MHz grade, whose pending rows follow from the two
bench failures, were not run, so those rows stay. The two fault targets
are not in the step list of make signoff.
