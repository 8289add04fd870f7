.. =============================================================
.. mutants_fifth.rst  Survivors 27, 31 and 32 at the chip's ports
.. =============================================================

===========================================
Survivors 27, 31 and 32 at the chip's ports
===========================================

1 Starting point
================

The correlation engine works in slots of 16 clk_core cycles. The PSS
search reads the residue history in slot cycles 15 to 7, and the reference
of a sweep is read in the free cycles 8 to 14, nine reads of four words,
unless a history write is pending. After the ninth read has arrived the
sweep enters its lag state, and each lag reads the copy history from slot
cycle 6 once h + 184 samples are written.

The release 1.4 draw leaves five survivors. Table 1 gives the three that
the project's proofs showed differing inside the block, with the
difference found there. The numbers are those of the sign-off's list
(mutants/mutants.csv of the release 1.4 build).

.. table:: Table 1. Survivors followed in this record

   ======  ======================  ===========================================  =========================================
   Number  Place                   Change                                       Difference in the project's proofs
   ======  ======================  ===========================================  =========================================
   27      rtl/corr_engine.sv:283  reference_read stuck at 1 as the condition   read request, sweep started in slot
                                   of the read count                            cycle 1
   31      rtl/corr_engine.sv:240  slot_cycle[1] stuck at 1 in                  read request, sweep started in slot
                                   'slot_cycle <= 4'd14'                        cycle 7
   32      rtl/corr_engine.sv:164  search_start is never reset                  period register, test mode, free clock
   ======  ======================  ===========================================  =========================================

In the engine miter the sweep start is a free input, so the traces of 27
and 31 can start the sweep in any slot cycle. In the chip it comes from
the estimator.

2 Slot cycle of the sweep start
===============================

The estimator registers pss_valid as decide, and decide with a confirmed
SSB as sweep_start, both cleared with the search. PSS outputs leave the
engine only in one slot cycle, so the sweep always starts in the same slot
cycle. tests/formal/sweep_phase.sv wires the engine and the estimator as
the top does, leaves every other input free (dp_clear, search_en, the ring
fields and the history data included) and asserts that pss_valid is high
only in slot cycle 2 and sweep_start only in slot cycle 4. The stepped
clock of clock_steps.v is bound in, and scan_en is held low. It was run
from the project's root::

   sby -f -d build/formal_phase tests/formal/sweep_phase.sby

Table 2 gives that job and the controls, each a copy in build/phase with
one change.

.. table:: Table 2. Proof of the slot cycles, abc pdr

   ===========================================  ========================================  =======
   Job                                          Result                                    CPU s
   ===========================================  ========================================  =======
   sweep_phase.sby as committed                 PASS                                      7
   pss_valid expected in slot cycle 3           FAIL, asserted in frame 163               5
   estimator with sweep_start <= pss_valid      FAIL, asserted in frame 165               31
   sweep_start expected in slot cycle 5         TIMEOUT at 900 s, see Section 7           900
   ===========================================  ========================================  =======

The failing controls end with ``DONE (ERROR, rc=16)`` because the
trace converter stops on the counterexample, as in the record "Mutant
proofs on the gated RTL of release 1.3", Section 4. The engine's own
verdict is FAIL in each.

Every sweep of the twelve runs agrees with the proof. An instrumented
copy of the RTL in build/debug, which prints the sweep's steps, was run
on all twelve runs at 12.195 ns, and all 47 sweeps started in slot cycle 4
(Table 4). The sweep thus enters its reference state in slot cycle 5, and
the traces of Table 1 for 27 and 31, which need slot cycle 1 or 7, cannot
occur in the chip. No placement of the SSB changes this, since h moves
the sweep in whole slots only.

3 Mutants 27 and 31
===================

3.1 Reference reads
-------------------

With the reference state entered in slot cycle 5, the count of mutant 27
reaches 9 in slot cycle 14 of each slot and holds back the read there, and
mutant 31 loses the read of slot cycle 13. Table 3 gives the reads of the
two slots that follow the sweep start, for a sweep without a write.

.. table:: Table 3. Reference reads after a sweep start in slot cycle 4

   ========  ======================  ======================  ===========================
   Design    Reads of first slot     Reads of second slot    Lag state from
   ========  ======================  ======================  ===========================
   original  7, cycles 8 to 14       2, cycles 8 and 9       cycle 14 of second slot
   27        6, cycles 8 to 13       3, cycles 8 to 10       cycle 15 of second slot
   31        6, cycles 8 to 12, 14   3, cycles 8 to 10       cycle 15 of second slot
   ========  ======================  ======================  ===========================

