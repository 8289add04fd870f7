.. =============================================================
.. mutants_third.rst  Paired proofs of mutants 23 and 32
.. =============================================================

==================================
Paired proofs of mutants 23 and 32
==================================

1 Starting point
================

Mutants 23 and 32 of the sign-off's draw both change the correlation
engine (rtl/corr_engine.sv). Mutant 23 sticks bit 0 of best_magnitude at 1
in the compare of best_take, and mutant 32 takes search_start out of the
reset. The formal search of the second run left both undecided. The
unbounded proof gave no answer in 1,500 s and 1,200 s, and the bounded
checks found no difference through step 35. That miter asserts only that
the outputs of the two copies agree, which is not inductive. A step from an
unreachable state in which the copies hold different registers can break
it, so an induction on it cannot close, and a search of the reachable
states does not end within a sweep round of the engine.

2 Paired miter
==============

``make formal_proofs`` runs tests/formal/mutant_proofs.py with
``--paired``. It uses the miter of the second run (tests/formal/corr_miter.sv,
with the top's reset synchronizer, the other domain's reset synchronizer,
the datapath clear and the estimator's two loads of search_start) and binds
a generated module into it that pairs the registers of the two copies. The
register list is read from the non-blocking assignments of corr_engine.sv
and remainder.sv, 68 and 6 names, so the 74 pairs cover the engine and the
origin remainder of each copy. No register is set to zero. Every register
starts free, and the first step assumes rst_core_n low and each pair equal,
so both copies power up in one arbitrary state and in reset. All other
inputs are free in every step, and each pair is asserted equal in every
step. The proof is k-induction with yices in prove mode, the base case and
the induction step side by side in two solver processes.

The PSS ROM is mapped to logic before the proof. Left as a memory, its
contents were free state in the induction step, and the first attempt
failed on segment_neg_i with a different ROM word in each copy.

Three kinds of harness were run (Table 1). In ``stepped`` every step is an
edge of clk, as in the second run. ``free_clock`` makes clk a free input,
so that steps without an edge can pass while an asynchronous reset comes
and goes. ``free_clock_func`` adds the assumption that test_mode is low in
every step. In the free-clock harnesses the pairs are tied until the first
edge, and the mutant's search_start is judged there by its loads alone, as
in the plain miter, so that a trace runs on to the first load that
differs.

.. table:: Table 1. Harnesses of the paired proof

   ================  ===============  ==========  ==========================  ==============================
   Harness           Clock            test_mode   Start                       rst_core_n
   ================  ===============  ==========  ==========================  ==============================
   stepped           edge each step   free        free, one state for both    low at step 0, then free
   free_clock        free input       free        free, one state for both    low before the first edge
   free_clock_func   free input       low         free, one state for both    low before the first edge
   ================  ===============  ==========  ==========================  ==============================

3 Mutant 23
===========

The two compares differ only where magnitude is odd and best_magnitude is
one less, so it is enough to show that magnitude is even wherever it is
taken (magnitude_tag[1] set). Lane i and lane q of a sample have equal
parity, and the sums, the two's complement and the 12-bit truncation keep
bit 0, so the parity of the adder tree carries through to magnitude. The
lemmas are in tests/formal/corr_parity.sv, bound into the original copy:

* pair_i and pair_q agree in bit 0 from the first edge on, part_i and
  part_q from the second.
* A valid segment other than the first of a window has a valid segment
  before it in pair_tag and part_tag.
* The accumulators agree in bit 0 where part_tag holds a valid segment
  other than the first, and where accumulator_tag[1] is set, the absolute
  values where absolute_tag[1] is set, and magnitude is even where
  magnitude_tag[1] is set.
* Reset holds at the first step, and stop holds for the first three.

The pipeline registers have no reset, and a reset of any length does not
set the accumulators' parity right. During reset part_tag is held at zero,
so the accumulators keep adding and never restart. The lemmas therefore
claim the parity only inside a window that restarted at its first segment,
which the tag order guarantees for every result that is taken. With this
the proof needs no reset longer than the first edge.

::

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   summary: successful proof by k-induction.

Mutant 23 is proved equal at induction length 3, from any start state of
the pipeline registers with rst_core_n low at the first edge.

4 Mutant 32
===========

Both units take rst_core_sn and dp_clear from the top (rtl/tsunami_lct.sv),
and the miter holds the estimator's two loads of search_start. While
rst_core_sn is low, the other domain's synchronizer is held in reset, so
dp_clear is high, stop is high, and the mutant's search_start is cleared
at every edge. In the paired harness the mutant's search_start starts free
and is compared only while rst_core_sn is high.

With an edge in every step, the induction closed at length 3. The reset
synchronizer keeps rst_core_sn low for two edges after rst_core_n rises,
so in functional mode a reset always meets an edge before it ends. The
free-clock harness with test_mode low needed two lemmas of that
(tests/formal/corr_release.sv), that the synchronizer never holds 2'b10
and that the mutant's search_start is low while it holds 2'b01 in reset.
With them the induction closed at length 4.

In test mode rst_core_sn follows the pin, and the occ can hold the clock.
The free-clock search found a trace at step 9, with these values at each
step:

::

   clk                     0 1 0 1 0 1 0 1 0 1
   test_mode               0 0 1 1 1 1 1 1 1 1
   rst_core_n              0 0 1 1 1 1 1 0 1 1
   dp_clear                1 1 1 1 1 0 0 1 1 1
   search_en               0 0 0 1 1 0 1 1 1 0
   u_original.search_start 0 0 0 0 0 0 0 0 0 0
   u_mutated.search_start  0 0 0 0 0 0 0 1 1 0
   mutated_period          0 at steps 0 to 8, 20'h80000 at step 9
   original_period         0 at every step

dp_clear falls at step 5 and search_en is high at step 6, so the search
starts with the edge of step 7, at which a reset pulse begins. The
original's search_start is held low by the reset, while the mutant's keeps
the 1 taken at that edge. The pulse ends
before the next edge, so at step 9 the estimator's period register loads
ssb_period minus 1 in the mutant and keeps 0 in the original. Whether a
port of the chip shows this was not checked. The period register is
loaded again at the next search start, and the estimator was not part of
the harness beyond its two loads.

5 Checks of the harness
=======================

A harness that proves everything would prove these too, so each must
fail. Mutant 33, which the testbench catches, differs at step 12 at the
miter's outputs and at reference_read_word. 23n breaks the parity with a
one's complement in absolute_q and differs at step 1. 32s keeps
search_start out of the clear as well, and differs at step 1, with the
mutant's search_start high out of reset. 23b sticks bit 1 instead of bit 0,
which the parity does not cover, and mutant 23 without its lemmas (23u)
fails the induction step. Both stay undecided, with no difference in the
base case through step 2. The assumptions of the stepped harness act only
at the first step, so the traces of 33, 23n and 32s show that they leave
the later steps open.

6 Results
=========

.. table:: Table 2. Paired proofs, ``make formal_proofs``

   ======  ===============  ======  ============  ==================================  ======  =====
   Mutant  Harness          Length  Result        Detail                              Wall s  CPU s
   ======  ===============  ======  ============  ==================================  ======  =====
   23      stepped          3       proved equal  parity lemmas, induction closed         71     84
   32      stepped          3       proved equal  induction closed                        80     94
   32      free_clock       16      differs       step 9, period register, test mode     364    375
   32      free_clock_func  4       proved equal  release lemmas, induction closed        89    127
   33      stepped          14      differs       step 12, miter outputs (control)       544    684
   23b     stepped          3       undecided     induction fails on best_magnitude       40     53
   23n     stepped          3       differs       step 1, absolute_q                       4      3
   23u     stepped          3       undecided     induction fails on best_magnitude       18     27
   32s     stepped          3       differs       step 1, search_start out of reset        4      3
   ======  ===============  ======  ============  ==================================  ======  =====

CPU is the process time that the formal tools report for the run, summed
over the base case and the induction step, on a machine shared with other
jobs. The whole target took 20 minutes of wall time and ended with::

   paired proofs: 9 runs, 0 faults

Mutant 23 is proved equal in the stepped harness. Mutant 32 is proved equal
in the stepped harness and, with a free clock, in functional mode, and a
trace shows it differing in test mode. Neither mutant stayed
undecided. The undecided rows are the wrong variants 23b and 23u, whose
base cases are bounded checks through step 2 only. A single run at a time
was made, with two solver processes.

A run of one mutant or harness alone::

   python3 tests/formal/mutant_proofs.py --paired --only 32 --harness free_clock_func

7 What was not checked
======================

The proof of mutant 23 was not run with a free clock. The test-mode trace
of mutant 32 stops at the estimator's period register, and no check
followed it to a port of the chip. No testbench case was made from it. The
register pairs are found by a pattern over the RTL's non-blocking
assignments, and every assignment of corr_engine.sv and remainder.sv was
seen to match. A register missed would be neither tied nor compared,
which leaves a proof sound but harder. The sign-off's mutant check was not
rerun, and mutant 31 was not taken up.
