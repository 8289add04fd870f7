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
   clk_core  82 or      chip clock generator             west edge, mid-height        u_occ_core     3.5 ns
             100 MHz
   clk_smp   61.44 MHz  transceiver interface, with the  south edge, in the sample    u_occ_smp      3.0 ns
                        samples                          domain
   clk_cfg   10 MHz     master of the register ring      west edge                    u_cfg_clk_mux
   scan_clk  20 MHz     test controller, shift only      west edge                    OCC muxes,
                                                                                      u_cfg_clk_mux
   ========  =========  ===============================  ===========================  =============  =========

One layout serves two grades of clk_core, 82 MHz and 100 MHz, and it is
signed off at each. A chip team selects a grade by the clock that its
generator gives clk_core and takes the constraints of that grade, as
Table 1b gives. The netlist, DEF, GDS, LEF and timing models are the same
for both. The project's SDCs select the grade by CLK_CORE_PERIOD (12.195
or 10.0), which must be set in the Tcl session or the environment before
they are read, and they stop without it. The hand-off constraints have
the period written out, one folder for each grade. clk_smp, clk_cfg and
scan_clk, the test protocol, the resets and the port budgets are the same
at both grades. The correlation engine and the estimator take the same
number of clk_core cycles at either grade, so at 100 MHz their results
come in 82% of the time, while the sample rate and the histories stay as
they are.

.. table:: Table 1b. Grades

   =======  ==========  ============  ===============================  ===========================
   Grade    clk_core    Setup         Sign-off configuration           Hand-off constraints
                        uncertainty
   =======  ==========  ============  ===============================  ===========================
   82 MHz   12.195 ns   0.366 ns      signoff/tsunami_lct.toml         constraints/handoff/
   100 MHz  10.0 ns     0.300 ns      signoff/tsunami_lct_100mhz.toml  constraints/handoff_100mhz/
   =======  ==========  ============  ===============================  ===========================

The skew within each domain, SRAM clock pins included, is at most 0.6 ns,
and the insertion caps hold at ss with a 5% late derate on every cell and
wire. Table 2 gives the clock arrival at the sinks of the release 1.4
routed design in func mode, from the pin to the earliest and the latest
sink, as built and with the derate (runs/signoff_release_1_4.rst). The
trees are the same at both grades. With the 5% OCV and the common-path
credit, the worst pair of sinks reads 0.552 ns on clk_core, 0.521 ns on
clk_smp and 0.152 ns on clk_cfg at ss, and 0.499 ns within clk_core in shift
(runs/signoff_release_1_4.rst).

.. table:: Table 2. Clock arrival in the routed design

   ========  ==================  ================  ==================  ===================
   Clock     ss, as built        ss latest,        ff, 1.95 V, -40 C   Skew at ss, as
                                 derated                               built and derated
   ========  ==================  ================  ==================  ===================
   clk_core  2.36 to 2.75 ns     2.88 ns           0.86 to 1.00 ns     0.42 and 0.44 ns
   clk_smp   2.32 to 2.69 ns     2.82 ns           0.85 to 0.96 ns     0.37 and 0.39 ns
   clk_cfg   2.01 to 2.10 ns     2.20 ns           0.73 to 0.77 ns     0.08 and 0.09 ns
   ========  ==================  ================  ==================  ===================

The latest arrival at ss lies within the insertion caps of Table 1, and
the mean arrival that the chip must match for the output budgets of
Section 5 lies within these ranges. The hand-off constraints name the
register whose clock pin stands for it at each corner.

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

clk_cfg may stop between ring commands. It must still run whenever a
domain reset is asserted or released, because the ring sees the domain
resets through synchronizers on clk_cfg and answers each release with a
reload. The age of the status that a capture returns after a stop is
given in the Tsunami-LCT interface, Section 5.3. The fast clocks must run
during their resets, whose minimum lengths count their cycles.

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

3.2 Pins through the test
-------------------------

Table 4 gives the state of every pin from test entry to test exit. The
tester holds the functional inputs still through shift and capture,
because the shift and capture constraints bound them without a clock
relation and cut their hold checks. It holds scan_in low outside shift,
because the func and capture constraints take scan_in as constant 0. In
test mode the reset synchronizers are bypassed and the reset pins reach
their flops directly, so a reset pin that falls clears the chains of its
domain.

.. table:: Table 4. Pins through the test

   ========================================  ====================================================
   Pins                                      State
   ========================================  ====================================================
   test_mode                                 1
   scan_en                                   1 in shift, 0 in capture
   test_dom_sel                              set for each pattern before scan_en falls, and held
                                             until scan_en has risen again
   scan_clk                                  20 MHz in shift, low at all other times
   scan_in                                   driven in shift, low at all other times
   clk_core, clk_smp                         running at 82 MHz and 61.44 MHz
   clk_cfg                                   low, but for the two tester pulses of a capture
                                             with test_dom_sel 00
   rst_core_n, rst_smp_n, rst_cfg_n          high, unless a pattern controls them
   rx_i, rx_q, cp_i, cp_q, smp_valid,        held at a constant value
   cfg_sdi, cfg_shift, cfg_update,
   cfg_capture
   ========================================  ====================================================

