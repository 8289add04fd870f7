.. =============================================================
.. synth_first.rst  First full synthesis and the canceller taps
.. =============================================================

===================================
First full synthesis of tsunami_lct
===================================

1 Run
=====

The whole design was synthesized at the slow corner (ss, 1.60 V, 100 C,
with the SRAM's typical view) against constraints/func.sdc at 82 MHz, from
the RTL at commit 5b4276c. The default netlist comes from ``make synth``.
The sweep over CANCEL_TAPS used the synthesis script of tools/ with the
words ``taps=N`` (the top-level parameter) and ``hierarchy=1``, which keeps
each unit as a module with logic optimised across its borders, so that the
cells can be counted per unit. At every tap count the kept and the flat
runs gave the same totals. Each run took 15 to 21 s on 8 threads.

2 Size
======

Table 1 gives the totals at each tap count. Area counts the cells and the
nine SRAMs (1,716,413 um2 together), and cell area is the rest.

.. table:: Table 1. Totals by CANCEL_TAPS

   ===========  ======  =========  ==============  ==================
   CANCEL_TAPS  Cells   Registers  Cell area, um2  Against 36,000
   ===========  ======  =========  ==============  ==================
   6            29,547  5,797      317,123         -6,453
   8            34,567  6,112      356,857         -1,433
   10           39,554  6,427      398,915         +3,554
   12           42,049  6,742      427,193         +6,049
   ===========  ======  =========  ==============  ==================

Table 2 splits the cells by unit. Buffers, ties and the SRAMs are in the
totals. The rest holds the top level, the clock controllers, the clock mux
and the reset synchronizers.

.. table:: Table 2. Cells per unit

   ==========  ======  ======  ======  ======
   Unit        6       8       10      12
   ==========  ======  ======  ======  ======
   u_canc      13,135  17,924  22,969  25,937
   u_front     183     188     188     192
   u_shift     1,679   1,770   1,747   1,689
   u_dec       2,788   2,663   2,748   2,534
   u_fifo      374     375     376     363
   u_hist      1,265   1,266   1,266   1,260
   u_corr      5,230   5,292   5,223   5,118
   u_est       3,327   3,517   3,450   3,383
   u_ring      1,027   1,030   1,037   1,051
   u_cfg_core  251     255     255     255
   u_cfg_smp   92      92      93      95
   rest        196     195     202     172
   total       29,547  34,567  39,554  42,049
   ==========  ======  ======  ======  ======

The canceller grows by about 2,500 cells a tap, and the other units move by
a few percent between runs, as the optimisation draws the logic anew. The
step from 10 to 12 taps is smaller than the others for that reason.

3 Timing
========

The netlist at 8 taps was timed in OpenSTA at ss with ideal clocks and no
wires, once for each mode SDC::

   read_liberty (ss cells, SRAM) ; read_verilog ; link_design tsunami_lct
   read_sdc constraints/MODE.sdc
   report_checks -path_delay max -group_path_count 1

Table 3 gives the worst setup path of each clock.

.. table:: Table 3. Worst path per clock after synthesis

   ========  =======  =========  ==========================================================================
   Clock     Mode     Slack, ns  Path
   ========  =======  =========  ==========================================================================
   clk_core  func     -0.043     u_cfg_core.sts_loaded to u_cfg_core.sts_hold[0]/DE, one nor4b_1 for 45 pins
   clk_smp   func     +1.758     u_shift.sine[2] to u_shift.product_is[20]
   clk_cfg   func     +44.40     cfg_capture to u_ring.ring[27]
   scan_clk  shift    +22.60     u_hist.u_cp_capture0.data[0]/D
   ========  =======  =========  ==========================================================================

The only clk_core miss lies on a net of 45 enable pins that synthesis left
unbuffered for layout (slew 10.3 ns), so it is no logic depth. The
estimate of synthesis, with wires and a clock tree, meets 12.195 ns by
0.004 ns, on the product stage of the canceller's multipliers
(u_canc.g_multiplier[3].older_half to product_qi[26], 38 cells). The
asynchronous group (recovery on the reset pins, -126.8 ns) and the
set_max_delay bounds on the ring's alive synchronizers (-87.6 and
-15.2 ns) rest on the unbuffered reset nets of the synchronizer outputs
and are for layout to repair. Table 4 sets that apart from the logic.

.. table:: Table 4. Paths left to layout

   ======================  =========  =====================================================
   Group                   Slack, ns  Cause
   ======================  =========  =====================================================
   asynchronous            -126.84    rst_smp_sn mux to 2,531 pins, unbuffered
   path delay (func)       -87.59     rst_smp_n to u_ring.u_smp_alive_sync.stage[0]
   path delay (func)       -15.23     rst_core_n to u_ring.u_core_alive_sync.stage[0]
   ======================  =========  =====================================================

4 Choice
========

At 8 taps the design comes nearest the planned 36,000 cells, 1,433 below
it; 10 taps lie 3,554 above. The counts were taken while the RTL was still
changing, and a run a few minutes earlier at 8 taps gave 33,728 cells.

Chosen CANCEL_TAPS: 8, the RTL default. The taps then cover 8 times
32.6 ns, or 260 ns of leakage spread. Scan flops add area but no cells,
so the choice holds through the scan swap.

5 Not checked
=============

No placement was run on these netlists, so the timing above has neither
wires nor buffer trees. Hold is not timed after synthesis.
