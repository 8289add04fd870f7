.. =============================================================
.. signoff_release_1_1.rst  Sign-off of release 1.1
.. =============================================================

=========================
Sign-off of release 1.1
=========================

1 Run
=====

Commit a3f257a was cloned into an empty folder, with nothing built, and
``make signoff`` was run there. It built every stage from synthesis to the
GDS and the hand-off views, with the ECO's clock balance
(runs/clock_skew_third.rst), ran the whole sign-off and then the project's
own checks on the final netlist, in 60.7 minutes. The release run,
``signoff run signoff/tsunami_lct.toml --release --out
build/signoff/release``, was started in the same checkout once the views
were built, and ran beside the end of the whole sign-off for 42.4
minutes. Both judged
func, shift and capture at ss_100C_1v60 with maximum RC, ff_n40C_1v95 with
minimum RC and tt_025C_1v80. The commits after a3f257a change documents
and the run table only, none of the inputs of a stage or of the sign-off.

Two earlier clean runs of the clock balance, of fa7ac47 and 834c1ca, were
stopped after their clocks check failed on the clock pin slew at tt
(runs/clock_skew_third.rst, Table 1). A clean run of c2eb8a5, the release
1.0 layout with the bench and SRAM model changes of runs/bench_time.rst,
ended like release 1.0 (``SIGNOFF OPEN ... 29 passed; open: mutants``, own
checks 15 passed), with the gate-level bench passing on the new SRAM model.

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

The one open item in both is the mutation bar, with and without the
test-mode bench::

   fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved
   equivalent, 2 set aside)

The control mutants were caught 18 of 20 (bar 70%). The survivors are
23, 24, 28, 31 and 32. The project's proofs show 23, 24 and 32 equal
(32 in functional mode), and 28 and 31 are undecided
(runs/mutants_second.rst, runs/mutants_third.rst). The sign-off's own
proofs of them stop at a 20 s CPU limit, and a mutants run with
``patience = 15`` on the same day gave the same count. The design is
therefore not signed off. The record check passed 21 of 21 items against
runs/signoff.csv, which a run with ``--record`` then renewed for the eight
figures of placement, routing, power and slack.

3 Figures
=========

Table 1 gives the main figures of the whole sign-off against those of
release 1.0 (runs/signoff_release.rst).

.. table:: Table 1. Figures of release 1.0 and release 1.1

   ====================================  ==================  ==================
   Figure                                Release 1.0         Release 1.1
   ====================================  ==================  ==================
   Synthesized cells                     33,661              33,661
   Cell area                             475,825 um2         477,736 um2
   Die area                              4.705 mm2           4.705 mm2
   Outline aspect ratio                  4.08:1              4.08:1
   PSS, cross-correlation cycles         16, 16              16, 16
   clk_smp cycles per residue            2                   2
   rx and update to residue, cycles      2, 6                2, 6
   Setup slack, func, ss                 +1.118 ns           +1.247 ns
   Setup slack, shift and capture, ss    +0.225 ns           +0.224 ns
   Hold slack, ff                        +0.143 ns           +0.143 ns
   clk_core insertion, ss, derated       2.896 ns            2.895 ns
   clk_smp insertion, ss, derated        2.861 ns            2.861 ns
   clk_core worst pair with OCV, ss      0.702 ns            0.541 ns
   clk_smp worst pair with OCV, ss       0.636 ns            0.517 ns
   Clock pin slew, tt                    146 ps              126 ps
   IR drop                               5.0 mV, 0.28%       5.1 mV, 0.28%
   Power at the workload                 100.5 mW            101.8 mW
   Wire length                           2.21 m              2.21 m
   DRC, LVS, antennas                    clean               clean
   Lines and branches covered            99.2%, 98.2%        99.2%, 98.2%
   Mutants caught                        25 of 30            25 of 30
   ====================================  ==================  ==================

The insertion figures come from the project's clock check of the same
layout, and the pair skew from ``make clock_skew_pairs`` on the sign-off's
database and extraction. The sign-off's own clock_skew_ns still reads
0.622 ns, the spread of scan_clk over all three trees in shift, which the
balance does not change because its earliest and latest sinks stay where
they were. The shift and capture setup slack is that of the 10 ns bound
on the reset pins in test mode. The testbench took 29.5 s of simulation
in this run against its 40 s budget, on a machine that ran the release run
beside it.

The own checks were the clock table, the floorplan check, the model
self-test, the long TDD run, the four-state runs, the OCC and scan shift
simulations of the final netlist and their bad inputs, the chain map and
its bad copies, the timing model comparison and its bad copy, and the
timed OCC simulations at ss and ff and their bad input. Each passed, and
each bad input failed as it must.

4 Power and drop
================

The power and drop figures of the integration notes, Section 7, were read
from the report and the per-instance table of the whole sign-off. Nothing
was run for them. The release run gave the same figures. The power check
read::

   annotated  100 % (at least 95), of 158992 pins
   total      101.8 mW on the run test=workload,seed=1, mode func, corner tt_025C_1v80
   note       activity comes from a run without cell delays, so glitch power is left out

and the drop check, on the same power::

   drop/vccd1  0.28428 % (at most 3), 5.12 mV at clock_tap_u_occ_core_12 (1109.06, 541.28)
   drop/vssd1  0.28294 % (at most 3), 5.09 mV at clock_tap_u_occ_core_12 (1109.06, 544)
   Total power      : 1.02e-01 W
   Supply voltage   : 1.80e+00 V

Table 2 gives the power figures of the report. The four groups add up to
the total. The internal, switching and leakage parts add up to 65.8 mW,
the total less the 36.0 mW that the block limits add for the nine SRAMs
(4.0 mW each).

.. table:: Table 2. Power figures of release 1.1

   ======================  ===========
   Figure                  Value
   ======================  ===========
   power_mw                101.795 mW
   macro_power_mw          49.878 mW
   clock_power_mw          13.238 mW
   sequential_power_mw     21.622 mW
   combinational_power_mw  17.058 mW
   pad_power_mw            0
   internal_power_mw       45.947 mW
   switching_power_mw      19.763 mW
   leakage_power_mw        0.086 mW
   workload_ns             2,573,105 ns
   ir_drop_mv              5.117 mV
   ir_drop_pct             0.284%
   ======================  ===========

The per-instance table gives each SRAM its Liberty power at the workload
(total_w), to which the drop check adds the 4.0 mW, as its list of
instance powers shows. Table 3 gives them.

.. table:: Table 3. SRAM power of release 1.1

   =========================  ========  ===============
   Instance                   Liberty   With the 4.0 mW
   =========================  ========  ===============
   u_front.u_delay_ram        1.191 mW  5.191 mW
   u_hist.u_cp_bank0 to 3     1.582 mW  5.582 mW
   u_hist.u_res_bank0 to 3    1.589 mW  5.589 mW
   =========================  ========  ===============

The report gives no split by clock domain and no power at ss or ff, and
no run of scan shift or capture was made for power.
