.. =============================================================
.. mutants_fourth.rst  Mutant proofs on the gated RTL of release 1.3
.. =============================================================

=============================================
Mutant proofs on the gated RTL of release 1.3
=============================================

1 Starting point
================

Release 1.3 puts clock gates into the two units under proof. In the
correlation engine (rtl/corr_engine.sv) search_origin loads on the clock of
u_origin_gate, enabled by ``~stop & ~search_started``, and each of the
eight parts of the reference signs has a gate of its own (g_reference).
The estimator's origin remainder runs with GATE_CLOCK set, so its shifter,
count, result and divisor load on three gates, while the TDD remainder
keeps its load enables. Every gate is the PDK cell sdlclkp_4 behind the
clock_gate wrapper.

The sign-off's draw of release 1.3 renumbered the survivors. Table 1 gives
the present numbers, which this record uses throughout, with those of
release 1.2 in the records "Surviving mutants, proofs and formal search"
and "Paired proofs of mutants 23 and 32".

.. table:: Table 1. Survivors and control of the release 1.3 draw

   ======  ======  ===========================  ==========================================================
   Number  Former  Place                        Change
   ======  ======  ===========================  ==========================================================
   5       24      rtl/remainder.sv:34          u_est.u_tdd.busy is never reset
   23      23      rtl/corr_engine.sv:573       best_magnitude[0] stuck at 1 in the compare of best_take
   27      28      rtl/corr_engine.sv:281       reference_read stuck at 1 as the condition of the read count
   31      31      rtl/corr_engine.sv:240       slot_cycle[1] stuck at 1 in 'slot_cycle <= 4'd14'
   32      32      rtl/corr_engine.sv:164       search_start is never reset
   33      33      rtl/corr_engine.sv:282       control, bit 2 of 'reference_read_word + 10'd4' inverted
   ======  ======  ===========================  ==========================================================

Mutant 33 is caught by the testbench in run tdd_changes. Every proof log
of the five survivors in the sign-off's mutant folder is empty, and each
command line runs the proof under ``prlimit --cpu=20``.

2 Changes for the gated RTL
===========================

Each mutant of tests/formal/mutant_proofs.py is now a list of old and new
text pairs. Before any job starts, the script applies the rewrites of
every mutant to the present rtl/ files and stops if an old text does not
occur exactly once::

   FAIL: mutant 32: the text to change occurs 0 times, not once

The rewrites of 5 and 32 replace whole blocks. In release 1.3 the reset
block of remainder.sv holds only busy and done, and search_origin has a
gated block of its own, so the texts of release 1.2 no longer matched.

The PDK's model of sdlclkp_4 is built on a UDP latch, which yosys cannot
read. tests/formal/clock_gate_cell.sv models the cell's function: GATE or
SCE passes while CLK is low and is held while CLK is high, and GCLK is CLK
and the held enable.

With one edge of clk a step, as in both earlier records, the formal tools
would take every register as loaded in every step and ignore its gate. Every job
therefore runs with ``multiclock on``. In the plain search and in the
stepped harness, tests/formal/clock_steps.v (read by the formal reader of
yosys, since the slang reader has no global clock) is bound into the
miter. It makes clk fall and rise in alternate steps, starting low, and
lets rst_core_n and test_mode change only while clk is low, so that every
reset spans an edge, as it did with one edge a step. All lengths in steps
double. The stepped harness takes an induction length of 6 (three edges),
the control 28, and a bounded check of 40 cycles runs 80 steps.

The miter's two origin remainders now set GATE_CLOCK, as the estimator
does. scan_en stays low in every harness. The register list of the paired
proofs now names each register of a generate loop once for each index, so
the eight signs registers of g_reference are paired. corr_engine.sv gives
75 names and remainder.sv 6, so 81 pairs in all. The latches of the gate
model are not paired, because each is transparent in every step with clk
low.

Variant 5s (busy neither reset nor cleared) was added as the TDD miter's
check, which had none. The make targets take the script's options in
FORMAL_OPTIONS, and ``--jobs`` runs that many jobs side by side.

3 Runs
======

The two targets ran side by side, which kept three solver processes busy,
one for the search and two for the paired proofs::

   make formal_proofs
   make formal_mutants FORMAL_OPTIONS="--prove-seconds 300 --bmc-seconds 600 --depth 40"

The search of 5s and the search with res_write_pending held low were run
alone after the targets::

   python3 tests/formal/mutant_proofs.py --only 5s --prove-seconds 300 --bmc-seconds 600 --depth 40
   python3 tests/formal/mutant_proofs.py --only 27 31 --jobs 2 --hold-low res_write_pending \
       --prove-seconds 60 --bmc-seconds 900 --depth 40 --out build/formal_held

4 Formal search
===============

Table 2 gives the plain search of ``make formal_mutants``, where every
register starts at zero. Steps are counted from 0, two to a cycle, and an
edge of clk falls on each odd step.

