.. =============================================================
.. power_split.rst  Power of release 1.2 by unit and domain
.. =============================================================

====================================
Power split of release 1.2
====================================

1 Run
=====

The sign-off gives the power of tsunami_lct by group alone (clock network,
registers, combinational logic, SRAMs). Clock gating is planned from the
same power split by unit, clock domain and register group, which
``make power_split`` computes from the final layout and a sign-off run.
It was run at commit 933642e on the release 1.2 layout and sign-off run::

   R=/var/cache/release8/main/build
   make power_split SIGNOFF_RUN=$R/signoff/tsunami_lct \
       SPLIT_NETLIST=$R/final/tsunami_lct.v SPLIT_DEF=$R/final/tsunami_lct.def

OpenROAD reads the final DEF with the tt Liberty of the kit and the SRAM's
typical view as the flow finds them (flow/settings.tcl), the func mode SDC,
the sign-off's tt extraction (parasitics/tt_025C_1v80.spef) and the
workload activity (activity/activity.tcl), with propagated clocks and one
thread. flow/power_split.tcl writes the power of every leaf instance, then
sets every register pin but the clock to zero transitions, with its duty
kept, and writes each register's clock-only power. flow/power_split.py
checks that the Verilog netlist and the DEF hold the same cells, sorts the
instances into rows and writes units.tsv, groups.tsv and summary.txt under
build/power_split. runs/power_split_1_2_units.tsv and
runs/power_split_1_2_groups.tsv are copies of the two tables of this run.

The run took 1 min 47 s (a first run, before the make target, 2 min 29 s),
of which 9 s are the Python. A second run gave tables equal to the first.
The log reads::

   Activity file: 161204 names, 6 lines of its loader skipped
   Pins annotated: 161049 of 161049 (100.00%)
   Input ports annotated: 69, clock ports from the SDC: clk_cfg, clk_core, clk_smp, output ports from their drivers: 83
   Activity names matching no pin or port: 0
   Second pass: 29711 data pins of 6215 registers at zero activity
   Netlist: 43137 instances, each in the layout with the same cell

2 Rows
======

Every register, and every SRAM, belongs to the unit that its name begins
with (u_canc, u_corr and so on) and to the clock at its clock pin in func
mode. A combinational or repair cell takes the unit and domain of the
registers, SRAMs and ports that its output reaches first going forward
through combinational logic, the majority by count if several. A cell
whose own name is hierarchical, such as a tie cell of an SRAM, keeps its
own unit. Output ports form the row ports, with the domain of the
registers that launch them.

The clock tree is traced forward from clk_core, clk_smp, clk_cfg and
scan_clk up to the register and SRAM clock pins, through the clock muxes
and gates by their clock inputs alone. Its cells form the row clock tree,
by the func clock that STA finds at them, or scan_clk for the 14 delay
cells ahead of the muxes, which carry no func clock. Spare cells,
physical cells (fill, tap, diode, decap) and the SRAMs have rows of their
own, and the SRAMs stay out of the logic total. The 89 cells with open
outputs (81 antenna load cells and 8 buffers) reach no register and form
the row unreached.

3 Agreement with the sign-off
=============================

The logic total agrees with the sign-off's clock, sequential and
combinational power (the record Sign-off of release 1.2, Section 4)::

   Logic total 53.756 mW against the sign-off's clock, sequential and combinational 53.812 mW: -0.10%, within 2%

The OpenSTA groups of the same run read 15.3, 21.7 and 16.8 mW, as the
sign-off's do. Against the sign-off's per-instance table, 0.052 mW of the
0.056 mW lies in the 256 registers of the history capture stages, whose D
pins are driven by the SRAM outputs. The sign-off reads an SRAM view of
its own, so the output slews, and with them the internal power of those
registers, differ slightly. The SRAMs themselves read 13.84 mW here, the
Liberty figure without the 4.0 mW per SRAM that the specification's
limits add (Tsunami-LCT integration notes, Section 7.2).

