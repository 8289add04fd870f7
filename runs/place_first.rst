.. =============================================================
.. place_first.rst  First floorplan and placement of tsunami_lct
.. =============================================================

=================================================
First floorplan and placement of tsunami_lct
=================================================

1 Run
=====

The synthesized netlist at 8 canceller taps (33,878 cells, from
``make synth``) was taken through ``make floorplan`` and ``make place`` on
4 threads, with constraints/func.sdc at ss. The floorplan, scan swap and
grid stages took 7 s together, and placement with the placed-design gates
of the three modes 32 s, of which global placement took 14 to 24 s.

2 Outline
=========

The outline follows from the netlist's cell area of 353,428 um2 and the
1,716,413 um2 of the nine SRAMs at 45%. Table 1 gives the result.

.. table:: Table 1. Outline

   ====================================  ===========================================
   Item                                  Value
   ====================================  ===========================================
   Die                                   4,378.74 x 1,074.06 um, 4.08:1
   Core                                  4,358.50 x 1,055.36 um at (10.12, 10.88)
   Utilization at the floorplan          45.0% (cells and SRAMs)
   With taps and end caps                46%
   After the scan swap                   47%
   Placed, after repair                  48.1%
   Taps and end caps                     37,825 and 3,136
   ====================================  ===========================================

The die is slightly longer than 4:1 because the row count was lowered
until the top edge of the north SRAM row lay 0.8 to 1.5 um above a line of
the router's 6.9 um cell grid. The south row's top edge lies 1.28 um and
the north row's 1.30 um above such a line.

Table 2 gives the SRAM places, lower left corners in die coordinates.

.. table:: Table 2. SRAM places

   ======================  ======  =====================  ============================
   Instance                Orient  Lower left (um)        Strip to the die edge
   ======================  ======  =====================  ============================
   u_hist.u_res_bank0..3   R0      x 210.22, 749.80,      north 10.16 um
                                   1,289.84, 1,829.42;
                                   y 666.40
   u_hist.u_cp_bank0..3    MX      same x; y 10.88        south 10.88 um
   u_front.u_delay_ram     R0      (3,888.84, 666.40)     north 10.16 um, east 10.12 um
   ======================  ======  =====================  ============================

The banks stand 59.8 um apart, and each gap carries a soft placement
blockage, which holds 8 to 15 cells after legalization. The grid has 235
feed points on vccd1 and 239 on vssd1.

3 Placement
===========

Table 3 gives the placed result with ideal clocks and placement parasitics
at ss.

.. table:: Table 3. Placed result

   ===================================  ==========================================
   Item                                 Value
   ===================================  ==========================================
   WNS clk_core                         +0.553 ns (u_corr.magnitude[11])
   WNS clk_smp                          +0.571 ns (u_canc.g_multiplier[1].product_iq[27])
   WNS clk_cfg                          +42.84 ns
   Worst hold                           +0.45 ns
   Repair                               5,075 buffers in 3,043 nets, 802 resized
   Global route overflow                0 on met1 to met4 (usage 10, 12, 18, 6%)
   Tightest global-route area           118% at (290, 524) to (317, 552) um
   Scan chains                          clk_cfg 458; clk_core 718 to 719 (4);
                                        clk_smp 924 (3)
   Farthest dout0 load from its pin     23.8 um
   Layout target check                  0 faults
   ===================================  ==========================================

The tightest area lies at the west end of the channel, and 2.1% of the die
lies above 100% of what detailed routing can fill. A lower placement density did not
relieve it, as Table 4 shows, so the density stays at 0.60.

.. table:: Table 4. Placement density

   =======  =========  =========  ========  ====================
   Density  clk_core   clk_smp    Buffers   Die above 100%
   =======  =========  =========  ========  ====================
   0.60     +0.553 ns  +0.571 ns  5,075     2.1%
   0.50     +0.589 ns  +0.532 ns  5,518     2.2%
   0.42     +0.455 ns  +0.270 ns  5,827     1.8%
   =======  =========  =========  ========  ====================

4 Global placement in the regions
=================================

The placer closes every region that holds cells to all other cells, so the
regions hold every cell, registers by their clock and logic with the
registers it feeds, and stop 10 um short of their inner edges. Table 5
compares three ways of running global placement in them, on the netlist
of the previous synthesis (34,567 cells).

.. table:: Table 5. Global placement and the regions

   ==================================================  =========  =========  ===========================
   Way                                                 clk_core   clk_smp    Registers outside a region
   ==================================================  =========  =========  ===========================
   Untimed in the regions, then timing-driven and      not run    not run    519, up to 1,870 um
   incremental without them
   Timing-driven with its own repair, in the regions   +0.507 ns  +0.205 ns  0
   Timing-driven without repair, in the regions,       +0.729 ns  +0.528 ns  0
   repair after the regions are dropped (chosen)
   ==================================================  =========  =========  ===========================

In the free incremental pass the farthest was the clock gate of u_occ_smp,
whose enable logic takes scan_en and test_mode from the west edge, moved
1,870 um west, so the regions must hold through the timed pass. Repair
inside the regions added 897 buffers that belong to no region, and the
result was 0.2 to 0.3 ns worse than repair after the regions.

Left free, u_occ_core went to the north-west corner and u_occ_smp 1,000 um
from the clk_smp pin. The clock controllers and the clk_cfg mux are now
held beside their clock pins during global placement, within 46 um of
them. clk_smp enters the south edge half way between the sample domain's
west edge and the delay RAM's clock pin, which brought the farthest
clk_smp register from 2,011 to 1,780 um (x plus y) from u_occ_smp.

5 Not checked
=============

No clock tree was built and nothing was routed, so the slack above rests
on ideal clocks, and the SRAM figures on its typical view. The grid's
static drop was not analysed at this stage.
