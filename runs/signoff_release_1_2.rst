.. =============================================================
.. signoff_release_1_2.rst  Sign-off of release 1.2
.. =============================================================

=========================
Sign-off of release 1.2
=========================

1 Run
=====

Commit fe42f12 was cloned into an empty folder, with nothing built, and
``make signoff`` was run there. It built every stage from synthesis to the
GDS and the hand-off views, with the spare cells and the reset bypass copy
(runs/spare_cells.rst, runs/reset_bypass.rst), ran the whole sign-off and
then the project's own checks on the final netlist, in 77.1
minutes. The release run, ``signoff run signoff/tsunami_lct.toml --release
--out build/signoff/release``, was started in the same checkout once the
views were built, and ran beside the whole sign-off for 50.0
minutes. Both judged func, shift and capture at ss_100C_1v60 with maximum
RC, ff_n40C_1v95 with minimum RC and tt_025C_1v80. The commits after
fe42f12 change documents and the run table only. Every figure of the whole
sign-off equals that of the earlier run of 978ec6b below but the bench's
simulation time.

An earlier clean run of commit 978ec6b, the same layout (the final DEF is
equal byte for byte), ended with::

   SIGNOFF FAIL tsunami_lct (not signed off): 28 passed; failed: record;
   open: mutants; not applicable: frozen, rebuilt, levels, faults

and its release run with ``failed: mutants, record``. The record check
failed two figures that the layout had moved past their 2% bands::

   fail excepted_endpoints: 37970, recorded as 37946 (within 0.02)
   fail setup_slack_ns: 1.0811, recorded as 0.22361 (within 0.244)

runs/signoff.csv was then renewed on that build with ``--record`` and
``--only`` on the size, placement, routing, power, slack, constrained and
exceptions checks, and commit fe42f12 holds the renewed file and the
metal-only ECO stage, which the default targets do not run. Its own checks
passed 15 of 16, all but the whole sign-off.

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

   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved
   equivalent, 2 set aside)

The control mutants were caught 18 of 20 (bar 70%). The survivors are
23, 24, 28, 31 and 32, as in release 1.1, and the sign-off's own proofs of
them stop at their 20 s CPU limit. The design is therefore not signed off.

3 Figures
=========

Table 1 gives the main figures of the whole sign-off against those of
release 1.1 (runs/signoff_release_1_1.rst).

.. table:: Table 1. Figures of release 1.1 and release 1.2

   ====================================  ==================  ==================
   Figure                                Release 1.1         Release 1.2
   ====================================  ==================  ==================
   Synthesized cells                     33,661              33,661
   Spare cells, tie cells                none                338, 26
   Cell area                             477,736 um2         481,639 um2
   Die area                              4.705 mm2           4.705 mm2
   Outline aspect ratio                  4.08:1              4.08:1
   PSS, cross-correlation cycles         16, 16              16, 16
   clk_smp cycles per residue            2                   2
   rx and update to residue, cycles      2, 6                2, 6
   Setup slack, func, ss                 +1.247 ns           +1.081 ns
   Setup slack, shift and capture, ss    +0.224 ns           +1.546 ns
   Hold slack, ff                        +0.143 ns           +0.137 ns
   clk_core insertion, ss, derated       2.895 ns            2.966 ns
   clk_smp insertion, ss, derated        2.861 ns            2.872 ns
   clk_core worst pair with OCV, ss      0.541 ns            0.540 ns
   clk_smp worst pair with OCV, ss       0.517 ns            0.500 ns
   clk_cfg worst pair with OCV, ss       0.159 ns            0.113 ns
   scan_clk across the trees, shift, ss  1.123 ns            1.122 ns
   Clock pin slew, tt                    126 ps              129 ps
   IR drop, worst rail                   5.1 mV, 0.28%       5.3 mV, 0.29%
   Power at the workload                 101.8 mW            103.7 mW
   Clock network power                   13.2 mW             15.3 mW
   Wire length                           2.21 m              2.21 m
   DRC, LVS, antennas                    clean               clean
   Lines and branches covered            99.2%, 98.2%        99.2%, 98.2%
   Mutants caught                        25 of 30            25 of 30
   ====================================  ==================  ==================

The insertion figures come from the project's clock check of the same
layout, and the pair skew from ``make clock_skew_pairs`` on the sign-off's
database and extraction. The sign-off's own clock_skew_ns reads 0.619 ns,
the spread of scan_clk over all three trees in shift. The shift and
capture setup slack is now the recovery of rst_smp_n at a clk_smp register,
no longer the 10 ns bound on the path to the ring::

   recovery/shift/ss_100C_1v60  1.5465 ns (at least 0), rst_smp_n to u_canc.tap_product_i[2][27]$_DFF_PP0_/RESET_B

The clock network takes 2.1 mW more than in release 1.1. The 122 delay
buffers of the clock balance take 3.5 mW against 2.3 mW for the 114 of
release 1.1, and the 52 spare flip-flops on the trees 0.14 mW (the
sign-off's per-instance power table). The rest comes from trees built
anew for a new placement. The testbench took 31.4 s of simulation
in this run against its 40 s budget.

The own checks were the clock table, the floorplan and scan check, the
model self-test, the long TDD run, the four-state runs, the OCC and scan
shift simulations of the final netlist and their bad inputs, the chain
map and its bad copies, the timing model comparison and its bad copy, the
timed OCC simulations at ss and ff and their bad input, and the hand-off
constraint comparison and its bad copy. Each passed, and each bad input
failed as it must.

4 Power and drop
================

The power and drop figures of the integration notes, Section 7, were read
from the report and the per-instance table of the whole sign-off. The
power check read::

   annotated  100 % (at least 95), of 160482 pins
   total      103.7 mW on the run test=workload,seed=1, mode func, corner tt_025C_1v80

and the drop check, on the same power::

   drop/vccd1  0.29189 % (at most 3), 5.25 mV at _34826_ (1176.91, 557.6)
   drop/vssd1  0.2935 % (at most 3), 5.28 mV at clock_tap_u_occ_core_12 (1118.72, 544)

Table 2 gives the power figures of the report, in mW.

.. table:: Table 2. Power by group at the workload, tt, 1.80 V

   ======================  ==========
   Group                   Power
   ======================  ==========
   SRAMs                   49.9
   Clock network           15.3
   Registers               21.7
   Combinational logic     16.8
   Total                   103.7
   Internal                47.6
   Switching               20.0
   Leakage                 0.09
   ======================  ==========

The internal, switching and leakage parts add up to 67.7 mW, the total
less the 36.0 mW that the block limits add for the nine SRAMs.