The check must fail on a bad input. ``make power_split_bad_input`` runs the
split on a copy of the activity with every transition rate halved, and it
failed as it must::

   Logic total 27.053 mW against the sign-off's clock, sequential and combinational 53.812 mW: -49.73%, outside 2%
   power split fails on halved activity

4 Power by unit and domain
==========================

Table 1 gives the power at the workload, tt, 1.80 V, in mW. The
registers' own clock-pin power is counted in their unit, and the clock
tree row holds the buffers, gates and muxes alone. Leakage is below
0.1 uW in every row but the SRAMs (0.086 mW) and is left out.

.. table:: Table 1. Power by unit and clock domain, mW

   =======================  ========  ========  ========  ========  =========  ========
   Row                      clk_cfg   clk_core  clk_smp   Internal  Switching  Total
   =======================  ========  ========  ========  ========  =========  ========
   u_canc                                       17.222    8.680     8.542      17.222
   u_corr                             7.754               5.816     1.938      7.754
   u_hist                             3.286     0.000     3.063     0.223      3.286
   u_dec                                        3.199     2.685     0.514      3.199
   u_est                              2.650               2.567     0.083      2.650
   u_shift                                      1.425     0.893     0.531      1.425
   u_front                                      1.059     0.617     0.443      1.059
   u_fifo                             0.158     0.456     0.600     0.014      0.614
   u_cfg_core                         0.581               0.574     0.007      0.581
   u_ring                   0.216                         0.208     0.008      0.216
   u_cfg_smp                                    0.174     0.162     0.012      0.174
   Ports                              0.002     0.057     0.014     0.045      0.059
   Resets, OCC, others      0.001     0.029     0.027     0.057     0.000      0.057
   Unreached                                              0.004     0.000      0.004
   Clock tree               0.106     9.300     5.911     7.677     7.641      15.318
   Spare cells              0.001     0.053     0.085     0.138     0.000      0.138
   Logic                    0.324     23.813    29.615    33.756    20.000     53.756
   Memories                           12.657    1.188     13.759    0.000      13.844
   =======================  ========  ========  ========  ========  =========  ========

The row Resets, OCC, others adds u_occ_core, u_occ_smp, u_rst_core,
u_rst_smp, u_rst_cfg, u_core_rst_in_smp, u_smp_rst_in_core, u_dl_sync and
u_cfg_clk_mux, which runs/power_split_1_2_units.tsv lists apart. The
scan_clk tree cells draw no power in func mode. The Logic row includes the
4 uW of the unreached cells, which have no domain.

5 Register groups
=================

A group is a register of the RTL, its bits named alike but for the last
index (u_canc.tap_product_i[2] is one group). The load fraction of a bit
is its Q transitions per second over the frequency of its domain (the
SDC periods), so it is the share of clock cycles that load a new value.
For enable flip-flops (sedfxtp) the enable duty is the share of time with
DE high, the share of cycles with a load. Table 2 gives the 25 groups with
the highest clock-only power, in mW. All 25 are on clk_core. The 445
groups are in runs/power_split_1_2_groups.tsv.

