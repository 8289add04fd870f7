.. ===========================================================================
.. integration.rst  Chip integration of the tsunami_lct block
.. ===========================================================================

===============================
Tsunami-LCT integration notes
===============================

1 Design
========

tsunami_lct is one hard block, laid out flat in sky130_fd_sc_hd with nine
sky130_sram_1kbyte_1rw1r_32x256_8 macros. It is long and narrow, at least
4:1, with its long edges north and south, and it sits between neighbors on
both long edges. The transceiver interface connects on the south edge, the
forwarding datapath and the repeater controller on the north edge, and
clocks, resets, the register ring, scan and test on the west edge. The east
edge has no pins.

The outline follows from the synthesized area at a starting utilization of
45% and is fixed at RTL freeze. The present floorplan gives a die of
4,379 by 1,074 um (4.08:1). The block is signed off at ss, 1.60 V, 100 C
with 5% OCV, and for hold also at ff, in the func, shift and capture modes.

The ports and their cycle timing are given in the Tsunami-LCT interface.
This document covers what the chip must provide around the block.

2 Clocks
========

Four clocks enter the block, as Table 1 gives. They are asynchronous to
each other, no phase relation between them is assumed, and none is
divided inside the block. Each fast clock has an on-chip clock controller
(OCC) at its root, beside its pin. The insertion caps include the OCC gate
and mux.

.. table:: Table 1. Clocks

   ========  =========  ===============================  ===========================  =============  =========
   Clock     Frequency  Source                           Pin                          Root           Insertion
   ========  =========  ===============================  ===========================  =============  =========
   clk_core  82 MHz     chip clock generator             west edge, mid-height        u_occ_core     3.5 ns
   clk_smp   61.44 MHz  transceiver interface, with the  south edge, in the sample    u_occ_smp      3.0 ns
                        samples                          domain
   clk_cfg   10 MHz     master of the register ring      west edge                    u_cfg_clk_mux
   scan_clk  20 MHz     test controller, shift only      west edge                    OCC muxes,
                                                                                      u_cfg_clk_mux
   ========  =========  ===============================  ===========================  =============  =========

The skew within each domain, SRAM clock pins included, is at most 0.6 ns.
Table 2 gives the clock arrival at the registers of the present routed
design in func mode, from the pin to the earliest and the latest sink.

.. table:: Table 2. Clock arrival in the routed design

   ========  ==================  ==================  =======
   Clock     ss, 1.60 V, 100 C   ff, 1.95 V, -40 C   Skew
   ========  ==================  ==================  =======
   clk_core  3.07 to 3.40 ns     1.14 to 1.25 ns     0.33 ns
   clk_smp   2.59 to 2.82 ns     0.92 to 1.02 ns     0.45 ns
   clk_cfg   1.87 to 1.90 ns     0.67 to 0.69 ns     0.04 ns
   ========  ==================  ==================  =======

The latest arrival at ss lies within the insertion caps of Table 1, and
the mean arrival that the chip must match for the output budgets of
Section 5 lies within these ranges.

Setup checks carry an uncertainty of 3% of the period and hold checks
50 ps. The SRAM output follows the falling clock edge and is captured at
the next rising edge, and the constraints assume a 50% duty cycle, so
clk_core and clk_smp must arrive with a duty cycle close to 50%.

clk_core must run without a pause while samples arrive. The FIFO holds 9
history samples (2.3 us) and drops samples beyond that, and after a
shorter pause it delivers the held samples in a burst, faster than the
histories can write them, so that some history words are lost and the
correlations over them are wrong. The chip must therefore not gate
clk_core while the sample domain runs.

clk_cfg must run whenever a domain reset is asserted or released, because
the ring sees the domain resets through synchronizers on clk_cfg and answers
each release with a reload. The fast clocks must run during their
resets, whose minimum lengths count their cycles.

3 Test
======

3.1 Modes
---------

