.. =============================================================
.. mutants_second.rst  Surviving mutants, proofs and formal search
.. =============================================================

===========================================
Surviving mutants, proofs and formal search
===========================================

1 Starting point
================

The sign-off of release 1.0 caught 25 of 30 mutants against a bar of 26,
with 3 more proved equivalent and 2 set aside. Table 1 lists the five
survivors. In the sign-off's mutant folder of the clean run of b72b0b7 each
of their proof logs (mutants/proofs/proof23.log and so on) is empty, and
each command line runs the proof under ``prlimit --cpu=20``. The proofs
stopped at that limit with no answer, so no run had shown that they change
no port value, as the documents of release 1.0 said.

.. table:: Table 1. Survivors of the sign-off's draw

   ======  ===========================  ==========================================================
   Number  Place                        Change
   ======  ===========================  ==========================================================
   23      rtl/corr_engine.sv:540       best_magnitude[0] stuck at 1 in the compare of best_take
   24      rtl/remainder.sv:32          u_est.u_tdd.busy is never reset
   28      rtl/corr_engine.sv:263       reference_read stuck at 1 as the condition of the read count
   31      rtl/corr_engine.sv:222       slot_cycle[1] stuck at 1 in 'slot_cycle <= 4'd14'
   32      rtl/corr_engine.sv:161       search_start is never reset
   ======  ===========================  ==========================================================

2 Proofs with patience
======================

The sign-off configuration now sets ``patience = 15``, with its reason in
the file: the proof netlist holds 6,163 registers and 92,612 gates, so a
miter of two copies needs a sequential proof of minutes, not seconds.
``signoff run signoff/tsunami_lct.toml --only mutants --out
build/signoff/mut_p15`` then ran for 287 s and gave the same verdict::

   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved
   equivalent, 2 set aside)

The five proof logs are empty again, and all 55 proof command lines of the
run still carry ``--cpu=20`` (17 carry ``--cpu=16``), as in the run without
patience. The multiplier does not reach the proofs' CPU limit, so the
sign-off's proof cannot decide the survivors with any patience. The
mutant verdicts of the other 25 did not change.

3 Formal search
===============

tests/formal/mutant_proofs.py (``make formal_mutants``) writes a mutated
copy of the survivor's unit into build/formal, renamed, and checks it
against the unit of rtl/ in a miter. The miters (tests/formal/corr_miter.sv
and tdd_miter.sv) hold the top's own reset synchronizer, the synchronizer of
the other domain's reset and the datapath clear, so that reset and clear
keep their order of the design, and every other input of the unit is free
in every cycle. The register ring's configuration is one of those free
inputs, so every value that a configuration can give is covered from the
first cycle. search_start is judged through its two loads in the timing
estimator (the period register and the origin remainder). Every register
starts at zero, and the reset synchronizer holds the unit in reset until
rst_core_n has been high for two edges, so each check starts from reset.
The history read requests (res_read, res_read_word, cp_read, cp_read_word)
are compared as outputs, because their read data are free inputs.

Each mutant first gets an unbounded proof (property-directed reachability)
and, where that gives no answer, a bounded check of 40 cycles. That depth
covers reset and its synchronizer (4 cycles), a whole slot to bring any
slot phase (16 cycles) and the first 20 cycles of a sweep's reference
reads, where mutants 28 and 31 first change a read. It is not a whole
search or sweep round of the engine (128 lags, about 2,100 cycles), which
was not reached.

The script must find mutant 33 of the draw (bit 2 of the reference read
address inverted), which the testbench catches in run tdd_changes: the
bounded check found it at step 11 in 6 s.

.. table:: Table 2. Formal search of the survivors

   ======  ==========================  ==============================================================
   Number  Result                      Detail
   ======  ==========================  ==============================================================
   23      undecided                   unbounded proof without an answer in 1,500 s; bounded check
                                       without a difference through step 35 at its 600 s time-out
   24      proved equal                unbounded proof in 8 s, remainder with the top's reset and clear
   28      differs at the read port    step 12: an extra reference read request while the free
                                       res_write_pending is held high, which the history never does
   31      undecided                   unbounded proof without an answer in 120 s; the bounded check
                                       stopped with a crash of its trace printer
   32      undecided                   unbounded proof without an answer in 1,200 s; bounded check
                                       without a difference through step 35 at its 600 s time-out
   33      differs (control)           step 11, caught by the testbench
   ======  ==========================  ==============================================================

Mutant 24 is proved to change no output of the TDD remainder under any
inputs from reset, so it changes no port value of the design. The
sign-off's proof cannot decide it at any patience, so the pending row of
the mutation bar records that. Mutant 28 shows only at the engine's read
request to the history, and only where res_write_pending stays high
longer than a history write can hold it, so the trace is no input sequence
of the design and gives no testbench case. Mutant 32 was first found to
differ in a run that compared search_start itself: the copy that is never
reset drives search_start high while rst_core_n is low, for one cycle,
while every load of search_start is itself held in reset. That run led to
the miter judging search_start through its loads, and with them the proof
gave no answer. Mutants 23, 31 and 32 stay undecided.

4 What was not run
==================

No bounded check of the whole design from reset was run, because a search
round takes thousands of cycles of four clocks, and no bounded check
reached 40 cycles for 23 or 32. No testbench case came from the search, and
the bar is still 25 of 30. The bounded check of 32 ran with the bounded
engine of an earlier version of the script (abc bmc3); the committed script
uses smtbmc with yices, as the runs of 23, 28, 31 and 33 did. The search
was run with these commands, beside other jobs on the machine::

   python3 tests/formal/mutant_proofs.py --only 24 --prove-seconds 1200 --bmc-seconds 600 --depth 60
   python3 tests/formal/mutant_proofs.py --only 23 --prove-seconds 1500 --bmc-seconds 600 --depth 40
   python3 tests/formal/mutant_proofs.py --only 32 --prove-seconds 1200 --bmc-seconds 600 --depth 40
   python3 tests/formal/mutant_proofs.py --only 28 --prove-seconds 300 --bmc-seconds 900 --depth 40
   python3 tests/formal/mutant_proofs.py --only 31 --prove-seconds 120 --bmc-seconds 600 --depth 40
   python3 tests/formal/mutant_proofs.py --only 33 --prove-seconds 120 --bmc-seconds 900 --depth 30
