.. =============================================================
.. bench_time.rst  Testbench run time brought down by a third
.. =============================================================

=========================================
Testbench run time brought down by a third
=========================================

1 Run
=====

The sign-off builds the testbench in Verilator at -O1 and runs its twelve
runs once each. Their CPU total is the figure rtl_simulation_s, which
design.json allows 40 s, and the gate and mutant checks repeat the runs
many times. The clean sign-off of the release commit b72b0b7 read 38.3 s
of CPU and 42.5 s of wall time. This record follows the bench from that
commit (065e14a on main) to the head of the bench-time branch.

The figures come from the sign-off's own logs (``signoff run
signoff/tsunami_lct.toml --only bench`` with an output folder of its own
for each run), from callgrind on the sign-off's own bench binary, which
counts instructions and so repeats under load, and from perf on builds
of the same options under build/. The unchanged tree was run from an
export of commit 065e14a, so that both trees were measured in the same
hour.

2 Where the time went
=====================

Every delay in the bench or the SRAM model is a time step, and each time
step evaluates the whole design. In the tdd run the sign-off's binary
took 2,470,670 time steps and 20.1 G instructions, 97.6% of them in the
design's evaluation and the simulator's scheduling. The runs' own checks,
the file reading of the case data (45 M instructions a case, 0.3% of the
tdd run), the watchdog (one delay) and the build (2 s of conversion and
18 s of compilation, outside rtl_simulation_s) took little.

The SRAM model was the largest part. It made dout unknown 1 ns after
every rising edge of its clock, read or no read, and each read started a
new process for its 3 ns delay. The residue banks read in 42% of the
clk_core cycles of the tdd run and the copy banks in 4%, and the
saturation run reads neither, so most of those time steps changed nothing.
A build with the model's delays taken out, for measurement only, ran the
twelve runs in 17.0 s against 29.9 s.

Next came the waits. Verilator evaluates a wait on a level again at every
time step, so the main process waiting on the bench server was resumed
246,542 times in the first 300 us of the tdd run, against 153,868 time
steps. Each event and each waited expression also costs a fixed amount
at every round of evaluation, and the bench had eighteen. Among the
per-cycle checks, the status monitor built and freed two queues in every
clk_core cycle for changes of sts_tdd_dl that no check read, each PSS
magnitude counted a reference to the class object 256 times, and the
canceller model built its queues for every residue.

3 Changes
=========

Table 1 lists the changes. None touches rtl/, a case, a check or a
simulated span.

.. table:: Table 1. Changes

   ==================  ====================================================
   File                Change
   ==================  ====================================================
   sram_macro_model.v  dout goes unknown 1 ns after a rising edge only
                       where a read has left data on it, and a read waits
                       3 ns in the process of the falling edge
   tsunami_lct_tb.sv   the bench server, the clock processes and the
                       test-mode counters sleep on one event and test
                       their flags again when it fires
   tsunami_lct_tb.sv   PSS reference signs held in plain arrays
   tsunami_lct_tb.sv   the queues of sts_tdd_dl changes, which no check
                       read, dropped
   lct_bench_pkg.sv    the canceller hypotheses through a change stepped
                       in a function of their own
   ==================  ====================================================

The SRAM's pins behave as before. An unknown dout would take the same
unknown value again, in Verilator (one constant for each X) and in four
states, and no falling edge can come within 3 ns of another, since each
half period of both clocks is longer than 6 ns. Every sleeping process
tests its own flag after each wake, so it wakes in the same time step as
before. In the tdd run the time steps fell to 2,257,289, the delays from
6.05 M to 3.50 M and the resumed processes from 16.8 M to 10.3 M.

4 Result
========

Every run printed the same lines as before, its checks, counts and the
sign-off's clock and reset lines included, and only Verilator's closing
lines differ. The tdd run, for example, ended both times in::

   NOTE  4766609.808 ns: TDD outputs judged in 332663 clk_core cycles, 1 activations and 2 settings taken over
   NOTE  4766609.808 ns: 141810 residues, 18095 PSS and 1920 cross-correlation outputs checked, 1 locks, 15 confirmed SSBs
   BENCH PASS

Table 2 gives each run's simulated span and CPU seconds from the
sign-off's logs, and the instructions that callgrind counted.

.. table:: Table 2. Runs before and after

   ===========  =========  =======  ==========  ==========  ==========  ==========
   Run          Span (ms)  Release  Before (s)  After (s)   Before (G)  After (G)
   ===========  =========  =======  ==========  ==========  ==========  ==========
   workload     2.573      3.65     3.01        1.80        10.68       7.46
   resets       0.656      0.71     0.74        0.57        2.73        1.92
   crossings    1.504      2.91     2.40        2.04        7.03        4.99
   ring         1.677      1.84     2.60        1.08        6.99        4.86
   raster       1.753      2.92     2.87        1.90        7.33        5.11
   tdd          4.767      7.30     6.15        3.27        20.06       14.08
   tdd_changes  1.657      2.61     2.60        1.82        7.28        5.22
   lags         3.236      3.52     3.59        2.76        13.53       9.44
   search       2.019      2.79     2.52        1.37        8.50        5.97
   swap         3.073      3.58     3.25        2.04        12.90       9.02
   relock       3.619      4.95     3.54        2.71        15.18       10.64
   saturation   1.102      1.50     0.94        0.79        4.49        3.04
   Total        27.636     38.29    34.20       22.14       116.70      81.75
   ===========  =========  =======  ==========  ==========  ==========  ==========

The release column is the clean sign-off of b72b0b7. The before and after columns are the CPU seconds of sign-off runs with ``--only bench`` (before, from an export of 065e14a) and ``--only bench,coverage,mutants`` (after, at the head of the changes), taken in the same hour with a load average of about 3 to 5 on the 15 cores. The
instructions fell by 30% in every run alike, which puts the release's
38.3 s at about 27 s.

The run after the changes passed the bench and coverage checks with 99.2% of lines and 98.2% of branches, as before, and its mutant check gave the same verdict for every mutant as the clean sign-off of b72b0b7: 25 of 30 caught over all modules and 18 of 20 in control logic.

5 Not checked
=============

The gate-level runs of the bench (the gatesim check) and the four-state runs were not repeated after the changes, and neither was a whole sign-off. The rtl_simulation_s figure of the run after the changes is 22.1 s against 34.2 s before.