3.3 Test protocol
-----------------

The protocol follows the clock controllers of the Tsunami-LCT block
specification, Section 2.3, and the shift timing of its Section 10. Each
OCC is a latch clock gate without test enable, followed by a clock mux. The
mux passes scan_clk while test_mode and scan_en are both 1, and the gated
functional clock otherwise. scan_en holds the pulse counter of each OCC and
its two-flop synchronizer in reset. All times are at the block pins.

The test is entered as follows.

1. The resets are released, clk_core and clk_smp run, scan_clk and clk_cfg
   are low, and test_dom_sel is set to 11.
2. test_mode rises. No OCC is selected, so each gate closes at the next low
   phase of its clock and the gated clocks stop low. The reset
   synchronizers are bypassed from here on.
3. At least one clk_smp period (16.3 ns) later, scan_en rises. The clock
   muxes then switch between two inputs that are both low.

Each pattern then runs as follows.

4. The chains are loaded with scan_en at 1, at the shift timing of
   Section 3.4. test_dom_sel is set for the pattern (Table 5) during the
   load.
5. scan_clk stops low at least one clk_smp period before scan_en falls.
   clk_cfg is low at that point as well.
6. scan_en falls while clk_core and clk_smp run, at any phase of either.
   The selected OCC gives its launch pulse at the 3rd rising edge of its
   functional clock after the fall, or at the 4th when the fall comes too
   close before the 1st edge for the synchronizer to take it there. The
   capture pulse follows at the next rising edge. Both pulses have the full
   width of the functional clock.
7. With test_dom_sel at 00 the tester gives the launch and capture pulses
   on clk_cfg instead. The first rises at least 12.2 ns after the fall of
   scan_en, each is high for 50 ns at the 100 ns period, and clk_cfg stays
   low after the second.
8. scan_en stays low for at least 8 periods of the selected functional
   clock, and in a capture with test_dom_sel 00 until the second clk_cfg
   pulse has fallen.
9. scan_en rises while scan_clk and clk_cfg are low, and scan_clk stays low
   for at least one clk_smp period after the rise. The chains are then
   unloaded while the next pattern is loaded.

The test is left as follows.

10. After the last unload, scan_clk stops low and test_dom_sel is set to
    11. scan_en falls, and at least one clk_smp period later test_mode
    falls. The OCC gates then open at the next low phase of their clocks.
11. The flops hold scan data, so the domains are reset as Section 4 gives
    before the block is used.

Table 5 gives the pulses of each value of test_dom_sel.

.. table:: Table 5. Capture domain

   ============  ==============================================================
   test_dom_sel  Capture pulses
   ============  ==============================================================
   00            none from either OCC, the ring captures on tester pulses of
                 clk_cfg
   01            one launch and one capture pulse of clk_core from u_occ_core
   10            one launch and one capture pulse of clk_smp from u_occ_smp
   11            none
   ============  ==============================================================

The tester cannot tell whether the 3rd or the 4th edge launches, so it
waits for both. Table 6 gives the times from the fall of scan_en to the
rising edges of the two pulses at the clock pin, and the shortest time for
which scan_en stays low.

.. table:: Table 6. Capture pulses after the fall of scan_en

   ========  =========  ===============  ===============  ===============
   Clock     Period     Launch pulse     Capture pulse    scan_en low for
   ========  =========  ===============  ===============  ===============
   clk_core  12.195 ns  24.4 to 48.8 ns  36.6 to 61.0 ns  97.6 ns
   clk_smp   16.276 ns  32.6 to 65.1 ns  48.8 to 81.4 ns  130.2 ns
   ========  =========  ===============  ===============  ===============

The edges are counted at the pins. At ss, the scan_en tree reaches the
synchronizer of u_occ_smp 6.9 ns after the pin, 4.2 ns later than clk_smp
does, so a fall less than about 4.6 ns ahead of a clk_smp edge at the pins
is taken at the next edge, which the 4th edge covers. For u_occ_core,
scan_en and clk_core arrive within 0.5 ns of each other. The 12.2 ns of
step 7 is one clk_core period, which covers the 12 ns within which the
capture constraints settle every scan enable after the fall.

Because scan_clk is low at each scan_en edge, and the OCC gates are closed
there, the OCC muxes switch only while both inputs are low. The clk_cfg mux
has no gate ahead of it, so clk_cfg must also be low at each scan_en edge,
and low through the capture of all patterns other than 00, to avoid a
runt clock at the ring.

3.4 Shift timing
----------------

Table 7 gives the shift timing at the block pins.

.. table:: Table 7. Shift timing

   ========  ============================================================
   Pin       Timing
   ========  ============================================================
   scan_clk  20 MHz, 50 ns period, 25 ns high
   scan_in   changes 10 ns after the falling edge of scan_clk, and holds
             to 10 ns after the next falling edge
   scan_out  strobed by the tester 5 ns before the rising edge of scan_clk
   ========  ============================================================

scan_clk reaches the scan flops about 5 ns after its pin at ss, so scan_in
may change after the rising edge at the pin, and a setup time at scan_in
is negative. Table 8 gives the worst arcs of all eight scan inputs and
outputs from flat timing of the routed block in shift mode, and the
margins that they leave at the timing of Table 7. The chip's own delays on
scan_clk, scan_in and scan_out come out of these margins.