test_mode and scan_en set the mode, as Table 3 gives. test_mode is static
for the whole test. In func, test_mode and scan_en must both be 0, because
scan_en is the test enable of the functional clock gates.

.. table:: Table 3. Modes

   =======  =========  =======  ==============================================================
   Mode     test_mode  scan_en  Clocks at the registers
   =======  =========  =======  ==============================================================
   func     0          0        clk_core, clk_smp, clk_cfg
   shift    1          1        scan_clk at every scan flop, through both OCCs and the clk_cfg
                                mux
   capture  1          0        the pulses of the domain that test_dom_sel selects
   =======  =========  =======  ==============================================================

In test mode the reset synchronizers are bypassed and the reset pins reach
their flops directly. The tester holds rst_core_n, rst_smp_n and rst_cfg_n
high through shift and capture, unless a pattern controls them. It holds
the functional inputs still through shift and capture, and scan_in low
outside shift, because the func and capture constraints take scan_in as
constant 0.

3.2 OCC protocol
----------------

Each OCC is a latch clock gate without test enable, followed by a clock
mux. In shift the gate stays closed and the mux passes scan_clk. In
capture a pulse counter on the functional clock opens the gate for two
cycles, in the selected OCC only. A pattern runs as follows.

1. test_dom_sel is set for the pattern (Table 4) before scan_en falls and
   held until the pattern ends.
2. The chains are loaded with scan_en = 1. scan_in changes 10 ns after the
   falling edge of scan_clk and holds to 10 ns after the next falling edge,
   and the tester strobes scan_out 5 ns before the rising edge. clk_core
   and clk_smp may run during shift.
3. scan_clk stops low at least one functional clock period before scan_en
   falls. clk_cfg is low at that point as well.
4. scan_en falls while clk_core and clk_smp run. The selected OCC gives its
   launch pulse at the 3rd rising edge of its functional clock after the
   fall, or at the 4th when the fall comes too close before the 1st edge to
   be taken there. The capture pulse follows one period later. Both pulses
   have the full width of the functional clock.
5. scan_en stays low for at least 8 functional clock periods. With
   test_dom_sel = 00 the tester gives the launch and capture pulses on
   clk_cfg instead, at its 100 ns period, and otherwise holds clk_cfg low.
6. scan_en rises while scan_clk and clk_cfg are low, and scan_clk stays low
   for at least one functional clock period after the rise. The chains are
   then unloaded while the next pattern is loaded.

Table 4 gives the pulses of each value of test_dom_sel.

.. table:: Table 4. Capture domain

   ============  ==============================================================
   test_dom_sel  Capture pulses
   ============  ==============================================================
   00            none from either OCC, the ring captures on tester pulses of
                 clk_cfg
   01            one launch and one capture pulse of clk_core from u_occ_core
   10            one launch and one capture pulse of clk_smp from u_occ_smp
   11            none
   ============  ==============================================================

Because scan_clk is low at each scan_en edge, and the OCC gates are closed
there, the OCC muxes switch only while both inputs are low. The clk_cfg mux
has no gate ahead of it, so clk_cfg must also be low at each scan_en edge,
and low through the capture of all patterns other than 00, to avoid a
runt clock at the ring.

3.3 Scan chains
---------------

Eight chains run from scan_in[7:0] to scan_out[7:0]. Each holds flops of
one clock domain only, so no lockup latch is needed, and the chains of one
domain are balanced within 10%. The pulse counters and synchronizers of
the OCCs are the only flops outside the chains, and no chain ends on the
first stage of a synchronizer. The chains are stitched by location after
the first global placement. Each domain gets one chain, and each further
chain goes to the domain whose chains are then longest. Table 5 gives the
chains of the present netlist, which the placement writes to
build/place/scan_chains.txt.

.. table:: Table 5. Scan chains

   ======  ========  ==========  ===========================
   Chains  Clock     Flops       Ports
   ======  ========  ==========  ===========================
   0       clk_cfg   458         scan_in[0], scan_out[0]
   1 to 4  clk_core  718 to 719  scan_in[4:1], scan_out[4:1]
   5 to 7  clk_smp   924         scan_in[7:5], scan_out[7:5]
   ======  ========  ==========  ===========================

