.. =============================================================
.. signoff_release.rst  Sign-off of release 1.0
.. =============================================================

=========================
Sign-off of release 1.0
=========================

1 Run
=====

Commit b72b0b7 was cloned into an empty folder, with nothing built, and
``make signoff`` was run there. It built every stage from synthesis to the
GDS and the hand-off views, ran the whole sign-off and then the project's
own checks on the final netlist, in 54.8 minutes. The release run,
``signoff run signoff/tsunami_lct.toml --release --out
build/signoff/release``, was started in the same checkout once the views
were built, and ran beside the whole sign-off for 42.1 minutes. Both
judged func, shift and capture at ss_100C_1v60 with maximum RC,
ff_n40C_1v95 with minimum RC and tt_025C_1v80.

2 Verdicts
==========

The whole sign-off of ``make signoff`` ended with::

   SIGNOFF OPEN tsunami_lct (not signed off): 29 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults

and the own checks with::

   15 passed, 0 failed

The release run, which allows no open item and counts the main bench
alone, ended with::

   SIGNOFF FAIL tsunami_lct (not signed off): 29 passed; failed: mutants;
   not applicable: frozen, rebuilt, levels, faults

The one open item in both is the mutation bar::

   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved
   equivalent, 2 set aside)

The five survivors are undecided. Each proof log of the sign-off
is empty because the proof stopped at its CPU limit, so no run showed that
they change no port value (runs/mutants_second.rst). The design is therefore not
signed off. The record check passed 21 of 21 items against runs/signoff.csv.

3 Figures
=========

Table 1 gives the main figures of the whole sign-off against those of the
first sign-off run (runs/signoff_first.rst, commit e8d6fdd).

.. table:: Table 1. Figures before and after the closure

   ====================================  ==================  ==================
   Figure                                First sign-off      Release
   ====================================  ==================  ==================
   Synthesized cells                     33,869              33,661
   Die area                              4.703 mm2           4.705 mm2
   Setup slack, func, ss                 +1.037 ns           +1.118 ns
   Setup slack, shift and capture, ss    +1.835 ns           +0.225 ns
   Hold slack, ff                        +0.148 ns           +0.143 ns
   clk_core insertion, ss, derated       3.570 ns            2.896 ns
   clk_smp insertion, ss, derated        2.958 ns            2.861 ns
   Clock pin slew, tt                    145 ps              146 ps
   IR drop                               4.9 mV, 0.27%       5.0 mV, 0.28%
   Power at the workload                 99.2 mW             100.5 mW
   Wire length                           2.21 m              2.21 m
   DRC, LVS, antennas                    clean               clean
   Lines and branches covered            98.5%, 97.1%        99.2%, 98.2%
   Mutants caught                        24 of 30            25 of 30
   Scan port budgets (sdc)               open                passed
   ====================================  ==================  ==================

The insertion figures come from the project's clock check of the same
layout (runs/route_second.rst). The shift and capture setup slack is that
of the 10 ns bound on the reset pins in test mode. The own checks were the
clock table, the floorplan check, the model self-test, the long TDD run,
the four-state runs, the OCC and scan shift simulations of the final
netlist and their bad inputs, the chain map and its bad copies, the
timing model comparison and its bad copy, and the timed OCC simulations
at ss and ff and their bad input. Each passed, and each bad input failed
as it must.