.. table:: Table 8. Scan pin arcs and margins

   ==========================  ========  ========  ===========  ===========
   Arc                         ss        ff        Margin, ss   Margin, ff
   ==========================  ========  ========  ===========  ===========
   scan_in setup, largest      -0.59 ns  -0.39 ns  15.6 ns      15.4 ns
   scan_in hold, largest       4.45 ns   1.71 ns   30.5 ns      33.3 ns
   scan_out delay, largest     10.54 ns  3.71 ns   34.5 ns      41.3 ns
   scan_out delay, smallest    6.03 ns   2.19 ns   11.0 ns      7.2 ns
   ==========================  ========  ========  ===========  ===========

The scan_out delays count from the rising edge of scan_clk at the pin. The
margins are 15 ns less the setup time, 35 ns less the hold time, 45 ns
less the largest delay, and 5 ns plus the smallest delay.

3.5 Scan chains
---------------

Eight chains run from scan_in[7:0] to scan_out[7:0]. Each holds flops of
one clock domain only, so no lockup latch is needed, and the chains of one
domain are balanced within 10%. The pulse counters and synchronizers of
the OCCs are the only flops outside the chains, and no chain ends on the
first stage of a synchronizer. The chains are stitched by location after
the first global placement. Each domain gets one chain, and each further
chain goes to the domain whose chains are then longest.

The chain map, build/final/tsunami_lct.chains, is traced from the hand-off
netlist by flow/chain_map.py (target chains). It gives for each chain its
scan_in and scan_out ports, its clock, its length and its scan cells by
instance name, in order from scan_in to scan_out. The trace passes the
buffers between scan cells, 390 in the present netlist, and fails on a
scan input that is not driven by the previous cell's Q, a fork, a loop, a
chain that does not reach its own scan_out, a scan cell on no chain, a
chain of two clocks and a scan enable that does not come from scan_en. No
map is written then. Table 9 gives the chains of the present netlist.

.. table:: Table 9. Scan chains

   ======  ========  ==========  ===========================
   Chains  Clock     Flops       Ports
   ======  ========  ==========  ===========================
   0       clk_cfg   458         scan_in[0], scan_out[0]
   1 to 4  clk_core  718 to 719  scan_in[4:1], scan_out[4:1]
   5 to 7  clk_smp   924         scan_in[7:5], scan_out[7:5]
   ======  ========  ==========  ===========================

A load takes as many scan_clk cycles as the longest chain holds flops,
924 cycles or 46.2 us at 20 MHz. The RTL ties scan_out low, so the chains
exist only from the placed netlist on.

The shift simulation (target scan-sim) runs on the hand-off netlist and
takes the chains, their ports, lengths and the order of their cells from
the chain map. It shifts a random pattern through every chain at the
timing of Table 7, compares scan_out with the bits sent one chain length
earlier, and checks in front of every rising edge that each cell holds the
bit that its place in the map calls for. Section 8.5 names the targets
that show both checks failing on faulty inputs.

4 Resets
========

The three resets are active low, asserted asynchronously and released
through a two-flop synchronizer of their own domain. A domain takes its
first active edge at the 3rd rising edge of its clock after the pin rises.
Table 10 gives the minimum lengths, with the clocks running.

.. table:: Table 10. Reset lengths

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

Each release of rst_smp_n sets a new decimation phase, and the PSS peak
of an SSB depends on that phase. In the testbench's measurement one SSB
peaked between 388 and 526 over the 8 phases, a loss of up to 26% (up to
28% at other points of the stimulus), and burst to burst the peak moves
by up to 5% more (Tsunami-LCT block specification, Section 4.5). A
controller that must lock again after any restart of the sample domain
sets pss_threshold at no more than 0.70 times the peak that the weakest
SSB to be found gives at its best phase, and above the largest peak of
noise and of other carriers. For the SSB of that measurement this is 368
or less. The testbench's threshold of 440 misses that SSB at phases 2, 3
and 4, and its decimation phase check expects exactly that.

5 Port budgets
==============

Table 11 gives the budget of each interface in func mode and the point that
it is referred to. The mean arrival is the mean clock arrival at the
block's registers, which Table 2 bounds for the present routed design.

.. table:: Table 11. Port budgets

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
the block's mean arrival. The hand-off constraints give it as the clock
pin of the register nearest the mean (Section 8.2). The block keeps
16.276 - 6.5 - 0.488 = 9.29 ns for clock-to-output and the route to a
residue pin, and 12.195 - 5.5 - 0.366 = 6.33 ns to a status pin. The chip
has the 6.5 ns and 5.5 ns for its route and setup.

Every output comes from a register, and no path runs through the block
from an input to an output. The constraints assume that each input is
driven by sky130_fd_sc_hd__buf_4 and that each output drives 10 fF. The
transition limit is 0.5 ns.

6 Pins
======

The pins lie on three edges, as Table 12 gives. Pins on the north and south
edges are on met2, and pins on the west edge on met3. The placed DEF holds
their exact positions.

.. table:: Table 12. Pin sides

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

7.1 Supply and grid
-------------------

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