A load takes as many scan_clk cycles as the longest chain holds flops,
924 cycles or 46.2 us at 20 MHz. The RTL ties scan_out low, so the chains
exist only in the placed netlist.

4 Resets
========

The three resets are active low, asserted asynchronously and released
through a two-flop synchronizer of their own domain. A domain takes its
first active edge at the 3rd rising edge of its clock after the pin rises.
Table 6 gives the minimum lengths, with the clocks running.

.. table:: Table 6. Reset lengths

   ==========  ======  ====================================================================
   Reset       Length  Reason
   ==========  ======  ====================================================================
   rst_smp_n   400 ns  three clk_cfg periods for the ring to see it, with margin, which
                       also covers four clk_smp and four clk_core periods and the release
   rst_core_n  400 ns  as rst_smp_n
   rst_cfg_n   600 ns  six clk_cfg periods
   ==========  ======  ====================================================================

The ring sees a domain reset and drops its request at most 300 ns after
the reset falls. A shorter reset can let the domain copy the previous ring
value on its old request until its reload arrives (Tsunami-LCT interface,
Section 6.5), which is why the minimum is 400 ns. The reset pins must be free of glitches,
because any low pulse clears its domain.

At power-up the resets are applied in this order, so that every sample is
processed with the programmed configuration.

1. The clocks run, and all three resets are asserted for at least their
   minimum lengths.
2. rst_cfg_n is released first. From the 3rd clk_cfg edge after the
   release, the controller shifts the configuration into the ring and
   gives cfg_update.
3. rst_smp_n and rst_core_n are released, in either order. Each domain
   receives the ring configuration as its reload within 0.5 us.
4. The transceiver interface starts smp_valid at least 0.5 us after the
   release of rst_smp_n. The first smp_valid sets the sample phase.

The domains may also leave reset before the ring is programmed. They then
run on the defaults, with adaptation and search off, so the residue equals
rx and the status outputs are 0 until the first update.

Each reset can also be applied alone. rst_smp_n alone clears the sample
domain and restarts the core datapath, so the lock and the TDD outputs
drop within 4 clk_core cycles of the assertion. rst_core_n alone clears the status outputs and the
downlink state, which stops adaptation unless adapt_force is set. While
rst_cfg_n alone is low, both domains keep their configuration. After its
release they receive the defaults, which set search_en and adapt_en to 0,
so the controller must program the ring again after each rst_cfg_n.

5 Port budgets
==============

Table 7 gives the budget of each interface in func mode and the point that
it is referred to. The mean arrival is the mean clock arrival at the
block's registers, which Table 2 bounds for the present routed design.

.. table:: Table 7. Port budgets

   ============================  ========  ======================================  ==========================
   Ports                         Clock     Budget                                  Referred to
   ============================  ========  ======================================  ==========================
   rx_i, rx_q, cp_i, cp_q,       clk_smp   valid 7.3 ns after the rising edge,     clk_smp edge at the block
   smp_valid                               held 1.0 ns after it                    pin
   res_valid, res_i, res_q       clk_smp   output delay 6.5 ns, 0 ns minimum       mean clk_smp arrival
   sts_*                         clk_core  output delay 5.5 ns, 0 ns minimum       mean clk_core arrival
   cfg_sdi, cfg_shift,           clk_cfg   input delay 50 ns, 0 ns minimum         mean clk_cfg arrival
   cfg_update, cfg_capture
   cfg_sdo                       clk_cfg   output delay 50 ns, 0 ns minimum        mean clk_cfg arrival
   scan_in                       scan_clk  valid 10 ns after the falling edge,     scan_clk pin
                                           held to 10 ns after the next one
   scan_out                      scan_clk  strobed 5 ns before the rising edge     scan_clk pin
   rst_*, test_dom_sel           none      asynchronous, bounded inside
   ============================  ========  ======================================  ==========================

