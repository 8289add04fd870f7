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
restart at each of the 8 decimation phases and times each sweep against
Section 6.4 of the specification. The RTL is that of release 1.4.

Every run was made on the testbench of commit bc2065b. The five periods
were run with the simulator's build of ``make bench-build``, each of the
twelve runs as ``make bench-run-TEST PERIOD_NS=P`` does, four at a time.
The two grades were also run by the sign-off alone,

  signoff run signoff/tsunami_lct.toml --only bench -j 1 --out build/signoff/bench82
  signoff run signoff/tsunami_lct_100mhz.toml --only bench -j 1 --out build/signoff/bench100a

whose CPU figures are the sum of the twelve runs' own CPU lines.

2 Results
=========

Table 1 gives the verdicts. The periods of 9.9 and 10.01 ns lie in the
range in which the release 1.2 testbench failed its workload run.

.. table:: Table 1. Verdicts

   ==========  ==========  ===============  ==================  ============  ============
   clk_core    Runs        Slot cycles met  Decimation phases   Sweep end     Bound
   ==========  ==========  ===============  ==================  ============  ============
   9.9 ns      12 of 12    16 in 18 updates 8, peaks 384-520    34.3 us       68.2 us
   10.0 ns     12 of 12    16 in 16 updates 8, peaks 384-520    34.5 us       68.4 us
   10.01 ns    12 of 12    16 in 16 updates 8, peaks 384-520    34.5 us       68.4 us
   11.0 ns     12 of 12    16 in 16 updates 8, peaks 384-520    36.5 us       70.4 us
   12.195 ns   12 of 12    16 in 18 updates 8, peaks 384-520    38.9 us       72.9 us
   ==========  ==========  ===============  ==================  ============  ============

The sweep end is the latest rise of sts_loop_valid after the sts_ssb_event
that started its sweep, over the 46 sweeps and 13 rises of the twelve
runs, and the bound is 184 sample periods and 128 slots at that period.
The table of the decimation phases is the same at every period, because
the restarts follow the sample count alone.

Table 2 gives the CPU time of the sign-off's runs. The machine ran other
jobs at the same time, with a load average of 6.3 to 8.0 on 15 cores
during both measurements, and the release 1.2 testbench read 40.3 s at
12.195 ns under a load of 4 to 9 on the same day against 31.1 s alone. A
paired run of the release 1.2 and release 1.5 binaries at 12.195 ns, each
run of both side by side, read 40.8 s and 40.7 s.

.. table:: Table 2. Sign-off testbench time

   ==========  ===========  =============  ===============  ================
   clk_core    Verdict      CPU, 12 runs   Workload run     Ring run
   ==========  ===========  =============  ===============  ================
   10.0 ns     all pass     36.6 s         8.0 s            1.6 s
   12.195 ns   all pass     40.3 s         7.2 s            2.8 s
   ==========  ===========  =============  ===============  ================

The 100 MHz run reported its two pending rows of the bench as holding
nothing that fails, and they are removed from signoff/pending, together
with the own row of the bench time at 10.0 ns.

3 Faulty copies
===============

The new checks were seen to fail on faulty copies of the RTL, which
tests/bench_mutant.py writes into build/. With the sweep start moved to
h + 440 (make bench-late-sweep), the raster run at 10.0 ns failed with
"sweep of h 3372 ended 100230.0 ns after its sts_ssb_event, over the
68396.5 ns of 184 sample periods and 128 slots" and the matching
sts_loop_valid error. With span and window hits 16 under pss_threshold
(make bench-low-threshold), the workload run failed with "decimation
phase 2: sts_ssb_lock 1, the model gives 0 (peaks 432 and 424 against
pss_threshold 440)".

4 Not covered
=============

The CPU figures were not taken on an idle machine. The netlist runs of
the ring and workload tests, and the coverage, mutant, power and goal
checks of the 100 MHz grade, whose pending rows follow from the two
bench failures, were not run.
