.. =============================================================
.. metal_eco_drill.rst  Metal-only ECO drill on the spare cells
.. =============================================================

=======================================
Metal-only ECO drill of tsunami_lct
=======================================

1 Change
========

The drill is a late fix of the kind that the closure review of the
Tsunami-LCT design review, Section 4, records for control logic, an added enable term with a new state bit.
tests/eco/loop_valid.patch makes timing_est, in the clk_core domain, set
sts_loop_valid on the second loop result after a lock instead of the
first. A new flag, loop_seen, is set by the first result and cleared with
sts_loop_valid on an unlock or a clear. The new flag needs a spare
flip-flop, and the new next state of sts_loop_valid needs spare gates.

The start layout is the flow of the merge 6ef409d, which places 26
clusters of 13 spare cells (338 cells, 8 clusters in clk_core), built from
synthesis to the ECO stage with ``make metal_eco`` (LAYOUT_THREADS and
ROUTE_THREADS 4) and copied to build/drill/start. Its DEF is equal byte
for byte to build/final/tsunami_lct.def of the clean sign-off of release
1.2 (commit 978ec6b, md5 87d6ee13), so the drill starts from the released
layout. The released layout does not contain the drill.

2 Run
=====

``make metal_eco METAL_ECO_PATCH=tests/eco/loop_valid.patch
METAL_ECO_DIR=build/drill`` built the start layout and then the four steps
of the stage in 6 min 53 s. A second run of the stage alone, into its own
folder, took 94 s: 18 s of synthesis, 31 s for the difference and the
mapping, and 45 s for the reconnection and routing (13 s up to the DEF),
the extraction and reports, and the GDS. It gave the same pin edits and a DEF that is equal byte for byte.

The difference step reported::

   registers changed: u_est.sts_loop_valid
   registers added: u_est.loop_seen
   registers removed: none
   cut points: 4 nets of the start layout, 5 gates of the new netlist above them, 25 proofs of which 0 refuted
   patch: 2 a21oi, 1 dfrtp, 3 inv, 1 nand2, 1 nor2
   metal ECO patch: 1 registers changed, 1 added, 8 spare cells, 17 nets to route again

The four cut points are two nets that together mean neither clear nor
unlock (_02412_ and _02441_), the complement of a loop result while locked
(_02552_) and sts_loop_valid itself (port_net_sts_loop_valid). Over them
the patch computes loop_seen as (loop_seen or result) and sts_loop_valid
as (sts_loop_valid or result and loop_seen), both held clear on a clear or
an unlock. The reset of the new flop is the clk_core reset net net48443,
the nearest net proved equal to the reset of u_est.loop_seen.

3 Spare cells and nets
======================

Table 1 lists the spare cells that the drill used. sts_loop_valid sits at
(179.4, 573.9) um. Cluster core_01 has only two inverters and one a21oi,
so the third inverter and the second a21oi came from cfg_00.

.. table:: Table 1. Spare cells used

   ======================  ======  ==================  ===========================================
   Cell                    Kind    Place, um           Role
   ======================  ======  ==================  ===========================================
   spare_core_01_dfrtp1    dfrtp   (337.64, 598.40)    u_est.loop_seen, clocked from its clk_core
                                                       leaf
   spare_core_01_inv0      inv     (333.04, 592.96)    complement of _02552_
   spare_core_01_inv1      inv     (334.42, 592.96)    complement of _02412_
   spare_core_01_nand20    nand2   (333.04, 598.40)    clear or unlock
   spare_core_01_a21oi0    a21oi   (334.42, 601.12)    complement of sts_loop_valid or result and
                                                       loop_seen
   spare_core_01_nor20     nor2    (332.58, 595.68)    new D of u_est.sts_loop_valid
   spare_cfg_00_inv1       inv     (146.74, 590.24)    complement of loop_seen
   spare_cfg_00_a21oi0     a21oi   (156.86, 592.96)    new D of loop_seen
   ======================  ======  ==================  ===========================================

The stage reconnected 24 pins and routed 17 nets again: the 8 new nets
eco_net_0 to eco_net_7, the cut points _02412_, _02441_, _02552_ and
port_net_sts_loop_valid, the reset net net48443, the old D net of
sts_loop_valid (_30210_, now without a load) and the tie nets
spare_core_01_lo, spare_core_01_hi and spare_cfg_00_lo. The old next-state
logic of sts_loop_valid stays in place and drives nothing.

