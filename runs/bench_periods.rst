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

The periods of Table 1 were first run on the testbench of commit 213abb8
and again on that of the release commit 17293ef, which adds the fixes of
the testbench review (design review, Section 7). Each of the twelve runs
was built with the simulator as the fault targets build it
(tools/sim.mk, bench_copy_build) and run four at a time as
``Vtsunami_lct_tb +test=NAME +seed=1 +period_ns=P``. On 17293ef every run
passed at every period, 60 of 60. The two grades were then run by the
sign-off alone, one after the other on an idle machine (load average
below 1)::

  signoff run signoff/tsunami_lct_100mhz.toml --only bench -j 1 --out build/signoff/bench100_alone
  signoff run signoff/tsunami_lct.toml --only bench -j 1 --out build/signoff/bench82_alone

whose CPU figure (rtl_simulation_s) is the sum of the twelve runs' own CPU
lines.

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

The slot cycle and sweep end columns are those of 213abb8. On 17293ef a
slot cycle counts only where its slot gives a PSS output, and all 16 were
met in 20 to 30 updates at every period. The sweep end is the latest rise of sts_loop_valid after the sts_ssb_event
that started its sweep, over the 46 sweeps (47 at 9.9 ns) and 13 rises of
the twelve runs, and the bound is 184 sample periods and 128 slots at that
period. The table of the decimation phases is the same at every period,
because the restarts follow the sample count alone. Its worst phase (3)
peaks at 388 against 526 at the best (0), a loss of 26%, and phase 2 gives
the 310 and 436 at neighbouring samples of the 10.0 ns failure.

Table 2 gives the CPU time of the sign-off's runs on the release commit,
measured alone. The release 1.2 testbench took 31.1 s at 12.195 ns alone
and 85.8 s at 10.0 ns, most of the latter in the ring run that never
ended.

.. table:: Table 2. Sign-off testbench time, measured alone

   ==========  ===========  =============  =============
   clk_core    Verdict      CPU, 12 runs   Wall time
   ==========  ===========  =============  =============
   10.0 ns     18 of 18     31.5 s         75 s
   12.195 ns   18 of 18     31.5 s         74 s
   ==========  ===========  =============  =============

Under a load of 3 to 8 the same checks read 33.4 to 40.3 s, and single
runs of one binary vary by up to 40% of their CPU time with the load on
this machine, so the 40 s of the sign-off holds only with the machine
otherwise idle.

With the two bench rows of the 100 MHz grade in signoff/pending, the
100 MHz run failed on them as holding nothing that fails, so they are
removed, together with the own row of the bench time at 10.0 ns.

3 Faulty copies
===============

The new checks were seen to fail on faulty copies of the RTL, which
tests/bench_mutant.py writes into build/. Table 3 gives each copy, the run
and the first line of the failure. The first three copies and
low-threshold run in ``make bench-late-sweep`` and ``make
bench-low-threshold``, which are steps of ``make signoff`` and of CI. The
others were run by hand at 10.0 and 12.195 ns with the commands of
Section 1.

.. table:: Table 3. Faulty copies

   ===============  ==========  ===============================================================
   Copy             Run         Failure
   ===============  ==========  ===============================================================
   late-sweep       raster      sweep start at h + 440: the open sweep, then "sweep of h 3372
                                started 67342.2 ns after h + 184 samples and its sts_ssb_event",
                                the sweep end and sts_loop_valid over 68396.5 ns
   slow-sweep       raster      sweep start at h + 192: "sweep of h 3372 started 2775.9 ns after
                                h + 184 samples and its sts_ssb_event, over the 1431.9 ns"
   early-sweep      raster      sweep start at h + 166, 10.0 ns: "sweep of h 3372 gave lag 96
                                48.0 cycles after lag 95, not one slot" and the 128-slot span
   low-threshold    crossings   hits 16 under pss_threshold: "decimation phase 2: sts_ssb_lock
                                1, the model gives 0 (peaks 436 and 426 against
                                pss_threshold 440)"
   stuck-sweep      raster      no lag 127: "sweep of h 3372 gave no lag 127 within the
                                68396.5 ns" and "3 confirmed SSBs and no sweep end timed"
   no-loop-valid    raster      "sts_loop_valid did not rise within the 68396.5 ns"
   late-loop-valid  raster      "sts_loop_valid or sts_loop_delay changes 2.0 cycles after the
                                last cross-correlation output, not 1"
   early-nid2       ring        pss_nid2 taken at the end of slot cycle 2, 12.195 ns: "PSS
                                output at p 733: magnitude 16, expected 20"
   high-threshold   crossings   hits 96 over pss_threshold: "the model locks at 5 and
                                sts_ssb_lock rises at 0 of 8 phases"
   ===============  ==========  ===============================================================

4 Not covered
=============

The count of slot cycles met in the ring run, which now takes only slots
that give a PSS output, was not seen to fail on a faulty copy. late-nid2,
which takes pss_nid2 in slot cycle 4, fails the ring run on a PSS
magnitude, but it failed the testbench before that change too, so it does
not show the count failing. This stays listed as a miss. The model's half
of the condition that the decimation phases see both outcomes guards the
scene and cannot be reached by a faulty copy. The copy that takes
pss_nid2 one cycle late was not run. The CPU figures of Table 2 hold only
on an idle machine.