Each pending write takes one free cycle. The writer adds 0.61 to 0.75
samples a slot, one word in five slots or more, and after a clk_core pause
the FIFO hands over at most nine samples at once, which complete at most
three words. With three writes in the two slots each mutant still makes
its ninth read by slot cycle 14 of the second slot. The last arrival
follows four cycles later, the lag state begins by slot cycle 3 of the
third slot and start_reached is set by slot cycle 4. The first lag read
therefore falls in slot cycle 6 of the third slot in the original and in
both mutants, or later in all three, on the same start margin.

The words are read in the same order, each read arrives four cycles after
its request, and the PSS reads do not touch the reference's last signs,
so the reference takes the same signs. Mutant 27 goes on reading after
the ninth read until the lag state begins. Those reads arrive with
reference_arrivals at 9 and then 0, which load no part of the reference.
Reads change no history word and no write waits for them, because a read
is made only while no write is pending.

3.2 Simulation
--------------

An instrumented copy of the RTL in build/debug (defines M27 and M31
apply each mutant) printed every sweep start, reference read, entry to the
lag state and first lag read. Table 4 gives the runs with sweeps at
12.195 ns. The gap is from the lag state to the first lag read of the
original.

.. table:: Table 4. Sweeps of the twelve runs at 12.195 ns

   ===========  ======  ==================  ======================================
   Run          Sweeps  Sweep start cycle   Gap in clk_core cycles
   ===========  ======  ==================  ======================================
   lags         5       4                   1016 to 1033
   raster       3       4                   1016 to 1032
   relock       8       4                   1032 to 1033
   search       5       4                   1065 twice, 9 three times
   swap         4       4                   1032 to 1065
   tdd          15      4                   1049 to 1065
   tdd_changes  5       4                   1065 to 1112
   workload     2       4                   1065 and 1112
   ===========  ======  ==================  ======================================

In the three later sweeps of the search run the start margin is already
met, so the reference reads alone set the first lag read. There both
mutants enter the lag state one cycle after the original (from slot
cycle 15 against 14), and the first lag read comes at the same time in all
three
(1592436.882 ns, 1792256.146 ns and 1992075.410 ns).

To see the ports, a copy of the testbench in build/debug/tb_ports.sv
folds every change of every output port, with its time, into a hash and
prints it every 50 us. It was built as the sign-off builds bench0, against
the sign-off's mutated.v, and run with +signoff_mutant=150, 27, 31 and 32
(build/debug/ports/run.sh). The eight runs with sweeps were also run at
seeds 2 and 3, which move the clocks' phases and change every hash line
(build/debug/ports/run_seed.sh). Table 5 gives the comparison with the
run without a mutant.

.. table:: Table 5. Port hashes against the run without a mutant

   ==============  ==========  ================================  ==============================
   Mutant          Period ns   Hash lines compared               Lines that differ
   ==============  ==========  ================================  ==============================
   27              12.195      549 in 12 runs                    0
   31              12.195      549 in 12 runs                    0
   32              12.195      549 in 12 runs                    0
   27, 31, 32      10.0        1326 in 12 runs                   0 (ring cut short, see below)
   27, 31, 32      12.195      451 a seed in 8 runs, seeds 2, 3  0
   33 (control)    12.195      lags and raster                   16 and 17, BENCH FAIL
   ==============  ==========  ================================  ==============================

At 10.0 ns the ring run without a mutant runs to 40 ms, as it does in the
pending row of the 100 MHz grade. With the hash and a mutant it reached its
60 s CPU limit at 24.2 ms (27) and 29.0 ms (31, 32), and every line up to
there matches.

4 Mutant 32
===========

search_start is set at the first edge after the search leaves stop. The
mutant keeps it through a reset. In functional mode the reset
synchronizer holds the reset over an edge, where dp_clear clears
search_start, and the paired proof in the free-clock harness in
functional mode finds the two designs equal. In test mode rst_core_n
reaches the registers directly, so a pulse between two edges leaves the
mutant's search_start set. At the next edge the mutant loads period_last
with ssb_period - 1 and the original keeps 0. The origin remainder does
not start, because the reset also cleared the synchronizer of rst_smp_n
and dp_clear holds the estimator's clear.