7.2 Power at the workload
-------------------------

The sign-off computes the power of the final netlist with its extracted
parasitics in func mode at tt, 1.80 V, 25 C. The activity of every pin
comes from the testbench run ``workload`` (seed 1) on the final netlist,
simulated without cell delays for 2.573 ms with clk_core at 82 MHz, clk_smp
at 61.44 MHz and clk_cfg at 10 MHz. The run powers the block up, programs
the ring, runs for 140 us with search off, then searches and locks, resets
the sample domain alone for 100 us while locked and locks again. The toggle
counts are averaged over the whole run, power-up and that reset included,
and cover every one of the 160,482 pins.

Table 13 gives the power and the supply current from the whole sign-off of
release 1.5 at both grades (runs/signoff_release_1_5.rst), beside those of
release 1.3 (commit c9ff627). The current is the power at the 1.80 V of
that corner, and it flows in vccd1 and out of vssd1. The 82 MHz figures
equal those of release 1.4 within 0.01 mW.

.. table:: Table 13. Power, current and drop at the workload

   ===========================  ==================  ===============  ==================  ==================
   Figure                       Release 1.5,        Current          Release 1.5,        Release 1.3,
                                82 MHz                               100 MHz             82 MHz
   ===========================  ==================  ===============  ==================  ==================
   SRAMs, all nine              49.9 mW             27.7 mA          52.6 mW             49.9 mW
   Delay RAM                    5.19 mW             2.88 mA          -                   5.19 mW
   History bank, each of eight  5.58 to 5.59 mW     3.10 to 3.11 mA  -                   5.58 to 5.59 mW
   Clock network                11.3 mW             6.3 mA           12.5 mW             12.0 mW
   Registers                    15.9 mW             8.8 mA           17.5 mW             15.9 mW
   Combinational logic          16.7 mW             9.3 mA           17.0 mW             16.9 mW
   Logic                        43.8 mW             24.4 mA          47.0 mW             44.8 mW
   Block                        93.7 mW             52.1 mA          99.6 mW, 55.3 mA    94.7 mW
   Static drop, vccd1           4.38 mV, 0.24%                       4.93 mV, 0.27%      4.53 mV, 0.25%
   Static drop, vssd1           4.33 mV, 0.24%                       4.88 mV, 0.27%      4.41 mV, 0.24%
   ===========================  ==================  ===============  ==================  ==================

The clock network holds the tree buffers and inverters, the 79 clock
gates, the OCC gates and muxes, and the delay buffers of the clock balance
(32 buffers). By clock domain the logic takes 16.4 mW on clk_core,
27.1 mW on clk_smp and 0.3 mW on clk_cfg at 82 MHz, the trees included,
from the project's power split (make power_split), whose total lies
within 0.1% of the sign-off's. The 52 spare flip-flops, whose clock pins
hang on the free trees, take 0.13 mW, and the spare gates, whose inputs are
tied, none. Leakage at this corner is 0.09 mW, nearly all of it in the
SRAMs.

At 100 MHz the workload run is the same scenario as at 82 MHz, with
clk_core at 10.0 ns. The sign-off's figure of 99.6 mW lies 0.1 mW above
the project's own estimate of release 1.4 (runs/power_100mhz.rst). A
chip team that takes the 100 MHz grade should budget the block at about
100 mW and 56 mA at tt.

The SRAM figure is not a measurement of the macro. The SRAM Liberty gives
1.19 mW for the delay RAM and 1.58 to 1.59 mW for each history bank at the
workload's activity, 13.9 mW in all. The block limits add 4.0 mW to each
SRAM, the allowance of the specification, which makes 36.0 mW of the
49.9 mW. The 5.5 mW per SRAM is therefore the allowance plus the
Liberty's own figure, and both are estimates (Section 9).

The figure leaves out what the workload does not exercise. Glitches are not
counted, because the simulation has no cell delays. test_mode, scan_en and
scan_clk stay low, so the power of scan shift and capture is not known.
The corner is tt only, so there is no figure at ss or ff and no leakage at
100 C. The input samples and the ring traffic are those of the testbench,
and other signals give other activity.

7.3 Static drop
---------------

The block holds its static drop within 3% of the supply, 54 mV, on each
rail. That is the block's share, and the drop of the chip grid up to the
feed points adds to it.

The drop check of the sign-off takes every instance at its power of
Table 13, each SRAM at its Liberty figure plus the 4.0 mW allowance, and
the feed points as ideal sources at 1.80 V. Its drop of release 1.4 at
82 MHz therefore rests on the whole 93.7 mW and needs no scaling from the
4 mW per SRAM of the plan. The worst points lie in the channel between
the history banks, at a clk_core tap (clock_tap_u_occ_core_10) at
x 1,299 um, y 547 um on vccd1 and y 544 um on vssd1. The drop fell from
5.28 mV in release 1.2 and 4.53 mV in release 1.3 with the current. At
100 MHz the sign-off reads 4.93 mV at the same point, 13% above 82 MHz,
where the block draws 6% and its logic 7% more current. Why the drop at
that point grows faster than the current was not examined.