.. table:: Table 2. Register groups by clock-only power, top 25

   ===========================  ====  ======  ======  ======  ======  ======  =============================
   Group                        Bits  Total   Clock   Load    Load    Enable  Cells
                                                      mean    max     mean
   ===========================  ====  ======  ======  ======  ======  ======  =============================
   u_corr.reference_signs       256   1.077   1.034   0.000   0.000   0.000   sedfxtp_1 x255, sedfxtp_2 x1
   u_corr.segment_samples       128   0.518   0.417   0.212   0.219   \-      sdfxtp_1 x118, sdfxtp_2 x10
   u_corr.res_stage             128   0.523   0.417   0.212   0.219   \-      sdfxtp_1 x127, sdfxtp_2 x1
   u_corr.cp_stage              128   0.420   0.417   0.006   0.007   \-      sdfxtp_1 x128
   u_cfg_core.cfg               93    0.354   0.354   0.000   0.000   \-      sdfrtp_1 x73, _2 x7, sdfstp_1 x13
   u_est.u_origin.shifter       48    0.186   0.186   0.000   0.000   \-      sdfrtp_1 x48
   u_corr.search_origin         48    0.186   0.186   0.000   0.000   \-      sdfrtp_1 x48
   u_cfg_core.sts_hold          45    0.182   0.182   0.000   0.000   0.020   sedfxtp_1 x45
   u_hist.words_written         46    0.178   0.178   0.001   0.011   \-      sdfrtp_1 x23, _2 x19, _4 x4
   u_hist.u_res_capture2.data   32    0.150   0.130   0.201   0.215   0.390   sedfxtp_1 x32
   u_hist.u_res_capture3.data   32    0.151   0.129   0.194   0.207   0.390   sedfxtp_1 x32
   u_hist.u_cp_capture3.data    32    0.130   0.129   0.006   0.008   0.011   sedfxtp_1 x32
   u_hist.u_cp_capture2.data    32    0.130   0.129   0.005   0.007   0.011   sedfxtp_1 x32
   u_hist.cp_write_data         32    0.131   0.129   0.006   0.006   0.011   sedfxtp_1 x32
   u_hist.res_write_data        32    0.131   0.129   0.006   0.006   0.011   sedfxtp_1 x32
   u_hist.u_res_capture1.data   32    0.150   0.129   0.191   0.215   0.390   sedfxtp_1 x32
   u_hist.u_cp_capture1.data    32    0.130   0.129   0.006   0.007   0.011   sedfxtp_1 x32
   u_hist.u_res_capture0.data   32    0.150   0.129   0.195   0.208   0.390   sedfxtp_1 x32
   u_hist.u_cp_capture0.data    32    0.130   0.129   0.006   0.008   0.011   sedfxtp_1 x32
   u_hist.u_res_request3.din    32    0.105   0.104   0.006   0.006   \-      sdfxtp_1 x32
   u_hist.u_cp_request3.din     32    0.105   0.104   0.006   0.006   \-      sdfxtp_1 x32
   u_hist.u_res_request2.din    32    0.105   0.104   0.006   0.006   \-      sdfxtp_1 x32
   u_corr.cp_last               32    0.105   0.104   0.006   0.007   \-      sdfxtp_1 x32
   u_corr.res_last              32    0.129   0.104   0.211   0.219   \-      sdfxtp_1 x32
   u_hist.u_res_request1.din    32    0.105   0.104   0.006   0.006   \-      sdfxtp_1 x32
   ===========================  ====  ======  ======  ======  ======  ======  =============================

The clock-only power of the registers is 10.81 mW on clk_core, 7.44 mW on
clk_smp and 0.21 mW on clk_cfg. The 225 groups that load in fewer than 5%
of their cycles (2,937 bits) draw 9.31 mW of it. The u_canc coefficient
registers stand behind u_canc.u_coef_gate, whose clock pins toggle at
about half the clk_smp rate in this workload, so they are not among the
first 25.

6 Notes
=======

The activity names 161,049 pins, and each was annotated, while the
integration notes, Section 7.2, count 160,482 pins. The 567 pins between
the two figures were not traced.

The load fraction counts changes of Q. A load of an unchanged value is not
seen, so the enable duty of the residue capture stages (0.390) is about
twice their load fraction (0.19 to 0.20).

The activity is the average over the whole 2.573 ms workload, power-up and
the sample-domain reset included (integration notes, Section 7.2). Groups
that load only during set-up, such as u_cfg_core.cfg and
u_corr.reference_signs, read a load fraction of 0.000 at three decimals.

The clock-only power is the internal power of a register with every pin
but the clock held still. The switching power of the clock net that feeds
the pin is in the clock tree row.

The same split of the release 1.3 layout, on the record run of its clean
build, is kept in runs/power_split_1_3_units.tsv and
runs/power_split_1_3_groups.tsv, and runs/clock_gating.rst, Section 4,
compares the two.