The estimator reads period_last only in steps taken on a PSS output
(pss_valid or decide), and the engine gives PSS outputs only after
positions_ready, which needs the origin remainder to finish. The
remainder starts only at a search_start without the clear, and at that
edge both designs load period_last from the same ssb_period. A test-mode
reset cannot carry the difference to a port.

A directed sequence in a copy of the testbench (build/debug/tb_stale.sv,
+stale, before the test patterns of the resets run) makes that case with
the OCC's capture pulses of clk_core, with scan_en low. rst_smp_n is
pulsed across one capture, the next capture takes the search out of
stop, and rst_core_n is pulsed for 1 ns right after the first pulse of the
third capture. Table 6 gives what the instrumented RTL printed, at
12.195 ns.

.. table:: Table 6. Directed test-mode sequence

   ================  ==========================  ==========================
   Time ns           Original                    Mutant 32
   ================  ==========================  ==========================
   577306.894        search_start 1              search_start 1
   577308.894        reset pulse, search_start   reset pulse, search_start
                     0, period_last 0            kept, period_last 0
   577319.090        period_last 0               period_last 12bff
   577460.344        period_last 0               period_last 0
   597691.824        period_last 003ff           period_last 003ff
   ================  ==========================  ==========================

At 577460.344 ns test_mode falls. The reset synchronizer has taken only
one edge since the pulse, so the reset returns and clears the mutant's
period register too. Every port hash of that run is the same in both
designs. The period register differs for 141 ns and no port changes.

The project's proofs were run again on this tree::

   python3 tests/formal/mutant_proofs.py --only 27 31 --prove-seconds 300 --bmc-seconds 600 \
       --depth 40 --jobs 1 --out build/formal_c31
   python3 tests/formal/mutant_proofs.py --paired --only 32 --harness free_clock free_clock_func \
       --jobs 1 --paired-seconds 900 --out build/formal_c31

Table 7 gives their results, which are those of the record "Mutant proofs
on the gated RTL of release 1.3", Table 7.

.. table:: Table 7. Project proofs on this tree

   ======  ===============  ===================================================  ======
   Mutant  Harness          Result                                               Wall s
   ======  ===============  ===================================================  ======
   27      plain            differs at step 23, read request                        325
   31      plain            differs at step 29, read request                        403
   32      free_clock       differs at step 9, period register                      320
   32      free_clock_func  proved equal, induction length 4                         86
   ======  ===============  ===================================================  ======

The search ended with ``formal mutant search: 2 mutants, 0 faults`` and
the paired proofs with ``paired proofs: 2 runs, 0 faults``. The wall time
of 32 in functional mode is the process time of its job.

A paired harness of its own, free_clock_use, takes the point of use into
the proof. It is the free-clock harness in test mode, with the miter's
parameter PERIOD_ON_USE set, so the period registers are compared once the
original's origin remainder has finished, as positions_ready does in the
estimator. Two lemmas (tests/formal/corr_use.sv) state what the reset
leaves behind: search_start differs only while dp_clear is high and the
origin is unknown, and the period registers differ only while the origin
remainder is idle and the origin unknown. The control 32c holds
search_start high while the search runs. Both were run with::

   python3 tests/formal/mutant_proofs.py --paired --only 32 32c --harness free_clock_use \
       --jobs 2 --paired-seconds 1500 --out build/formal_c31

Table 8 gives the results. The job of 32 took 962 s of CPU. With the
parameter at its default the harnesses free_clock (differs at step 9) and
free_clock_func (proved equal) gave their results of Table 7 again, run
as above with ``--harness free_clock`` and ``--harness free_clock_func``
into build/formal_c31b.

.. table:: Table 8. Period register at its point of use

   ======  ===============  ===================================================  ======
   Mutant  Harness          Result                                               Wall s
   ======  ===============  ===================================================  ======
   32      free_clock_use   proved equal, induction length 16                      903
   32c     free_clock_use   differs at step 9, basecase, first lemma                254
   ======  ===============  ===================================================  ======

5 The sign-off's bench
======================