The static drop of a resistive grid is linear in the load currents, and
each load current only adds to the drop at every node. Currents at most k
times those of the workload therefore give at most k times the drop, and
the 3% limit would be reached at about 12 times the workload current
(54 mV against 4.38 mV). That factor is scaled from the release 1.4 run
at 82 MHz and was not run itself. The estimate of the drop in the Tsunami-LCT block
specification, Section 12.2, takes the currents of release 1.2 and gives
5.4 mV.

8 Hand-off views
================

8.1 Stages and views
--------------------

The Makefile builds the stages of Table 14 and the views of Table 15. Each
stage is redone when the content of its inputs changes, and its results go
under build/.

.. table:: Table 14. Stages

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
   metal_eco       build/NAME/final/tsunami_lct.def,                 a patch of the RTL laid onto free spare cells
                   tsunami_lct.gds                                   of a finished layout (Section 8.6)
   picture         doc/placed.png                                    picture of the placed design
   routed_picture  doc/routed.png                                    picture of the routed design
   ==============  ================================================  ============================================

The target views builds every view of Table 15 into build/final/ from the
design after the ECO. The table gives the target of each view and the run
that last built it. The release run is the ``make signoff`` of the record
Sign-off of release 1.0, Section 1, which built every view of the table
anew from a clean checkout. The hand-off run is that of the record
Stand-alone hand-off constraints of tsunami_lct, Section 4, on the
release 1.2 layout.

.. table:: Table 15. Hand-off views

   ====================  =============================================  ===========  ===========
   View                  File in build/final/                           Target       Last run
   ====================  =============================================  ===========  ===========
   Layout                tsunami_lct.gds, with the cell and SRAM        gds          release run
                         layouts
   Final DEF             tsunami_lct.def, a copy of the ECO DEF         views        release run
   Abstract              tsunami_lct.lef                                lef          release run
   Timing models, func   tsunami_lct_func_slow.lib,                     liberty      release run
                         tsunami_lct_func_fast.lib
   Timing models, shift  tsunami_lct_shift_slow.lib,                    liberty      release run
                         tsunami_lct_shift_fast.lib
   Netlist with scan     tsunami_lct.v                                  netlist      release run
   Chain map             tsunami_lct.chains                             chains       release run
   Parasitics            tsunami_lct.slow.spef, tsunami_lct.fast.spef   spef         release run
   Mode constraints      sdc/func.sdc, sdc/shift.sdc, sdc/capture.sdc,  sdc          release run
                         with sdc/common.sdc and sdc/crossings.sdc
   Hand-off constraints  sdc/handoff/func_slow.sdc,                     handoff_sdc  hand-off run
                         sdc/handoff/func_fast.sdc,
                         sdc/handoff/shift.sdc,
                         sdc/handoff/capture.sdc
   ====================  =============================================  ===========  ===========

The slow files are at ss, 1.60 V, 100 C with maximum RC, and the fast files
at ff, 1.95 V, -40 C with minimum RC.

8.2 Constraints
---------------

func.sdc, shift.sdc and capture.sdc give the three modes. All three source
grade.sdc and common.sdc of the same folder, and func.sdc and capture.sdc
also crossings.sdc, so the six files travel together. grade.sdc takes
clk_core's period from CLK_CORE_PERIOD, which the chip flow must set to
12.195 or 10.0 before it reads a mode, and it stops without it. Each path exception
stands in a paragraph whose comment gives its reason, 32 in the five
files at this revision. The sign-off's exceptions check judges that every
exception has its reason and matches real paths.

func.sdc takes the mean clock arrival of clk_smp, clk_core and clk_cfg
from a helper of the sign-off installation, which returns the clock pin of
the register nearest the mean as a reference pin. The chip flow reads the
hand-off constraints of Table 15 instead, which need no other file and
have the grade's period written out: constraints/handoff/ for 82 MHz and
constraints/handoff_100mhz/ for 100 MHz. Each
holds its mode with common.sdc and crossings.sdc inlined and every helper
call replaced by its result, and each names the layout and parasitics
that it was evaluated on. The helper picks other registers at ss and ff,
so func has a file for each corner, func_slow.sdc for ss and
func_fast.sdc for ff. shift.sdc and capture.sdc call no helper and hold
at both corners.

The target handoff_sdc writes them into build/final/sdc/handoff/, one
session a mode and corner on the final DEF and SPEF
(flow/handoff_arrivals.tcl, flow/handoff_sdc.py). The committed copies
in constraints/handoff/ are renewed from the build by
``make handoff_update`` for each new layout. The target handoff_compare
times the final layout flat in each mode at ss and ff, once under the
project's SDC and once under the hand-off file, and fails unless every
timed endpoint keeps its setup and hold slack and the committed copies
equal the build's. It takes about 3 minutes with four sessions at a
time and is not part of CI, and ``make signoff`` runs it among its own
checks. On the release 1.2 layout all six pairs agree (the record
Stand-alone hand-off constraints of tsunami_lct, Section 4).

8.3 Timing models
-----------------

The timing models are written by the router from the routed design and its
parasitics, one mode and one corner in each session, so that no corner's
delays reach another's model. They are timed from copies of the mode SDCs
without set_driving_cell, so that no port driver is counted into an arc.

