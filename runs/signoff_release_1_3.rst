.. =============================================================
.. signoff_release_1_3.rst  Sign-off of release 1.3
.. =============================================================

=========================
Sign-off of release 1.3
=========================

1 Run
=====

Commit c339e8a was cloned into an empty folder, with nothing built, and
``make views`` built every stage from synthesis to the GDS and the
hand-off views. Its final DEF equals that of trial 10 of
runs/clock_gating.rst byte for byte. On that build ``make
handoff_update`` wrote the hand-off constraints, and the grid stage the
feed points, which commit 16fcaec took in, and ``signoff run --record``
with ``--only`` on the size,
placement, routing, power, slack and constrained checks, then on
exceptions, renewed runs/signoff.csv (commit c9ff627). The checkout was
then moved to c9ff627, which changes no input of the layout stages, so
``make`` rebuilt nothing, and ``make signoff`` ran the whole sign-off and
the project's own checks on the final netlist in 69.9 minutes.
The release run, ``signoff run signoff/tsunami_lct.toml --release --out
build/signoff/release``, ran beside it for 56.2 minutes. Both judged
func, shift and capture at ss_100C_1v60 with maximum RC, ff_n40C_1v95
with minimum RC and tt_025C_1v80. The commits after c9ff627 change
documents and the run table only.

2 Verdicts
==========

The whole sign-off of ``make signoff`` ended with::

   SIGNOFF OPEN tsunami_lct (not signed off): 29 passed; open: mutants;
   not applicable: frozen, rebuilt, levels, faults

and the own checks with::

   16 passed, 0 failed

The release run, which allows no open item and counts the main bench
alone, ended with::

   SIGNOFF FAIL tsunami_lct (not signed off): 29 passed; failed: mutants;
   not applicable: frozen, rebuilt, levels, faults

The one open item in both is the mutation bar, with and without the
test-mode bench::

   fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved
   equivalent, 2 set aside)

The control mutants were caught 16 of 20 (bar 70%), against 18 of 20 in
release 1.2; the draw follows the RTL. The survivors of the main draw are
5, 23, 27, 31 and 32, the five mutations that survived release 1.2 under
new numbers (5 was 24, 27 was 28), and the sign-off's proofs of them stop
at their 20 s CPU limit. The project's proofs of release 1.2
(runs/mutants_second.rst, runs/mutants_third.rst) were not run again on
the gated RTL. The design is therefore not signed off.

3 Figures
=========

Table 1 gives the main figures of the whole sign-off against those of
release 1.2 (runs/signoff_release_1_2.rst).

.. table:: Table 1. Figures of release 1.2 and release 1.3

   ====================================  ==================  ==================
   Figure                                Release 1.2         Release 1.3
   ====================================  ==================  ==================
   Synthesized cells                     33,661              33,275
   Clock gates                           1                   79
   Cell area                             481,639 um2         486,899 um2
   Die area                              4.705 mm2           4.672 mm2
   Outline aspect ratio                  4.08:1              4.05:1
   PSS, cross-correlation cycles         16, 16              16, 16
   clk_smp cycles per residue            2                   2
   rx and update to residue, cycles      2, 6                2, 6
   Setup slack, func, ss                 +1.081 ns           +1.433 ns
   Setup slack, shift and capture, ss    +1.546 ns           +1.638 ns
   Hold slack, ff                        +0.137 ns           +0.138 ns
   clk_core insertion, ss, derated       2.966 ns            2.985 ns
   clk_smp insertion, ss, derated        2.872 ns            2.928 ns
   clk_core worst pair with OCV, ss      0.540 ns            0.592 ns
   clk_smp worst pair with OCV, ss       0.500 ns            0.504 ns
   clk_cfg worst pair with OCV, ss       0.113 ns            0.120 ns
   scan_clk within clk_core, shift, ss   0.542 ns            0.767 ns
   scan_clk across the trees, shift, ss  1.122 ns            1.176 ns
   Clock pin slew, tt                    129 ps              125 ps
   IR drop, worst rail                   5.3 mV, 0.29%       4.5 mV, 0.25%
   Power at the workload                 103.7 mW            94.7 mW
   Logic power at the workload           53.8 mW             44.8 mW
   Clock network power                   15.3 mW             12.0 mW
   Wire length                           2.21 m              2.15 m
   DRC, LVS, antennas                    clean               clean
   Lines and branches covered            99.2%, 98.2%        99.2%, 98.3%
   Mutants caught                        25 of 30            25 of 30
   ====================================  ==================  ==================

The insertion figures come from the project's clock check of the same
layout, and the pair skew from ``make clock_skew_pairs`` on the sign-off's
database and extraction of the record run. The sign-off's own
clock_skew_ns reads 0.652 ns, the spread of scan_clk over all three trees
in shift. The smallest shift and capture setup margin is the recovery of
rst_smp_n at a clk_smp register::

   recovery/shift/ss_100C_1v60  1.638 ns (at least 0), rst_smp_n to u_canc.g_multiplier[2].product_iq[26]$_DFF_PP0_/RESET_B

The outline follows the synthesized area, which the gates made smaller,
so the die is 4.672 mm2 and its aspect ratio 4.05:1, within the goals of
at most 4.71 mm2 and at least 4:1. The testbench took 71.1 s in this run,
against 31.4 s in the run of release 1.2; the release run ran beside it.

The own checks were the clock table, the floorplan and scan check, the
model self-test, the long TDD run, the four-state runs, the OCC and scan
shift simulations of the final netlist and their bad inputs, the chain
map and its bad copies, a scan enable inverted at one flop among them, the
timing model comparison and its bad copy, the timed OCC simulations at ss
and ff and their bad input, and the hand-off constraint comparison and its
bad copy.

4 Power and drop
================

The power and drop figures of the integration notes, Section 7, were read
from the report of the whole sign-off. The power check read::

   annotated  100 % (at least 95), of 160129 pins
   total      94.71 mW on the run test=workload,seed=1, mode func, corner tt_025C_1v80

and the drop check, on the same power::

   drop/vccd1  0.25144 % (at most 3), 4.53 mV at clock_tap_u_occ_core_9 (1217.62, 535.84)
   drop/vssd1  0.24483 % (at most 3), 4.41 mV at _33648_ (1216.7, 533.12)

Table 2 gives the power figures of the report, in mW.

.. table:: Table 2. Power at the workload

   =================  ===========  ===========
   Figure             Release 1.2  Release 1.3
   =================  ===========  ===========
   clock network      15.32        12.04
   registers          21.72        15.90
   combinational      16.77        16.89
   SRAMs              49.88        49.87
   total              103.69       94.71
   =================  ===========  ===========

5 Not checked
=============

The project's formal proofs of the surviving mutants were not run on the
release 1.3 RTL. The power of scan shift and capture was not measured.