.. table:: Table 2. Formal search, ``make formal_mutants``

   ======  ==========================  ==============================================================  ======
   Number  Result                      Detail                                                          Wall s
   ======  ==========================  ==============================================================  ======
   5       proved equal                unbounded proof                                                     38
   23      undecided                   unbounded proof without an answer in 300 s, bounded check          904
                                       without a difference through step 33 at its 600 s time-out
   27      differs at the read port    step 23, res_read, after 300 s of unbounded proof                  336
   31      differs at the read port    step 29, res_read, after 300 s of unbounded proof                  360
   32      undecided                   unbounded proof without an answer in 300 s, bounded check          903
                                       without a difference through step 43 at its 600 s time-out
   33      differs (control)           step 21, res_read_word                                              79
   5s      differs (TDD check)         unbounded proof, run alone                                           1
   ======  ==========================  ==============================================================  ======

The target ended with::

   formal mutant search: 6 mutants, 0 faults

The unbounded proof of 33 found its counterexample in 50 s, and the trace
converter then stopped on it, as in the search of release 1.2. The script
accepts that only when the bounded check gives the trace, which it did.
In that trace the sweep starts at slot cycle 7 and makes its first
reference read at slot cycle 8, and after the next edge res_read_word is
10'h204 in the original and 10'h200 in the mutant.

Mutant 5 is proved to change no output of the TDD remainder under any
inputs from reset, with the top's reset cells and with every reset
spanning an edge. 5s, whose busy ignores the clear too, differs at once,
so the TDD miter can fail.

5 Mutants 27 and 31
===================

Both mutants change when the engine asks the history for a reference
read, and the miter compares the read requests as outputs. Table 3 gives
the two traces with res_write_pending held low in every step, so that no
write of the history holds a read back.

.. table:: Table 3. Traces at the read port, res_write_pending low

   ======  ====  ======================================================================
   Number  Step  Difference
   ======  ====  ======================================================================
   27      23    with the sweep started at slot cycle 1, the mutant's count runs every
                 cycle and reaches 9 at slot cycle 10, which holds back the third read
   31      29    with the sweep started at slot cycle 7, the mutant makes no read at
                 slot cycle 13, where the original makes its sixth
   ======  ====  ======================================================================

The record "Surviving mutants, proofs and formal search", Section 3,
judged that 27 (then 28) shows only where res_write_pending stays high
longer than a history write can hold it. The trace above needs no such
write. The condition of 31 differs only at slot cycle 13,
so every sweep that still has reads to make at that cycle loses that
read. Neither trace was followed past the engine's read port.
Whether the history, the sweep and the estimator still give the same
values at the chip's ports was not checked, and no testbench case was
made.

The paired proof of 31 with an edge every other step stays undecided at
length 6 (Table 4). Its base case reaches step 5 only, before any
reference read can be made, and its induction step fails at the miter's
outputs. A run alone at length 32 (``--paired --only 31 --induction 32
--paired-seconds 3900``) reached step 29 of its base case without a
difference and stopped at its 3,900 s time-out. Its induction step failed
at the miter's outputs again. The difference needs step 31 or later in
this harness, since rst_core_n is held low through the first edge.

6 Paired proofs
===============

Table 4 gives the runs of ``make formal_proofs``. Every harness is that of
"Paired proofs of mutants 23 and 32", Section 2, with the stepped clock of
Section 2 above in place of one edge a step, and the parity and release
lemmas are those of its Sections 3 and 4, unchanged.

.. table:: Table 4. Paired proofs, ``make formal_proofs``

   ======  ===============  ======  ============  ==================================  ======  =====
   Mutant  Harness          Length  Result        Detail                              Wall s  CPU s
   ======  ===============  ======  ============  ==================================  ======  =====
   23      stepped          6       proved equal  parity lemmas, induction closed         90    155
   31      stepped          6       undecided     induction fails at miter outputs        75    130
   32      stepped          6       proved equal  induction closed                        78    130
   32      free_clock       16      differs       step 9, period register, test mode     282    294
   32      free_clock_func  4       proved equal  release lemmas, induction closed        89    129
   33      stepped          28      differs       step 23, miter outputs (control)      2170   2355
   23b     stepped          6       undecided     induction fails on best_magnitude       83    159
   23n     stepped          6       differs       step 1, absolute_q                       5      5
   23u     stepped          6       undecided     induction fails on best_magnitude      116    189
   32s     stepped          6       differs       step 2, search_start out of reset       16     14
   ======  ===============  ======  ============  ==================================  ======  =====

CPU is the process time that the formal tools report for the run, summed
over the base case and the induction step, on a machine shared with other
jobs. The whole target took 50
minutes of wall time, beside the 44 minutes of the search, and ended
with::

   paired proofs: 10 runs, 0 faults

Mutant 23 is proved equal, from any start state of the pipeline registers
with rst_core_n low at the first edge. Mutant 32 is proved equal with the
stepped clock and, with a free clock, in functional mode. With a free
clock in test mode it differs as on release 1.2: a reset pulse falls
between two edges after the mutant's search_start was set, and at step 9
the estimator's period register holds 20'h80000 in the mutant and 0 in
the original. The base cases of 23b and 23u found no difference through
step 5, and their induction steps failed on best_magnitude (23b also on
best_lag), as a wrong variant has to. The control's base case failed at
step 23 with 230 s left of its 2,400 s time-out, so a slower machine can
turn it into a fault of the target.