Models are kept for func and for shift, each at ss and at ff. func gives
the budgets of Section 5. shift gives scan_in and scan_out against
scan_clk, which the chip needs to close its scan paths to the tester
(Section 3.4), and the hold of scan_in at ff. Capture has no model. Its
launch and capture pulses pass the same OCC gates and muxes as in func, at
the func periods and with full width, so the func models hold for a path
across the block edge in capture. Every other pin is held by the tester in
capture or strobed by no one, and the fall of scan_en is taken through the
OCC synchronizers inside the block. A capture model written once for this
decision held the clock relations of func, and setup arcs alone for the
held inputs and for scan_en.

A Liberty model holds no path exception. The router keeps an exception
that names only its start point (-from) in that it leaves out the hold
arcs that the exception cuts. It leaves out every exception with -through
or -to, and notes this in the log of each model. Table 16 lists the
exceptions of each mode by kind and what the models make of them.

.. table:: Table 16. Path exceptions in the models

   ======  ==================================================  ======================================================
   Model   Exceptions                                          In the model
   ======  ==================================================  ======================================================
   func    6 bounds between clocks (-from and -to a clock)     left out, and since they bound paths inside the
                                                               block only, no port arc changes
   func    6 hold cuts between clocks                          left out, as the bounds
   func    bound and hold cut to scan_out (-to)                left out, so scan_out keeps its latest and earliest
                                                               clock to output arcs from its chain's clock
   func    bounds and hold cuts from rst_core_n, rst_smp_n,    setup arcs without the 10 ns bound, and no hold
           rst_cfg_n and test_dom_sel (-from)                  arcs
   shift   bound and hold cut to res_*, sts_* and cfg_sdo      left out, so these outputs keep their earliest clock
           (-to)                                               to output arcs from scan_clk
   shift   bounds and hold cuts from the functional inputs,    setup arcs without the 10 ns bound, and no hold
           the resets and test_dom_sel (-from)                 arcs
   ======  ==================================================  ======================================================

The chip must therefore carry the 10 ns bounds from rst_core_n,
rst_smp_n, rst_cfg_n and test_dom_sel, and in shift from the functional
inputs, into its own constraints. Without false paths to scan_out in func
and to the functional outputs in shift, the models are too tight there,
because the chip then times hold checks that the block does not need.

The models hold the 5% OCV derate of the constraints in their setup and
hold arcs, but not in their clock to output arcs. The chip must therefore
derate the block's cell delays by 5% both ways, as it does its own cells.
Read without that derate, the clock to output arcs were optimistic by up
to 0.51 ns in shift at ss and 0.39 ns in func at ss.

The router gives no slew to a net that case analysis holds, and leaves
the arc of a held input out of the slew at the cell's output. OpenSTA
counts both. The model script therefore gives each output behind a held
input the slew that the router finds with the mode's case analysis
lifted, where that slew is the worse one, so that the models agree with
OpenSTA at the chip. Without it the shift model at ss was 11 ps
optimistic on the setup of test_dom_sel[0] to clk_smp (3.507 ns against
3.518 ns flat), at the enable of the sample OCC gate. Such a slew is
fixed, but every table that it moved shifted by the same amount at all of
its points.

8.4 Model comparison
--------------------

The target model_compare times the port arcs of each model and of the flat
routed block in the same mode and corner with OpenSTA
(tests/timing/model_arcs.tcl), and compares them
(tests/timing/model_compare.py). The flat block is the hand-off netlist
with its parasitics under the whole mode SDC less its port delays. The
model is read alone in a wrapper, with the 5% derate on its cell delays.
Each input starts at the rising edge of each clock in turn, with no delay,
no transition and no uncertainty, and each output ends there with no
delay and the 10 fF load.

An arc is the setup or hold time at an input against the clock edge at
the clock pin, or the delay from that edge to an output. A model arc is
optimistic where it is smaller than the flat one for setup, hold and the
latest output, and larger for the earliest output. The comparison fails
where a model arc is optimistic by more than 10 ps, or where flat timing
checks an arc that the model lacks. Table 17 gives the largest differences
from the comparison run of the record First hand-off views of tsunami_lct,
Section 3.