The routing step reported::

   ECO: 24 pins reconnected, 8 nets added
   ECO: 17 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 385322 cells kept in place
   Antennas: 0 nets in violation
   After the metal ECO slack: clk_core  setup slow WNS   1.031 TNS     0.000  hold fast WNS   0.162 TNS     0.000
   Patched input spare_core_01_dfrtp1/D:  setup slow 2.147  hold fast 0.542
   Patched input u_est.sts_loop_valid$_DFFE_PP0P_/D:  setup slow 1.967  hold fast 0.573

4 Sign-off
==========

``signoff run signoff/tsunami_lct_drill.toml --only
frozen,equiv,slack,drc,lvs,antenna --out build/drill/signoff`` judged the
drill. [frozen] compared it with build/drill/start, keeping base_layers,
placement, pins, pin_order and outline, and equiv compared it with the
drill's own synthesis. The verdict lines were::

   PASS  equiv        6 of 6 items passed, 99 s
   PASS  antenna      1 of 1 items passed, 202 s
   PASS  slack        63 of 63 items passed, 225 s
   PASS  frozen       5 of 5 items passed, 252 s
   PASS  lvs          10 of 10 items passed, 1341 s
   PASS  drc          3 of 3 items passed, 2500 s
   figures: period_ns=12.195 setup_slack_ns=1.0811 hold_slack_ns=0.13687
   SIGNOFF PARTIAL tsunami_lct_drill (not signed off): 6 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, routing, power, ir, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

frozen found 0 changes in each of its five items, with no cell added,
removed, resized or moved. It counts 19 nets routed again, two more than
the 17 that the stage named. A comparison of the two DEFs shows the other
two, net43943 and net48429, whose wires the router moved and which keep
their pins. equiv proved 6,166 next states, 75 outputs and 513
SRAM inputs equal to the drill's synthesis, with scan_en at 0. LVS
compared 385,322 instances and 46,251 nets. DRC ran the kit's 236 KLayout
rules with no marker, outside the SRAMs and without the density rules,
which the check leaves out. The run took 42 minutes, nearly all of it in
DRC (2,500 s).

``make metal_eco_drill`` at commit 0f061de then ran the stage and the same
sign-off again in one step, in 39 minutes, after the routing step had
gained its report of the patched inputs and the proofs their new key. It
gave the same pin edits, a DEF equal byte for byte, and the same six PASS
lines and figures (equiv 96 s, antenna 214 s, slack 227 s, frozen 248 s,
LVS 1172 s, DRC 2261 s).

Table 2 gives the figures of the start layout and of the drill. The start
figures come from ``signoff run signoff/tsunami_lct.toml --only slack``
(``--out build/signoff/start_slack``) on the start layout, the same timer
on the same modes and corners. No worst path of any mode and corner passes
the patch, and the 18 slack figures of the two runs differ by 0.02 ps
at most. The patched inputs themselves keep 1.97 ns of setup at ss and
0.54 ns of hold at ff, as the router times them.

.. table:: Table 2. Start layout and drill

   =============================  =================  =================
   Figure                         Start              Drill
   =============================  =================  =================
   Setup slack, all modes, ss     +1.081 ns          +1.081 ns
   Hold slack, all modes, ff      +0.137 ns          +0.137 ns
   Hold slack, func, ss           +0.456 ns          +0.456 ns
   Cells                          385,322            385,322
   Spare cells free               338                330
   Router DRC, antennas           0, 0               0, 0
   =============================  =================  =================

5 Failing cases
===============

``make metal_eco_fail`` runs the stage on tests/eco/loop_wait.patch, the
same change with the flag inverted so that it comes out of reset set. The
stage stopped in the difference step, before any layout change, with a
non-zero exit and this line, and the target passed::

   metal ECO failed: new register u_est.loop_wait needs a sky130_fd_sc_hd__dfstp_1 (flip-flop with an asynchronous set); no spare kind provides it, the spare flip-flop is sky130_fd_sc_hd__dfrtp_1 with an asynchronous active-low reset

The drill with METAL_ECO_REACH=20 stopped in the same step (make exit 2)::

   metal ECO failed: the patch needs a dfrtp for u_est.loop_seen near (179, 574) um; the nearest free one, spare_core_01_dfrtp1, lies 183 um away, beyond the reach of 20 um