The sample inputs count from the clk_smp pin, because the transceiver
interface forwards clk_smp with the data. The chip must route clk_smp and
the sample bits to the block with matched delays, so that the window of
7.3 ns and 1.0 ns holds at the block pins. Inside, the block delays each
sample input by about the clk_smp insertion delay less 0.95 ns, to meet
hold against the clock tree inside.

The residue, status and ring budgets count from the mean arrival, so the
chip must clock the registers on the other side with the same latency as
the block's mean arrival. The block keeps 16.276 - 6.5 - 0.488 = 9.29 ns
for clock-to-output and the route to a residue pin, and 12.195 - 5.5 -
0.366 = 6.33 ns to a status pin. The chip has the 6.5 ns and 5.5 ns for
its route and setup.

Every output comes from a register, and no path runs through the block
from an input to an output. The constraints assume that each input is
driven by sky130_fd_sc_hd__buf_4 and that each output drives 10 fF. The
transition limit is 0.5 ns.

6 Pins
======

The pins lie on three edges, as Table 8 gives. Pins on the north and south
edges are on met2, and pins on the west edge on met3. The placed DEF holds
their exact positions.

.. table:: Table 8. Pin sides

   =====  ==================================================  ================================================
   Edge   Pins                                                Place
   =====  ==================================================  ================================================
   south  rx_i, rx_q, cp_i, cp_q, smp_valid                   along the sample domain, from 2,470 um east of
                                                              the west core edge to 20 um short of the east
                                                              core edge
   south  clk_smp                                             half way between the west edge of the sample
                                                              domain and the clock pin of the delay RAM
   north  res_valid, res_i, res_q                             along the sample domain, west of the delay RAM
   north  sts_*                                               west column, 10 to 190 um from the west core edge
   west   clk_core                                            mid-height
   west   clk_cfg, scan_clk, scan_en, scan_in, scan_out,      spread along the edge
          test_mode, test_dom_sel, rst_*, cfg_*
   =====  ==================================================  ================================================

Signals use met1 to met4, and the grid uses met4 and met5. The SRAMs keep
a strip of 10 um free of cells between their outer edges and the die edge,
for the ties of their second port.

7 Power
=======

The block has one supply pair, vccd1 and vssd1, named as the SRAM names its
supply pins. The cell pins VPWR and VPB connect to vccd1, and VGND and VNB
to vssd1. There is no separate well bias.

The grid has met1 rails of 0.48 um on the cell rows, met4 vertical straps
of 1.6 um at a pitch of 27.14 um and met5 horizontal straps of 1.6 um at a
pitch of 27.2 um. The cell straps stop at the SRAMs, and the met5 straps
cross each SRAM and drop onto its met4 rings. The straps run out to the
die edge on all four sides, where the chip grid continues them. A feed
point sits on the centre line of each strap end, 1 um inside the die edge,
met4 on the north and south edges and met5 on the west and east edges. The
grid stage writes these points to signoff/tsunami_lct.power.toml, and the
drop analysis takes them as ideal sources, so the chip must connect each
strap end.

The power estimate assumes 4 mW for each SRAM, 36 mW for the nine, and 30
to 50 mW for the logic, about 37 to 48 mA at 1.8 V. The block holds its
static drop within 3% of the supply on each rail. That is the block's
share, and the drop of the chip grid up to the feed points adds to it.

8 Hand-off views
================

The Makefile builds the stages and views of Table 9. Each stage is redone
when the content of its inputs changes, and its results go under build/.
The target views builds the copy of the final DEF and every view from gds
to sdc, all in build/final/.