.. table:: Table 17. Model arcs against flat timing

   ==========  ===============  ====  ==========  =========================  ===========  ======================
   Model       Arc              Arcs  Optimistic  At                         Pessimistic  At
   ==========  ===============  ====  ==========  =========================  ===========  ======================
   func, ss    setup            121   3.8 ps      rst_core_n rise, clk_core  1.5 ps       cfg_update fall
   func, ss    hold             106   1.5 ps      cp_q[10] rise              32.8 ps      cfg_update fall
   func, ss    latest output    166   3.2 ps      scan_out[5] rise           5.7 ps       sts_ssb_pos[16] rise
   func, ss    earliest output  150   4.2 ps      sts_loop_valid rise        none
   func, ff    setup            121   0.2 ps      cfg_capture rise           0.6 ps       test_dom_sel[1] rise
   func, ff    hold             106   0.4 ps      cp_i[3] rise               9.5 ps       cfg_update fall
   func, ff    latest output    166   0.3 ps      scan_out[4] rise           2.1 ps       sts_loop_valid rise
   func, ff    earliest output  150   0.3 ps      res_i[9] fall              1.2 ps       sts_tdd_dl fall
   shift, ss   setup            136   4.3 ps      scan_in[3] fall            1.5 ps       cfg_update fall
   shift, ss   hold             16    0.7 ps      scan_in[6] fall            1.9 ps       scan_in[3] fall
   shift, ss   latest output    166   3.4 ps      scan_out[5] rise           6.9 ps       sts_ssb_pos[10] fall
   shift, ss   earliest output  16    3.6 ps      scan_out[6] fall           0.3 ps       scan_out[0] fall
   shift, ff   setup            136   0.5 ps      test_dom_sel[1] rise,      0.8 ps       rx_i[8] rise
                                                  clk_core
   shift, ff   hold             16    0.6 ps      scan_in[6] rise            0.2 ps       scan_in[3] rise
   shift, ff   latest output    166   0.4 ps      scan_out[4] rise           2.8 ps       sts_ssb_pos[16] rise
   shift, ff   earliest output  16    0.1 ps      scan_out[2] fall           1.2 ps       scan_out[4] rise
   ==========  ===============  ====  ==========  =========================  ===========  ======================

Every model is optimistic somewhere. The largest amount is 4.3 ps, at the
setup of scan_in[3] in shift at ss, and in func at ss every earliest
output arc is optimistic, by 0.4 to 4.2 ps. These lie within the 10 ps
of the comparison, but a chip that closes hold at these outputs with less
than 5 ps to spare can miss where the model shows none. No model lacks an
arc that flat timing checks. The models alone have the earliest output
arcs of scan_out in func and of the functional outputs in shift, as
Table 16 explains.

8.5 Checks of the views
-----------------------

Each check of the views has a target that shows it failing on a faulty
input, as Table 18 gives.

.. table:: Table 18. Checks of the views

   ===============  ====================  =====================================================
   Check            Shown failing by      Faulty input
   ===============  ====================  =====================================================
   chains           chains_mutant         netlist copies in which chain 3 is cut, skips a flop
                                          or closes on itself
   scan-sim         scan-sim-mutant       a netlist copy in which chain 3 skips a flop, and a
                                          chain map that lists two flops of chain 3 swapped
   model_compare    model_compare_mutant  func arcs at ss with one input 0.1 ns optimistic and
                                          one hold arc missing
   occ-sim          occ-sim-mutant        a netlist copy with the gate of u_occ_core open
   handoff_compare  handoff_compare       a copy of func_slow.sdc whose clk_smp reference pin
                                          is moved to the latest clk_smp register
   ===============  ====================  =====================================================

occ-sim simulates the placed netlist. It takes each OCC through shift,
capture and back to shift, with scan_en falling in both phases of the
functional clock, and checks for two full-width pulses per capture and no
runt. The targets early, bench and signoff run the sign-off command and
write reports.

8.6 Metal-only changes
----------------------

A late functional fix can be laid onto the spare cells of a finished layout
without touching the base layers. The fix is written as a patch of the RTL
and given to the target metal_eco. It is synthesized from a copy of rtl/ in
a build folder of its own, and only the changed logic is mapped onto free
spare cells and routed. Every cell keeps its master and place, fill
included, and only the changed nets are routed again. The router may move
the wires of neighbouring nets. The stage starts from a layout with the
spare clusters of the placement stage, as release 1.2 is, and the released
layout does not contain the drill of runs/metal_eco_drill.rst.

A chip team uses the stage as follows.

1. The fix is written as a unified diff against rtl/ (paths a/rtl/FILE) and
   kept with the project, as tests/eco/loop_valid.patch is.
2. ``make metal_eco METAL_ECO_PATCH=PATCH METAL_ECO_DIR=build/NAME`` builds
   it. METAL_ECO_START names the layout to change, build/final/tsunami_lct.def
   by default, and METAL_ECO_START_REGISTERS the register record of its
   synthesis.
3. The result is judged by the sign-off with a configuration of its own,
   as signoff/tsunami_lct_drill.toml does for the drill: frozen against the
   start layout with base_layers, placement, pins, pin_order and outline
   kept, equiv against the new synthesis, and slack, DRC, LVS and antennas
   on the new layout.
4. The new GDS changes the layers from the met1 contacts (mcon) upward
   only, and the new netlist and synthesis replace the old ones in the
   hand-off views.

Table 19 gives the steps and what each writes under the build folder.

.. table:: Table 19. Steps of the metal-only ECO

   =========================  ==========================  ===================================================
   Step                       Writes                      Contents
   =========================  ==========================  ===================================================
   Copy and patch             rtl/, rtl/files.f           a copy of rtl/ with the patch applied
   Synthesis                  synth/                      the flow's synthesis of the copy
   Difference and mapping     patch/edits.tcl,            changed and new registers, their cones cut at nets
                              patch/patch.json,           of the start layout, the patch mapped onto spare
                              patch/patch.log             kinds, the spares chosen and the pin edits
   Reconnection and routing   metal/tsunami_lct.def,      spares reconnected and the touched nets routed
                              tsunami_lct.v, SPEF         again with the cells checked unchanged
   GDS                        final/tsunami_lct.def,      the layout for DRC and LVS
                              final/tsunami_lct.gds
   =========================  ==========================  ===================================================