Two checks of the stage were also run once on a bad input. A copy of the
drill's pin edits that also moved the cell _57673_ by one site made the
routing step stop (exit 1) with ``ECO: cell _57673_ changed from {195040
571200} R0 ... to {195500 571200} R0 ...`` and ``metal ECO: cells were
added, removed, moved or changed``, and no DEF was written. The
difference step's equality proof, given the old and the new D net of
sts_loop_valid (_30210_ and _30186_), answered not equal, and for the
unchanged u_est.sts_loop_delay[0] it answered equal.

6 Not checked
=============

Only the six checks above were run on the drill. rtl compares with the
frozen rtl/, which the drill changes on purpose. The testbench, gatesim,
structure, crossings, clocks and electrical were not run. The drill's
behaviour rests on the equivalence with its own synthesis, and no bench
has been written for the second-result rule. The new flop is in no scan
chain, so its state is neither loaded nor observed in test. The start
layout itself had no whole sign-off run on this branch.

7 Release 1.3
=============

The drill ran again with ``make metal_eco_drill`` on the release 1.3
layout (trial 10 of runs/clock_gating.rst, the DEF equal to that of the
release build) and the same patch, which applies to the release 1.3
timing_est.sv at moved line numbers with its context unchanged, so it was
not cut again. The stage proved its cut points and mapped the change::

   cut points: 7 nets of the start layout, 6 gates of the new netlist above them, 31 proofs of which 0 refuted
   patch: 2 a21oi, 1 dfrtp, 2 inv, 3 nor2, 1 o21ai
   metal ECO patch: 1 registers changed, 1 added, 9 spare cells, 21 nets to route again

It took nine spare cells, one more gate than on release 1.2, from the
clusters spare_core_02 and spare_cfg_00, and routed 21 nets again. The
sign-off's six checks passed, with setup at +1.433 ns and hold at
+0.138 ns, those of the start layout::

   PASS  equiv        6 of 6 items passed, 101 s
   PASS  antenna      1 of 1 items passed, 227 s
   PASS  slack        63 of 63 items passed, 262 s
   PASS  frozen       5 of 5 items passed, 267 s
   PASS  lvs          10 of 10 items passed, 2017 s
   PASS  drc          3 of 3 items passed, 3441 s
   SIGNOFF PARTIAL tsunami_lct_drill (not signed off): 6 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, routing, power, ir, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

frozen reads 0 changes of base layers, placement, pins, pin order and
outline. The drill ran beside the release sign-off, which slowed its DRC.
Section 6 holds for it as for release 1.2. make metal_eco_fail was not run
again.

8 Release 1.4
=============

The drill ran again with ``make metal_eco_drill SIGNOFF_JOBS=2`` on the
release 1.4 layout, whose DEF the stage copied from the clean release
build (md5 2a74458e). Release 1.4 changes no RTL around the patch, only
the correlation engine, so the patch was applied as it stands and not cut
again. The layout is built at 10.0 ns, and the drill's configuration
judges it with the 100 MHz grade's limits. The stage proved its cut
points and mapped the change::

   cut points: 6 nets of the start layout, 8 gates of the new netlist above them, 21 proofs of which 0 refuted
   patch: 1 a21oi, 1 dfrtp, 1 inv, 2 nand2, 4 nor2
   metal ECO patch: 1 registers changed, 1 added, 9 spare cells, 20 nets to route again

It took nine spare cells from the clusters spare_core_00 and
spare_core_01 and routed 20 nets again. The router's own check read no
violation and no antenna, and its slack after the change, +0.471 ns on
clk_core and +0.352 ns on clk_smp at 10.0 ns with the router's
extraction, lies within 2 ps of the start layout's. The sign-off's six checks gave::

   PASS  antenna      1 of 1 items passed, 88 s
   PASS  equiv        6 of 6 items passed, 129 s
   PASS  frozen       5 of 5 items passed, 176 s
   PASS  drc          3 of 3 items passed, 1803 s
   PASS  slack        63 of 63 items passed, 1872 s
   PASS  lvs          10 of 10 items passed, 2348 s
   SIGNOFF PARTIAL tsunami_lct_drill (not signed off): 6 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, rtl, structure, crossings, placement, macros, grid, routing, power, ir, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Setup reads +0.642 ns and hold +0.142 ns at 10.0 ns, those of the start
layout, and frozen reads 0 changes of base layers, placement, pins, pin
order and outline. The whole target took 39 minutes, most of it in the
sign-off's DRC and LVS beside the two grades' sign-off runs. Section 6
holds for it as for release 1.2. make metal_eco_fail was not run again.