7 What was not checked
======================

scan_en is held low in every harness, so the gates are never forced open.
Mutant 23 stays unproved with a free clock. A run in the free_clock_func
harness, with the parity lemmas and with lemmas on both synchronizers at
the first three edges, was undecided at length 4. Its induction step
fails on the window order of the tags. No edge falls in the steps where
stop is high, so form_valid is never cleared, and the first edge after
stop falls forms a valid segment in the middle of a window. These lemmas
were not kept. The test-mode trace of 32
and the read-port traces of 27 and 31 stop at the engine and the
estimator's period register, and none was followed to a port of the chip.
No bounded check of the whole design was run, and no testbench case came
from the search. The bounded checks of 23 and 32 reached 16 and 21 cycles,
not a search or sweep round of the engine. The register pairs are found by
a pattern over the non-blocking assignments of corr_engine.sv and
remainder.sv, and the model of the gate cell follows the function of the
PDK's model without being read from it. The sign-off's mutant
check was not rerun. Its mutant list and proof logs of the release 1.3
run were read as they stand.

8 Release 1.4 RTL
=================

The release 1.4 RTL changes corr_engine.sv once after these runs: the
sweep starts once h + 184 history samples are written, not 166, and two
comment lines come before that assignment. Every rewrite of Table 1 still
matches the RTL once. Both targets were run on the release 1.4 RTL
(commit 6f2ffc3, whose RTL the release keeps) from a clean checkout,
side by side, beside a layout build and two sign-off runs, with a load of
7 to 15 on 15 cores::

   make formal_mutants FORMAL_OPTIONS="--prove-seconds 300 --bmc-seconds 600 --depth 40 --jobs 3"
   make formal_proofs FORMAL_OPTIONS="--jobs 2 --paired-seconds 3600 --out build/formal_paired"

The search took 18 minutes and the paired proofs 29. Table 7 gives the
results, which are those of Tables 2 and 4 on the release 1.3 RTL.

.. table:: Table 7. Both targets on the release 1.4 RTL

   ======  ===============  ============================================================  ======
   Mutant  Harness          Result                                                        Wall s
   ======  ===============  ============================================================  ======
   5       plain            proved equal, unbounded proof                                     18
   23      plain            undecided, no difference through step 33 at the time-out         903
   27      plain            differs at step 23, res_read                                     266
   31      plain            differs at step 29, res_read                                     399
   32      plain            undecided, no difference through step 34 at the time-out         904
   33      plain            differs at step 21 (control)                                      56
   5s      plain            differs (TDD check)                                                1
   23      stepped          proved equal, induction length 6                                  68
   31      stepped          undecided, induction fails at the miter outputs                  102
   32      stepped          proved equal, induction length 6                                  72
   32      free_clock       differs at step 9, period register, test mode                    279
   32      free_clock_func  proved equal, induction length 4                                  61
   33      stepped          differs at step 23, reference_read_word (control)               1586
   23b     stepped          undecided, induction fails                                        78
   23n     stepped          differs at step 1                                                  3
   23u     stepped          undecided, induction fails                                        57
   32s     stepped          differs at step 2                                                  8
   ======  ===============  ============================================================  ======

The targets ended with::

   formal mutant search: 7 mutants, 0 faults
   paired proofs: 10 runs, 0 faults

The later sweep start does not reach the steps of these harnesses: the
controls differ at the same steps as on release 1.3, and the difference of
33 in the paired harness came with 2,000 s of its 3,600 s time-out left.
The unbounded proofs of 27 and 33 stopped with an error of the trace
converter after finding their counterexamples, and the bounded checks
gave the traces, as the script requires.

9 Reason for the pending row
============================

The mutants row of signoff/pending takes this reason.

   The sign-off's mutant proofs stop at their 20 s CPU limit, which
   patience = 15 does not raise, and the five survivors of the draw end
   there undecided: 25 of 30 caught (83%, bar 85%). The project's formal
   proofs (tests/formal, record "Mutant proofs on the gated RTL of
   release 1.3") were run on the gated RTL of release 1.3 with a model of
   the gate cell and a clock that falls between edges, and the control 33
   differs in them. 5 is proved equal at the outputs of the TDD remainder
   in the plain search. 23 is proved equal in the stepped paired harness
   with its parity lemmas. 32 is proved equal in the stepped paired
   harness and in the free-clock harness in functional mode, and differs
   in the free-clock harness in test mode at the estimator's period
   register. 27 and 31 differ at the engine's reference read request to
   the history in the plain search with the stepped clock, also with
   res_write_pending held low, and were not followed to a port of the
   chip. The paired proof of 31 is undecided at length 6. Both targets
   give the same results on the release 1.4 RTL (Section 8). The
   testbench is held as released in 1.2.