The difference step (flow/eco_patch.py) pairs registers by their RTL names
in the two register records. It finds the registers that are new or whose
next state has changed by simulating both netlists on 2,048 random
patterns with scan_en held at 0. For each such register it walks the cone
of its new next state back from the register until every branch reaches a
net of the start layout that is equal to it. A candidate net must have the
same simulated values and the same register and port support, and ABC's
combinational check must prove it equal. The logic above these nets is
mapped by Yosys and ABC onto the masters of the free spare gates. A new
register takes a free spare flip-flop of its clock domain, with its reset
pin moved from the cluster's tie net to the nearest net that is proved
equal to the new register's reset. The spare gates nearest the changed
registers and the new flip-flops are taken, within 600 um
(METAL_ECO_REACH). The routing step (flow/eco_metal.tcl) moves the spare
pins off their tie nets, removes the wires of every touched net and routes
them again incrementally.

The stage stops with one message and a non-zero exit, before the layout is
changed, in the cases of Table 20. ``make metal_eco_fail`` shows the first
of them on tests/eco/loop_wait.patch, a change that needs a flip-flop with
an asynchronous set.

.. table:: Table 20. Changes that the stage does not make

   ===================================================  ===================================================
   Change                                               Why
   ===================================================  ===================================================
   a new register that is not a rising-edge flop with   the spare flip-flop is dfrtp_1, with an
   an active-low reset, or none (a set, a latch, a      asynchronous active-low reset only
   falling edge)
   a new register behind a clock gate, or on no domain  the spare flip-flops hang on the ungated leaves of
   tree                                                 the three domain trees
   a changed reset of an existing register              only next-state logic is patched
   a change at an output port or an SRAM pin that does  only register inputs are patched
   not pass through a register
   a layout register whose next state does not come     the patch drives the D pin alone
   from D alone, such as a flop with an enable pin
   more spare gates of a kind than are free within      the spare mix of each cluster is fixed: two inv,
   METAL_ECO_REACH, or a patch of over 400 gates        nand2, nor2 and dfrtp, one a21oi, o21ai, mux2, xor2
                                                        and buf
   ===================================================  ===================================================

The stage does not repair timing. No cell can be resized or buffered and no
diode added, so a fix whose new path misses setup or hold, or whose long
new wires break the slew or antenna rules, cannot be closed by routing
alone. The routing step reports slack, slew and antennas, and the sign-off
judges them. A fix on a path with little slack, or one that needs more
logic than the nearby clusters hold, must wait for a new placement. The
equality proofs of the difference step cover the combinational logic
between paired registers only. The sign-off's equivalence check of the
whole netlist against the new synthesis is the judge of the change.

The stage was exercised on one drill, with ``make metal_eco_drill`` on a
layout of the flow with spare clusters (the record Metal-only ECO drill of
tsunami_lct, Sections 3 and 4).
The drill, tests/eco/loop_valid.patch, makes sts_loop_valid wait for the
second loop result after a lock. It took one spare flip-flop and seven
spare gates from two clusters, routed 17 nets again, and passed the
sign-off's frozen, equiv, slack, DRC, LVS and antenna checks. The stage
took 94 s from the patch to the GDS.

9 Known limits
==============

* The SRAM Liberty has a typical corner only (1.8 V, 25 C). Sign-off
  derates the SRAM delays by 10% both ways at every corner. Every figure
  that rests on that view is an estimate: the SRAM read and capture paths
  of the histories and the delay RAM, the hold at ff on those paths, the
  SRAM power and with it the static drop.
* The Liberty limits the SRAM address and write mask inputs to a
  transition of 0.04 ns, which no kit cell meets. The design holds them to
  0.5 ns, and the sign-off configuration lists these pins.
* The Liberty models hold no path exception and no derate in their clock
  to output arcs (Section 8.3). They are optimistic by up to 4.3 ps against
  flat timing (Section 8.4).
* The entry and exit sequences of Section 3.3 follow from the RTL of the
  OCCs and were not simulated.
* The power of Section 7.2 rests on one workload in func mode at tt,
  simulated without cell delays. It holds no glitches, no scan shift or
  capture and no figure at ss or ff, and its SRAM part is the 4.0 mW
  allowance plus the Liberty's figure.
* Table 2 holds for the present routed design only. The clock_tree.txt
  table of each layout stage gives the skew and insertion in each mode and
  corner.
* The hand-off constraints hold the reference pins that the helper picks
  on the router's extraction of the views. The sign-off extracts the
  layout again and picks other registers, which moves the slacks at the
  res_*, sts_* and cfg ports by up to 9.3 ps at ss (the record
  Stand-alone hand-off constraints of tsunami_lct, Section 3). The
  sign-off's tt corner has no hand-off file, and no timer other than
  OpenROAD has read the files.
* The RTL ties scan_out low. The equivalence check leaves scan_out out on
  both sides, and scan behaviour exists only in the placed netlist.
* The FIFO storage and the SRAM contents have no reset. Words that are not
  yet written are masked and do not reach an output.
* The block is built with CANCEL_TAPS = 8.