The sign-off's mutant folder of the release 1.4 build was copied to
build/mutants, and bench0 was rebuilt from this tree with the command
lines of bench0/build.log.cmd and compile.log.cmd, the paths moved to the
work tree. Every run was started as the sign-off starts it, with
+verilator+seed+1 and +period_ns last (build/mutants/run12.sh, two runs
at a time). Table 9 gives the survivors on the runs lags and resets, with
the period in ns.

.. table:: Table 9. Survivors on the sign-off's bench

   ======  ============  =============  ============  ============
   Mutant  lags 12.195   resets 12.195  lags 10.0     resets 10.0
   ======  ============  =============  ============  ============
   27      BENCH PASS    BENCH PASS     BENCH PASS    BENCH PASS
   31      BENCH PASS    BENCH PASS     BENCH PASS    BENCH PASS
   32      BENCH PASS    BENCH PASS     BENCH PASS    BENCH PASS
   ======  ============  =============  ============  ============

The twelve runs without a mutant gave the results of Table 10. CPU is the
sum of the simulator's own figure over the twelve runs, two at a time on a
machine shared with other jobs.

.. table:: Table 10. Twelve runs without a mutant

   =========  ===========================================  ======
   Period ns  Result                                       CPU s
   =========  ===========================================  ======
   12.195     12 BENCH PASS                                  32.7
   11.0       12 BENCH PASS                                  39.2
   10.01      11 BENCH PASS, workload BENCH FAIL             47.6
   10.0       10 BENCH PASS, ring and workload BENCH FAIL    87.9
   9.9        11 BENCH PASS, workload BENCH FAIL             47.1
   =========  ===========================================  ======

The failures are those of the two bench rows of the 100 MHz grade in the
pending list. The ring run fails at 10.0 ns only and the workload run from
9.9 to 10.01 ns, both for the testbench's own reasons.

6 Testbench
===========

No case and no check was added. No difference of the three mutants
reaches a port, so no run can fail on one, and a case with the sweep
started in slot cycle 1 or 7 cannot be made. The testbench,
its cases and its CPU time are unchanged.

7 What was not checked
======================

The read schedule of Section 3.1 is an argument from the RTL, and no
proof covers the path from the read requests through the history to the
ports. Such a proof needs both histories in the miter, or a model of them
that gives the two designs the same word for the same address. The bound
of three writes in two slots comes from the FIFO's depth and the sample
rate and was not proved either. For 32, the proof of Table 8 compares
the period registers where positions_ready would be high. That the
estimator reads period_last only there was found by reading the RTL and
is not proved. The control 32c fails on the first lemma, not on the
period registers. The phase proof and the miter hold scan_en low. With
scan_en high the clock gates load every cycle, which the sign-off sets
aside.

The control with the sweep start expected in slot cycle 5 needs a lock
in its trace and had no answer at its 900 s limit, so the proof does not
show by itself that its sweep_start assertion can be reached. The 47
sweeps of Table 4 reach it, since the proof's free inputs include every
input that the top gives the two units.

The instrumented RTL, the hash monitor and the directed test-mode
sequence exist only in build/debug and are not part of the project. The
sign-off's mutant check itself was not run, so its verdict stays 25 of 30
caught.

8 Reason for the pending row
============================

The mutants row of signoff/pending takes this reason.

   The sign-off's mutant proofs stop at their 20 s CPU limit, which
   patience = 15 does not raise, and the five survivors of the draw end
   there undecided, 25 of 30 caught (83%, bar 85%). The project's formal
   proofs prove 5 equal at the outputs of the TDD remainder and 23 equal
   in the stepped paired harness (record "Mutant proofs on the gated RTL
   of release 1.3"). 27 and 31 differ there only in the read requests of
   sweeps started in slot cycle 1 or 7, and a proof of the engine with
   the estimator (tests/formal/sweep_phase.sby, PASS) shows that a sweep
   starts only in slot cycle 4. From there the ninth reference read of
   each mutant falls in the same slot as the original's, and the port
   hashes of the twelve runs on the sign-off's mutated design are
   unchanged. The path from the reads to the ports is argued from the
   RTL and not proved. 32 differs only in test mode, at the estimator's
   period register after a reset pulse between two edges, and the paired
   proof in the free-clock harness free_clock_use proves the period
   registers equal wherever positions_ready is high, which the estimator
   needs before it reads the register (make formal_proofs, record
   "Survivors 27, 31 and 32 at the chip's ports").