.. table:: Table 9. Stages and views

   ==============  ================================================  ============================================
   Target          Writes                                            Contents
   ==============  ================================================  ============================================
   synth           build/synth/tsunami_lct.v                         flat gate netlist at ss, before scan
   floorplan       build/floorplan/tsunami_lct.def,                  outline, macros, pins, taps, scan flops,
                   build/pdn/tsunami_lct.odb,                        grid and its feed points
                   signoff/tsunami_lct.power.toml
   place           build/place/tsunami_lct.def, tsunami_lct.v,       placed design with stitched scan chains,
                   scan_chains.txt                                   checked in every mode
   cts             build/cts/tsunami_lct.def, clock_tree.txt         clock trees, with skew and insertion per
                                                                     domain, mode and corner
   route           build/route/tsunami_lct.def                       routed design on met1 to met4
   eco             build/eco/tsunami_lct.def, tsunami_lct.v,         routed design after the scripted ECO, with
                   tsunami_lct.slow.spef, tsunami_lct.fast.spef      parasitics at both corners
   clock_check     clock_tree.txt beside the checked DEF             skew and insertion table of a finished DEF
   views           build/final/tsunami_lct.def                       copy of the ECO DEF, and the views gds to sdc
   gds             build/final/tsunami_lct.gds                       layout stream with the cell and SRAM layouts
   lef             build/final/tsunami_lct.lef                       abstract of the block
   liberty         build/final/tsunami_lct_slow.lib,                 timing models at ss, 1.60 V, 100 C and at
                   tsunami_lct_fast.lib                              ff, 1.95 V, -40 C, from the func constraints
   netlist         build/final/tsunami_lct.v                         netlist of the ECO design, with scan
   spef            build/final/tsunami_lct.slow.spef,                parasitics at both corners
                   tsunami_lct.fast.spef
   sdc             build/final/sdc/                                  copies of the mode constraints
   picture         doc/placed.png                                    picture of the placed design
   routed_picture  doc/routed.png                                    picture of the routed design
   ==============  ================================================  ============================================

At this revision every view of Table 9 has been built from the routed
design after the ECO.

The constraints are sources, which the sdc target copies. func.sdc,
shift.sdc and capture.sdc give the three modes, each with a reason for each
exception. All three source common.sdc of the same folder, and func.sdc and
capture.sdc also crossings.sdc. The Liberty models are timed from copies
of these files without their port drivers.

The targets occ-sim and scan-sim simulate the placed netlist. The first
takes each OCC through shift, capture and back to shift, with scan_en
falling in both phases of the functional clock, and checks for two
full-width pulses per capture and no runt. The second shifts a pattern
through every chain. Each has a companion target that shows the check
failing on a faulty copy of the netlist. The targets early, bench and
signoff run the sign-off command and write reports.

9 Known limits
==============

* The SRAM Liberty has a typical corner only (1.8 V, 25 C). Sign-off
  derates the SRAM delays by 10% both ways at every corner. Every figure
  that rests on that view is an estimate: the SRAM read and capture paths
  of the histories and the delay RAM, the hold at ff on those paths, the
  4 mW per SRAM and the static drop.
* The Liberty limits the SRAM address and write mask inputs to a
  transition of 0.04 ns, which no kit cell meets. The design holds them to
  0.5 ns, and the sign-off configuration lists these pins.
* The Liberty models leave out the path exceptions that name their end
  points or a through point, among them the bounds between clock domains,
  so they can be tighter than the block.
* The logic power of 30 to 50 mW is an estimate, not an analysis with
  activity.
* Table 2 holds for the present routed design only. The clock_tree.txt
  table of each layout stage gives the skew and insertion in each mode and
  corner.
* func.sdc sources the helper of the sign-off installation
  (/opt/signoff/sdc.tcl) for the mean clock arrival, so the SDC is not
  yet self-contained for a chip flow.
* The RTL ties scan_out low. The equivalence check leaves scan_out out on
  both sides, and scan behaviour exists only in the placed netlist.
* The FIFO storage and the SRAM contents have no reset. Words that are not
  yet written are masked and do not reach an output.
* The block is built with CANCEL_TAPS = 8.
