.. ===========================================================================
.. specification.rst  Tsunami-LCT block specification
.. ===========================================================================

===============================
Tsunami-LCT block specification
===============================

1 Design
========

Tsunami-LCT is the leakage canceller and donor timing engine of a
network-controlled repeater for one 20 MHz TDD NR carrier. It takes the
donor receive samples and a copy of the samples that the repeater
transmits, removes the repeater's own leakage from the receive path and
forwards the residue. From the residue and the copy it measures the donor
SSB timing, the repeater's loop delay and the TDD switch points for the
repeater controller.

The block is one hardened level, ``tsunami_lct``, laid out flat in
sky130_fd_sc_hd with nine sky130_sram_1kbyte_1rw1r_32x256_8 macros. One
layout is sold in two grades of clk_core, 82 MHz and 100 MHz (Section 2.5).
Each grade is signed off at ss, 1.60 V, 100 C with 5% OCV, and for hold
also at ff, in the func, shift and capture modes.

Sample rates are written as follows throughout: an *input sample* is one
30.72 Msps sample at the pins, a *history sample* is one 3.84 Msps sample
after decimation. Sample counts in the core domain are in history samples.

2 Clocks, modes and resets
==========================

2.1 Clocks
----------

Four clocks enter the block, as Table 1 lists. clk_smp is asynchronous to
clk_core, and clk_cfg is asynchronous to both. No clock is divided inside
the block.

.. table:: Table 1. Clocks

   ========  =====  =========  =========  =============  ==========================================
   Clock     Pin    Frequency  Period     Root           Registers
   ========  =====  =========  =========  =============  ==========================================
   clk_core  west   82 MHz or  12.195 ns  u_occ_core     history, engine, estimator, FIFO read side
                    100 MHz    or 10.0 ns
   clk_smp   south  61.44 MHz  16.276 ns  u_occ_smp      front end, canceller, rotator, decimator,
                                                         FIFO write side
   clk_cfg   west   10 MHz     100 ns     u_cfg_clk_mux  register ring
   scan_clk  west   20 MHz     50 ns      both OCCs and  every scan flop, in shift only
                                          u_cfg_clk_mux
   ========  =====  =========  =========  =============  ==========================================

2.2 Modes
---------

test_mode and scan_en set the mode, as Table 2 shows. test_mode is static.
scan_en falls and rises in every test pattern.

.. table:: Table 2. Modes

   =======  =========  =======  ===========================================================
   Mode     test_mode  scan_en  Clocks at the registers
   =======  =========  =======  ===========================================================
   func     0          0        clk_core, clk_smp, clk_cfg
   shift    1          1        scan_clk at every scan flop, through both OCCs and the
                                clk_cfg mux
   capture  1          0        the domain that test_dom_sel selects (Table 3)
   =======  =========  =======  ===========================================================

test_dom_sel[1:0] selects the capture domain of a pattern, as Table 3 gives.

.. table:: Table 3. Capture domain

   ============  ==============================================================
   test_dom_sel  Capture pulses
   ============  ==============================================================
   00            none from either OCC; the ring captures on tester pulses of clk_cfg
   01            one launch and one capture pulse of clk_core from u_occ_core
   10            one launch and one capture pulse of clk_smp from u_occ_smp
   11            none
   ============  ==============================================================

2.3 On-chip clock controllers
-----------------------------

Each OCC is a clock gate followed by a clock mux. The gate is a latch-based
gate without test enable (sky130_fd_sc_hd__dlclkp), so it stays closed
through shift. The mux passes scan_clk while test_mode and scan_en are both
high, and the gated functional clock otherwise.

In func mode the gate enable is held at 1. In capture mode the enable comes
from a pulse counter on the functional clock. scan_en holds the counter and
its synchronizer in reset. After scan_en falls, a two-flop synchronizer
passes the fall to the counter, which then opens the gate for exactly two
clock cycles, only in the OCC that test_dom_sel selects. The gated clock
thus carries exactly two full-width pulses per capture. The first pulse
starts at the 3rd rising edge of the functional clock after scan_en falls,
or at the 4th when the fall comes too close before the 1st edge to be taken
there. The second pulse follows one period later. These edges are counted
at the synchronizer, which sees the functional clock later than the pin by
the clock's delay up to it (about 3.1 ns for clk_core at ss). Counted at
the pins, the first pulse thus starts at the 2nd, 3rd or 4th rising edge
after the fall of scan_en.

The tester holds scan_clk low for at least one functional clock period
before and after each scan_en edge, and keeps scan_en low for at least 8
functional clock periods in capture. The mux then switches only while both
of its inputs are low.

The clk_cfg mux (u_cfg_clk_mux) passes scan_clk while test_mode and scan_en
are both high, and clk_cfg otherwise, so scan_clk is a shift clock only.

The pulse counters and their synchronizers are the only flops outside the
scan chains.

2.4 Resets
----------

The resets rst_core_n, rst_smp_n and rst_cfg_n are active low, asserted
asynchronously and released through a two-flop reset synchronizer of their
own domain. A domain takes its first active edge on the 3rd rising edge of
its clock after the reset pin rises. In test mode (test_mode = 1) the
synchronizers are bypassed, and the resets come straight from the pins.
Table 4 gives the effect and the minimum length of each reset.

.. table:: Table 4. Resets

   ==========  ===========  ===========================================================
   Reset       Min. length  Effect
   ==========  ===========  ===========================================================
   rst_smp_n   400 ns       Clears the clk_smp domain. smp_valid is ignored and
                            res_valid is low. Clears the FIFO. Restarts the core
                            datapath (Section 7.7). The clk_smp configuration runs on
                            its defaults until the reload of Section 8.4 completes.
   rst_core_n  400 ns       Clears the clk_core domain. The status outputs hold their
                            reset values, and the downlink state seen by the canceller
                            is 0. Clears the FIFO. The clk_core configuration runs on
                            its defaults until the reload completes.
   rst_cfg_n   600 ns       Clears the ring and the status copy to 0 and the staging
                            register to the defaults. clk_core and clk_smp keep their
                            configuration while it is low. After it rises the ring
                            sends its default configuration to both domains.
   ==========  ===========  ===========================================================

The minimum lengths cover the slowest synchronizer that each reset must
cross. The ring takes a domain reset through its own two-flop
synchronizer and drops that domain's request at the 3rd clk_cfg edge after
the reset falls (Section 8.4), up to 300 ns later, so a domain reset must
last 400 ns, which also covers four clk_smp and four clk_core periods and
the release delay. A shorter one can end before the ring has seen it, and
the domain then copies the shadow on its old request. 600 ns is six
clk_cfg periods.

The ring takes its first cfg_shift, cfg_update or cfg_capture on the 3rd
rising clk_cfg edge after rst_cfg_n rises. A command at the 1st or 2nd edge
is ignored.

A domain runs on its default configuration for at most 0.5 us after its
reset is released, provided clk_cfg runs and rst_cfg_n is high.

2.5 Grades
----------

The layout is built to the 100 MHz grade and signed off at both. The
82 MHz grade keeps every target of the earlier releases, and the 100 MHz
grade has the same outline, cells, ports, other clocks, throughput goals,
IR drop and routing layers, with clk_core at 10.0 ns and a setup
uncertainty of 0.30 ns. The cycle counts of Sections 4 to 7 are the same
at both, so a rate or a latency in time scales with the period.

Each mode's constraints read clk_core's period from CLK_CORE_PERIOD
(constraints/grade.sdc), a variable of each mode in the grade's sign-off
configuration (signoff/tsunami_lct.toml for 82 MHz,
signoff/tsunami_lct_100mhz.toml for 100 MHz) and an environment variable
of the flow and of the project's checks. The constraints stop without it.
Table 1a lists every figure of the constraints that follows from the
period, with how it is formed and why it still holds at 10.0 ns. Each
other exception bounds a held input, an idle output or scan_clk's ports,
whose timing does not depend on clk_core.

.. table:: Table 1a. Figures that follow from clk_core's period

   ===========================  ==========  =========  ========  =====================================================
   Figure                       Formed as   82 MHz     100 MHz   Why it holds
   ===========================  ==========  =========  ========  =====================================================
   clk_core period, every mode  P           12.195 ns  10.0 ns   the grade, also for the capture pulses of the OCC
   setup uncertainty            3% of P     0.366 ns   0.300 ns  the limits of each grade
   FIFO Gray pointers and       0.82 P      10.0 ns    8.2 ns    each pointer bit moves once a clk_core cycle at most,
   words, clk_smp and clk_core                                   so the bound stays under P less the skew of both
   both ways                                                     trees (0.6 ns) and the capture setup (0.5 ns)
   reset pins, func and                                          a release must reach every register within one
   capture, test_dom_sel                                         clk_core cycle, less the same skew and setup
   configuration and status     P - 0.2 ns  12.0 ns    9.8 ns    the held word settles within one clk_core period,
   words, clk_cfg and the                                        ahead of the two synchronizer stages (two periods of
   fast domains                                                  the receiving clock) that its request or acknowledge
                                                                 takes
   scan_en in capture           P - 0.2 ns  12.0 ns    9.8 ns    the OCC opens its gate two synchronizer stages after
                                                                 scan_en falls, so the enables settle ahead of the
                                                                 launch pulse
   status outputs sts_*         P - 5.5 ns  6.329 ns   4.200 ns  the external delay of 5.5 ns stays; the block's part
                                less the               for the   shrinks with the period (Section 14.4)
                                uncertainty            block
   ===========================  ==========  =========  ========  =====================================================

No multicycle path is set, and no false path lies inside clk_core but the
hold checks of the bounded reset and test_dom_sel inputs, whose setup
bound above is timed in every mode. The flow's ECO tightens the reset
and scan_en bounds of the test modes by 1.6 ns while it repairs, taking
the bound of the grade it builds.

3 Ports
=======

Every port name starts with the prefix of its interface, as Table 5 shows
with the budgets of func mode.

.. table:: Table 5. Interfaces

   =======================  =====  ======================================  ========  ============================
   Prefix                   Edge   Interface                               Clock     Budget
   =======================  =====  ======================================  ========  ============================
   rx\_, cp\_, smp_valid    south  samples from the transceiver interface  clk_smp   valid 7.3 ns after clk_smp
                                                                                     at the pin, held 1.0 ns
   res\_                    north  residue to the forwarding datapath      clk_smp   output delay 6.5 ns
   sts\_                    north  status to the repeater controller       clk_core  output delay 5.5 ns
   cfg\_                    west   register ring                           clk_cfg   input and output delay 50 ns
   clk\_, rst\_             west   clocks and resets (clk_smp south)       none      asynchronous resets
   scan\_, test\_           west   scan and test control                   scan_clk  Section 10
   =======================  =====  ======================================  ========  ============================

The sample budget counts from the clk_smp edge at the pin, because the
transceiver interface forwards clk_smp with the data. The residue, status
and ring budgets count from the mean clock arrival at the registers.

Table 6 lists every port.

.. table:: Table 6. Ports

   ==================  ===  =====  ========  ==============================================
   Port                Dir  Width  Clock     Function
   ==================  ===  =====  ========  ==============================================
   clk_core            in   1                core clock, 82 MHz
   clk_smp             in   1                sample clock, 61.44 MHz
   clk_cfg             in   1                ring clock, 10 MHz
   scan_clk            in   1                scan shift clock, 20 MHz
   rst_core_n          in   1                clk_core domain reset
   rst_smp_n           in   1                clk_smp domain reset
   rst_cfg_n           in   1                clk_cfg domain reset
   test_mode           in   1                test mode, static
   test_dom_sel        in   2                capture domain (Table 3)
   scan_en             in   1                scan enable
   scan_in             in   8                scan chain inputs
   scan_out            out  8                scan chain outputs
   rx_i, rx_q          in   12     clk_smp   donor receive sample, two's complement
   cp_i, cp_q          in   12     clk_smp   copy of the transmitted sample
   smp_valid           in   1      clk_smp   sample present, every second cycle
   res_valid           out  1      clk_smp   residue present
   res_i, res_q        out  12     clk_smp   residue, two's complement
   sts_ssb_lock        out  1      clk_core  SSB locked
   sts_ssb_event       out  1      clk_core  pulse at each confirmed SSB
   sts_ssb_pos         out  20     clk_core  position of the last confirmed SSB
   sts_loop_valid      out  1      clk_core  sts_loop_delay is valid
   sts_loop_delay      out  7      clk_core  loop delay in history samples
   sts_tdd_dl          out  1      clk_core  downlink
   sts_tdd_switch      out  1      clk_core  pulse at each change of sts_tdd_dl
   sts_slot_start      out  1      clk_core  pulse at each 0.5 ms slot start
   sts_corr_valid      out  1      clk_core  pulse with each correlation output
   sts_corr_xcorr      out  1      clk_core  0 for a PSS output, 1 for a cross-correlation
   sts_corr_mag        out  14     clk_core  magnitude of the correlation output
   cfg_sdi             in   1      clk_cfg   ring serial input
   cfg_shift           in   1      clk_cfg   shift the ring one bit
   cfg_update          in   1      clk_cfg   copy the ring into the configuration
   cfg_capture         in   1      clk_cfg   load the status snapshot into the ring
   cfg_sdo             out  1      clk_cfg   ring serial output
   ==================  ===  =====  ========  ==============================================

Every output is driven from a register, except scan_out in shift mode,
which is the last flop of its chain. The scan ports stand in the RTL, with
scan_out tied low until the chains are stitched.

4 Sample domain
===============

4.1 Sample input and phase
--------------------------

rx_i, rx_q, cp_i, cp_q and smp_valid are registered at the pins in every
clk_smp cycle. The transceiver interface delivers smp_valid in every second
cycle. The block takes its sample phase from the first registered
smp_valid after rst_smp_n is released, and from then on treats every second
cycle as a sample cycle. In a sample cycle a registered smp_valid of 1
gives a sample. A sample cycle without smp_valid gives a sample of zero on
rx and cp, whose residue is computed but carries res_valid = 0. A
smp_valid outside the sample cycles is ignored.

Input samples are numbered n = 0, 1, 2 ... from the first sample after
rst_smp_n is released. rx[n] and cp[n] are the complex samples rx_i + j
rx_q and cp_i + j cp_q.

4.2 Copy delay line
-------------------

The copy is delayed through u_delay_ram, with one write and one read on
port 0 in alternate cycles of each sample. Sample cp[n] is written at
address n mod 256 as {cp_q, cp_i} in bits 23:0, and the bits 31:24 are
written as zero. The delayed copy that enters the tap line is

  c[n] = cp[n - D - 3]   if n - D - 3 >= 0, else 0

where D is the ring field cp_delay (0 to 255). The fixed part of 3 samples
covers the write, the read and the capture of the SRAM output. cp[n] is
written in its sample cycle, and the word for c[n + 3] is read at address
(n - D) mod 256 in the cycle after it. c[n] thus takes D as it stands in
the cycle after the sample cycle of n - 3, so a change of cp_delay applies
from the next sample that enters the tap line. The coefficients are kept,
so the canceller reconverges to the new alignment.

4.3 Canceller
-------------

The canceller is a complex FIR of CANCEL_TAPS = K taps over the delayed
copy, one input sample apart, with sign-error LMS adaptation. K is even
and lies between 6 and 12.

Each coefficient w[k] is a pair of 24-bit two's complement registers (I and
Q), cleared by rst_smp_n. The multipliers use the upper 16 bits, wm[k] =
w[k] >>> 8, which stand for wm / 2^14. For sample m,

  P[k] = c[m-k] * wm_m[k]   (complex product, exact)
  y[m] = (sum over k of P[k]) >>> 14   (per component, arithmetic shift)
  e[m] = sat12(rx[m] - y[m])   (per component, clamped to -2048 .. 2047)

The residue e[m] leaves on res_i and res_q. wm_m is the coefficient set
after the updates from e[0] to e[m-3], so the update from e[n] first shows
in e[n+3], three samples or six clk_smp cycles later. This loop delay is
fixed, and no register may be added to the loop. The update from e[n] is

  s_i = +1 if e_i[n] >= 0, else -1;  s_q likewise
  d_i = s_i * c_i[n-k] + s_q * c_q[n-k]
  d_q = s_q * c_i[n-k] - s_i * c_q[n-k]
  w_i[k] = sat24(w_i[k] + ((d_i * 2^10) >>> mu)),  w_q[k] likewise

where mu is the ring field lms_mu (0 to 15) and sat24 clamps to the 24-bit
range. The update from e[n] takes place only when adapt_en is 1 and either
adapt_force is 1 or sts_tdd_dl, seen through a two-flop synchronizer, is 1
in the first cycle in which e[n] is on res_i and res_q. Otherwise w is
unchanged by it.

Table 7 gives the loop schedule. Each row names what is registered at a
clk_smp edge, counted from the edge t that registers e[n].

.. table:: Table 7. Canceller loop schedule

   =====  ======================================================================
   Edge   Registered
   =====  ======================================================================
   t      e[n]
   t+1    coefficients updated from the signs of e[n]
   t+2    multiplier stage 1 of the older taps (K/2 to K-1)
   t+3    multiplier stage 2 of the older taps and stage 1 of the newer taps
          (0 to K/2-1)
   t+4    partial tap sum of the older taps, stage 2 of the newer taps and
          rx[n+3] at the pins
   t+5    final tap sum and rx[n+3] - y[n+3]
   t+6    e[n+3], clamped
   =====  ======================================================================

Each of the K/2 multipliers serves one older and one newer tap. The older
taps go first, because c[n+3] reaches the tap line only at t+2.

The residue registers drive res_i, res_q and res_valid directly. rx[n]
passes only through its input register, the subtraction and the residue
register. The latency from the clk_smp edge that registers rx[n] at the
pins to the edge that puts e[n] on res_i and res_q is RX_TO_RES = 2 cycles,
constant. res_valid is high for one cycle with each new residue, and res_i
and res_q hold their value for two cycles. res_sat_count counts the
residues with res_valid = 1 that have a clamped component, and stops at
65,535.

4.4 Rotator
-----------

The residue e[n] and the undelayed copy cp[n] of the same sample are rotated
by the same phase before decimation, to move the donor SSB to the band
centre. The phase is an 11-bit counter in units of 1/2048 cycle, cleared by
rst_smp_n,

  phi[0] = 0,  phi[n+1] = (phi[n] + freq_k) mod 2048

where freq_k is the 11-bit ring field (two's complement, -1024 to 1023,
for k times 15 kHz) as it stands at sample n. While freq_k is constant,
phi[n] = (n * freq_k) mod 2048. A new freq_k changes the step from the next
sample on, and the phase stays continuous. The rotation uses the upper 7
bits of the phase, theta = 2 pi (phi >> 4) / 128, and a table of
C = round(511 cos theta) and S = round(511 sin theta), rounded half away
from zero:

  r_i = (x_i * C + x_q * S) >>> 9
  r_q = (x_q * C - x_i * S) >>> 9

which is x times exp(-j theta), 13 bits per component. One rotator serves
the residue and the copy in alternate cycles. Operands, products and
results are registered, so the rotated residue of a sample leaves three
clk_smp cycles after the canceller's strobe of that sample, and the copy one
cycle later.

4.5 Decimator and quantizer
---------------------------

Each of the four rotated streams (residue I and Q, copy I and Q) is filtered
by a third-order CIC decimator by 8 with 22-bit wrap-around arithmetic:

  a1[n] = a1[n-1] + r[n];  a2[n] = a2[n-1] + a1[n];  a3[n] = a3[n-1] + a2[n]
  u[m] = a3[8m+7]
  v[m] = u[m] - 3 u[m-1] + 3 u[m-2] - u[m-3]   (as three combs, with zero start)

The DC gain is 512. The 4-bit quantizer gives

  q[m] = clamp(v[m] >>> quant_shift, -8, 7)

with v read as a 22-bit two's complement number and quant_shift a 5-bit ring
field. quant_shift is taken once for each history sample, so that the
residue and the copy of one word never use different shifts. History sample
m pairs the residue and the copy of input samples 8m to 8m+7. The
integrators are pipelined and deliver a3[8m+7] with sample 8m+9, so the word
of history sample m enters the FIFO 13 clk_smp cycles after the canceller's
strobe of input sample 8m+7.

The decimation phase is the position of the first input sample after a
release of rst_smp_n within the 8 input samples of one history sample of
the transmitter's 3.84 Msps grid. It is set by each release of rst_smp_n
and kept until the next one. The PSS magnitude of an SSB depends on it,
because each phase groups the SSB's samples into history samples
differently. Table 7a gives the peak of one SSB (amplitude 14 on noise of
30, N_ID(2) 1, quant_shift 14, canceller held) after a restart at each
phase, with the magnitudes at the two neighbouring history samples and the
peaks of the three bursts that follow each restart. Phase 0 is a restart
whose first input sample opens a history sample of the grid. The worst
phase (3) gives 388 against 526 at the best, a loss of 26% of the peak or
2.6 dB in amplitude. At phases 2 to 4 the SSB's energy is shared between
two neighbouring history samples (310 and 436 at phase 2). From burst to
burst the peak moves by up to 5% with the noise.

.. table:: Table 7a. PSS peak by decimation phase

   =====  ====  ==============  ==================  =====================
   Phase  Peak  Neighbours      Peaks of 3 bursts   Lock at 440
   =====  ====  ==============  ==================  =====================
   0      526   192, 74         502, 526, 512       yes
   1      478   246, 50         478, 478, 464       yes
   2      436   310, 28         430, 436, 426       no
   3      388   16, 378         380, 376, 388       no
   4      444   28, 306         420, 444, 436       no
   5      488   42, 246         474, 486, 488       yes
   6      516   82, 188         516, 510, 506       yes
   7      522   136, 134        520, 510, 522       yes
   =====  ====  ==============  ==================  =====================

The figures come from the testbench's crossings run (Section 15.1) and
are the same at every clk_core period that was run, 9.9 to 12.195 ns.
Restarts at four other points of the stimulus gave a worst-phase loss of
24% to 28%, always at phase 3, with 370 as the lowest burst. A controller
sets pss_threshold for this loss (Tsunami-LCT integration notes, Section 4).

4.6 Sample FIFO
---------------

Each history sample enters sample_fifo as one 16-bit word {cp_q, cp_i,
res_q, res_i}, 4 bits each, one word every 16 clk_smp cycles. The FIFO has 8
entries with Gray pointers, and its storage has no reset. The write pointer
reaches clk_core through three flops and the read pointer reaches clk_smp
through three flops. The read side takes words as soon as they are visible.
A word leaves through a read register, which is loaded once the
synchronized write pointer shows the word, so the word is on the read port
from the 4th clk_core edge after the clk_smp edge that wrote it, or the 5th
when the first synchronizer stage resolves late. The FIFO never fills in
operation: words arrive at 3.84 M/s and leave at up to 82 M/s. It holds 8
words and one more in the read register, and a word that arrives while it
is full is dropped, which cannot happen in operation.

Each side takes the other side's reset pin through a two-flop synchronizer
of both edges, and clears its pointers synchronously while that reset is
asserted. A reset of either domain thus empties the FIFO, and no word is
written until both sides are out of reset. After rst_core_n, the first
word written is the first to enter the FIFO at or after the 3rd clk_smp
edge after rst_core_n rises, or the 4th when the synchronizer resolves
late.

5 Histories
===========

Each history holds the last 4,096 history samples of 8 bits in four banks of
256 words of 32 bits. History samples are numbered s = 0, 1, 2 ... from the
first word that the FIFO delivers after the core datapath restarts
(Section 7.7). Sample s lies in word w = s >> 2, at bits 8(s mod 4) + 7 down
to 8(s mod 4), as {q, i} with i in the lower four bits. Word w lies in bank
w mod 4 at row (w >> 2) mod 256, so any four consecutive words lie in four
different banks.

The residue history uses u_hist.u_res_bank0 to 3 and the copy history
u_hist.u_cp_bank0 to 3. Both histories share one write address. A word is
written once its fourth sample has arrived.

A word counts as written once both histories hold it. A fill counter counts
the words written since the core datapath restarted, saturating at 1,024.
The oldest written word is word 0 while the count is below 1,024, and word
W - 1,024 once it saturates, where W is the number of words written.

Only port 0 of each SRAM is used. Address, data and enables are registered
beside each bank. dout0 follows the falling clock edge and is captured at
the next rising edge by registers at the dout0 pins, and one more register
stage carries the word to the engine.

6 Correlation engine
====================

6.1 Slots
---------

The engine works in slots of 16 clk_core cycles, counted by a free slot
counter from the restart of the core datapath. Each slot gives at most one
PSS output, from cycles 0 to 7, and at most one cross-correlation output,
from cycles 8 to 15. A 128-sample window is processed as 8 segments of 16
samples, one a cycle, in a 16-lane datapath.

A window that starts at sample p reads words p >> 2 - 3 up to p >> 2 + 32
in 9 reads of 4 consecutive words. Each segment is formed from one read and
the last word of the previous read. The PSS reads the residue banks in
cycles 15 to 7 and the cross-correlation reads the copy banks in cycles 7
to 15. Each history thus has 7 free cycles a slot (residue 8 to 14, copy 0
to 6). Writes and reference reads use only free cycles, so a read and a
write never meet on a bank. A pending write takes the first free cycle and
a reference read the next ones.

A window at p is *ready* when the words up to (p >> 2) + 32 have all been
written. A half of a slot processes a window only if it was ready two
cycles before the first read of that half, and otherwise stays idle. The
values of the outputs never depend on this timing.

6.2 Correlation
---------------

A reference holds 128 pairs of signs (a_k, b_k), each +1 or -1, for k = 0
to 127. With x the 4-bit samples of a history, the correlation at p is::

  C_i = sum over k of ( x_i[p+k] a_k + x_q[p+k] b_k )
  C_q = sum over k of ( x_q[p+k] a_k - x_i[p+k] b_k )
  mag = |C_i| + |C_q|

which is the sum of x times the conjugate of a_k + j b_k. mag lies between 0
and 4,096 and leaves on sts_corr_mag.

6.3 PSS search
--------------

The PSS reference of N_ID(2) = pss_nid2 is the sign-quantized time-domain
PSS. The sequence d_PSS of 3GPP TS 38.211 (NR; Physical channels and
modulation), Section 7.4.2.2.1, is placed on 127 subcarriers centred on the
band, d(n) on bin n - 63 of a 128-point inverse DFT, n = 0 to 126, and the
time-domain samples t = 0 to 127 are

  z(t) = sum over n of d(n) exp(j 2 pi (n - 63) t / 128)

with a_k = +1 if Re z(k) >= 0 else -1, and b_k = +1 if Im z(k) >= 0 else -1.
The three references lie in a ROM, rtl/pss_rom.sv, generated by
model/gen_pss_rom.py. A pss_nid2 of 3 selects the reference of 0.

The engine takes pss_nid2 once for each window, at the clk_core edge that
ends cycle 3 of the slot in which the window is read. The window's eight
segments, formed one a cycle from cycle 4, all use that reference. This
edge lies 14 cycles before the edge at which the window's output raises
sts_corr_valid. A new pss_nid2 that reaches clk_core at edge E thus applies
to every PSS output whose sts_corr_valid rises at edge E + 15 or later, and
to no earlier one. No output mixes two references. A span or window in
progress holds whole outputs of the old reference followed by whole outputs
of the new one, and is judged on both. The cross-correlation takes its
reference from the residue signs and never reads pss_nid2.

When search_en rises, or while it is 1 after the core datapath restarts, the
search starts at p0 = 4 (w_old + 2), two words after the oldest written
word, and takes p0, p0 + 1, p0 + 2 ... in order, one position a slot while
windows are ready. Each PSS output gives sts_corr_valid with
sts_corr_xcorr = 0. When search_en falls the search and any
cross-correlation stop at once, and the estimator returns to its search
state with its status cleared (Section 7.6).

The writer adds 0.75 samples a slot and the search takes one, so a backlog
is worked through at 16 cycles an output and the search then follows the
writer. Starting two words after the oldest word, it never reads a window
that the writer has overwritten.

6.4 Cross-correlation
---------------------

At each confirmed SSB at history sample h (Section 7.3), the signs of the
residue samples h to h + 127 are read in the free cycles into a 256-bit
reference register, a_k = sgn(x_i[h+k]) and b_k = sgn(x_q[h+k]) with
sgn(x) = +1 for x >= 0. The sweep then correlates the copy history at
p = h + L against that reference for the lags L = 0 to 127, one lag a
slot, from the first slot at which at least h + 184 samples have been
written, each lag also waiting until its window is ready. Each lag gives
sts_corr_valid with sts_corr_xcorr = 1. A confirmed SSB that arrives while
a sweep runs starts no new sweep. A sweep stops at once when the lock is
lost, and then gives no loop delay.

At the end of a sweep the lag with the largest magnitude, the first on a
tie, goes to sts_loop_delay, and sts_loop_valid rises.

Lag L needs the samples up to 4((h + L) >> 2) + 131, at most h + L + 131,
and the writer adds r = 16 T / 260.4 ns samples a slot at a clk_core period
of T (0.749 at 82 MHz, 0.614 at 100 MHz). The sweep may start up to one
slot after sample h + 183 arrives, so at lag 127 at least
184 + floor(127 r) - 1 samples are written: h + 278 at 82 MHz and h + 261 at
100 MHz, against the h + 258 that lag 127 needs. No lag therefore waits at
either grade, and a sweep of 128 lags takes 128 slots. The start of 166
that served release 1.3 left 3 samples at 82 MHz by the same count, and at
100 MHz the sweep reached the writer near lag 83 and waited, 18.9 core
cycles an output. From the confirmed SSB the sweep ends within 184 sample
periods and 128 slots, 47.9 us + 25.0 us at 82 MHz and 47.9 us + 20.5 us at
100 MHz, and sts_loop_valid rises within the same bound. In practice the
window that confirms the SSB has already read about h + 130 samples, so
the sweep ends about 39 us after sts_ssb_event at 82 MHz and 35 us at
100 MHz. Lag 0 comes out within 4 sample periods and 2 slots of the later
of sts_ssb_event and the input of the sample that completes the word of
h + 183. The sample periods cover the decimator and the write path, and
the slots the wait for a slot start and lag 0 itself. Each later lag
comes out exactly one slot after the previous one, and sts_loop_valid
(or a new sts_loop_delay) follows lag 127 by one clk_core cycle. The reference and the windows up to h + 258 stay in the history,
whose oldest readable word is 1,023 words behind the newest, as long as
the confirmation comes within about 3,700 samples of h. No test checks
that bound. While the sweep waits for its start it counts as
running, so a confirmed SSB starts no new sweep and a lost lock stops it.

7 Timing estimator
==================

7.1 Positions
-------------

Each PSS output at p has the position pos(p) = p mod P, where P is the ring
field ssb_period in history samples. P may be set from 1,024 to 614,400
(0.27 to 160 ms). Positions count from history sample 0, with the sample
count kept in 48 bits (2.3 years). The estimator takes P when the search
starts, so a new ssb_period applies from the next start of the search.

7.2 Search state
----------------

In the search state the estimator takes the largest magnitude of the
outputs in each span of positions from 0 to P - 1. At the end of a span, if
that magnitude is at least pss_threshold, its position (the first on a tie)
becomes the candidate, and the estimator enters the candidate state with
one hit and no miss. The first span after the search starts begins at
the first position 0 that the search reaches. After each return to the
search state the first span begins at the next position 0 after the
return, so the output at position 0 that decides a window opens no span.

7.3 Candidate and locked states
-------------------------------

In the candidate and locked states the estimator looks only at the window
of positions r - 2 to r + 2 (modulo P) around its reference position r.
Each window is judged once and covers the history samples h + P - 2 to
h + P + 2, where h is the last hit, or the centre of the previous window
after a miss. When the search passes position r + 2, the window is decided:

* A hit is a window whose largest magnitude is at least pss_threshold. Its
  position h (the first on a tie) becomes r, and the miss count is cleared.
* A miss increments the miss count.

Successive windows lie about P apart, so no window holds an output of an
earlier window. The first window after a candidate at position 0 or 1
begins in the span that gave the candidate. For r = 0 it starts with the
last two outputs of that span (positions P - 2 and P - 1), and for r = 1
with its last output (position P - 1). These outputs are judged a second
time, as members of the window, together with the outputs at positions 0
to r + 2 of the next span, and a hit on one of them moves r to P - 2 or
P - 1. A candidate at any other position has its whole first window after
the span.

In the candidate state a hit increments the hit count. When the hit count
reaches lock_count (2 to 7) the estimator locks on that hit: sts_ssb_lock
rises. A lock_count of 0 or 1 is read as 2, so that a lock always rests on
a window hit, whose residue samples are still in the history when the
reference of Section 6.4 is read. A candidate taken at the end of a span
can lie up to one SSB period back, far beyond the 4,096 samples that the
history holds. When the miss count reaches miss_limit (1 to 7, 0 read
as 1) the candidate is dropped and the estimator returns to the search
state.

In the locked state every hit is a confirmed SSB, as is the hit that
locked. A confirmed SSB gives a one-cycle sts_ssb_event, updates
sts_ssb_pos to pos(h), and starts a cross-correlation (Section 6.4). When
the miss count reaches miss_limit the lock is lost: sts_ssb_lock,
sts_loop_valid and the TDD outputs fall, and the estimator returns to the
search state.

7.4 Frame timer
---------------

Slot and TDD timing run on a frame timer T modulo 76,800 history samples
(20 ms), which advances by one with each history sample that the FIFO
delivers. T advances at the clk_core edge after the word is on the FIFO
read port, the 5th clk_core edge after the clk_smp edge that wrote it, or
the 6th when the synchronizer resolves late. At lock on h, when S samples
have been delivered, T is loaded with (frame_offset + S - h) mod 76,800, so
that the SSB lies at frame time frame_offset. At each later confirmed SSB
whose position differs from the reference by delta (-2 to 2), T is moved by
-delta. While locked, a new value of frame_offset moves T by the difference
of new and old value, modulo 76,800. For an update that reaches clk_core at
edge E, which is the clk_core edge that copies it from the shadow (Section
8.4), T moves at edge E + 3. When sts_ssb_event rises at edge E + 2 while
sts_ssb_lock is already high, the correction of that SSB takes edge E + 3
and the offset move follows at edge E + 4.

7.5 TDD outputs
---------------

The value dl is computed in rounds of 18 clk_core cycles by a sequential
remainder, which runs from the restart of the core datapath whatever the
lock and the configuration. Rounds start at the edges X + 18k, where X is
the first clk_core edge after the restart at which the slot counter
advances. X is the 3rd clk_core edge after rst_smp_n rises and the 5th
after rst_core_n rises, whichever is later, or one edge later when a
synchronizer resolves late. PSS outputs raise sts_corr_valid only at the
edges X + 16m + 1, so X modulo 16 follows from any PSS output.

A round that starts at edge S takes T and the TDD pattern in use
(tdd_period and tdd_dl_len) together, as they stand in the cycle before
edge S, and at edge S + 18 it gives

  dl = 1 if (T mod tdd_period) < tdd_dl_len, else 0.

The pattern in use changes only together with T. An update that reaches
clk_core at edge E puts its tdd_period and tdd_dl_len in use at the edge at
which its frame_offset moves T (Section 7.4), which is edge E + 3, or E + 4
when a confirmed SSB delays the move. Without a move, because the offset is
unchanged or the estimator is not locked, the pattern comes into use at
edge E + 3.

While the outputs are active,

* sts_tdd_dl takes dl at the end of each round, so each value follows one
  TDD pattern at one value of T, and shows from 19 to 36 cycles after T
  took that value,
* sts_tdd_switch is high in the first cycle of each new sts_tdd_dl value,
  including its first rise after the outputs become active,
* sts_slot_start pulses for one cycle, in the cycle after T takes a new
  value that is a multiple of 1,920 (0.5 ms, one slot at 30 kHz subcarrier
  spacing).

A new tdd_period, tdd_dl_len or frame_offset thus applies from the first
round that starts after the edge at which it comes into use. sts_tdd_dl
changes at most once because of it, with one sts_tdd_switch pulse only if
the value changes, and no value follows a mixture of old and new settings.
tdd_period must divide 76,800.

After each new lock the TDD outputs stay at 0 until a configuration update
is counted, because the controller writes the frame offset of the locked
SSB after each lock. The first update that reaches clk_core at least one
edge after the edge at which sts_ssb_lock rises is counted, whether or not
it changes a field. If its pattern comes into use at edge A, the outputs
become active with the first round that starts at edge A + 1 or later. At
the end of that round sts_tdd_dl shows its first value, with a switch pulse
if the value is 1, and sts_slot_start follows T from the same edge. The
outputs thus become active 22 to 39 cycles after the counted update reaches
clk_core, or 23 to 40 cycles when a confirmed SSB delays it.

When the lock is lost, sts_tdd_dl falls at the edge at which sts_ssb_lock
falls, with a switch pulse if it was 1, and the outputs wait for the next
lock and update. sts_tdd_dl passes to clk_smp through a two-flop
synchronizer.

7.6 Status and reset values
---------------------------

Every status output is registered, and is 0 after a reset of clk_core,
after a restart of the core datapath and while search_en is 0.

7.7 Restart of the core datapath
--------------------------------

rst_smp_n reaches clk_core through a two-flop synchronizer of both edges.
While it is asserted there, the FIFO read side is held clear and takes no
word, and the history, the fill counter, the slot counter, the engine and
the estimator are held in their reset state, with the status outputs at 0.
The core datapath thus restarts with the first word after the sample
domain leaves reset, and positions and frame time are never taken from a
broken sample count. The clk_core configuration is kept.

8 Register ring
===============

8.1 Ring
--------

The ring is a shift register of RING_BITS = 128 bits between cfg_sdi and
cfg_sdo. In a clk_cfg cycle with cfg_shift = 1 it moves one bit:
ring <= {cfg_sdi, ring[127:1]}, and cfg_sdo is ring[0]. The first bit
shifted in thus lies in ring bit 0 after 128 shifts. cfg_update copies the
ring into the staging register. cfg_capture loads the status snapshot into
the ring. When more than one is asserted in a cycle, cfg_capture wins over
cfg_shift, and cfg_update acts on the ring as it was before that cycle.

8.2 Configuration map
---------------------

Table 8 gives the fields, their bits in the ring and their defaults.
Unlisted bits are stored and read back but have no effect.

.. table:: Table 8. Configuration fields

   =============  ========  =======  ========  ==============================================
   Field          Bits      Domain   Default   Function
   =============  ========  =======  ========  ==============================================
   adapt_en       0         smp      0         canceller adaptation enable
   adapt_force    1         smp      0         adapt regardless of the downlink state
   lms_mu         5:2       smp      8         LMS step, 2^-mu (Section 4.3)
   cp_delay       13:6      smp      0         copy delay D in input samples
   freq_k         24:14     smp      0         rotation in 15 kHz steps, two's complement
   quant_shift    29:25     smp      14        quantizer shift
   search_en      32        core     0         PSS search enable
   pss_nid2       34:33     core     0         N_ID(2) of the PSS reference
   ssb_period     54:35     core     76800     SSB period P in history samples
   pss_threshold  67:55     core     1024      detection threshold on mag
   lock_count     70:68     core     3         hits to lock
   miss_limit     73:71     core     3         misses to lose the candidate or the lock
   frame_offset   90:74     core     0         frame time of the locked SSB
   tdd_period     107:91    core     7680      TDD period in history samples
   tdd_dl_len     124:108   core     0         downlink samples at the start of each period
   =============  ========  =======  ========  ==============================================

8.3 Status map
--------------

cfg_capture loads the latest status snapshot of Table 9 into the ring.

.. table:: Table 9. Status fields

   ==============  ========  =======  =================================================
   Field           Bits      Domain   Function
   ==============  ========  =======  =================================================
   ssb_lock        0         core     as sts_ssb_lock
   ssb_pos         20:1      core     as sts_ssb_pos
   loop_valid      21        core     as sts_loop_valid
   loop_delay      28:22     core     as sts_loop_delay
   loop_mag        41:29     core     magnitude at the loop delay, updated and cleared
                                      with loop_delay
   est_state       43:42     core     0 search, 1 candidate, 2 locked
   hist_full       44        core     fill counter saturated
   res_sat_count   60:45     smp      residues with a clamped component, saturating
   ==============  ========  =======  =================================================

Bits 127:61 read as 0. The age of a snapshot when it is captured is given
in the Tsunami-LCT interface, Section 5.3.

8.4 Handshakes
--------------

cfg_update writes the staging register. When the staging register holds a
new value and no handshake is open or waiting, it is copied into the
shadow, and in the next clk_cfg cycle a four-phase request goes to each
domain that is not in reset. Each domain acts only on the rising request:
it copies the shadow, raises its acknowledge, and lowers it after the
request falls. The shadow holds still while any handshake is open. The last
value written by cfg_update thus always reaches both domains, and an update
that arrives while a handshake is open is applied after it. A new
configuration is in use in a domain within 2 clk_cfg cycles and 3 domain
cycles after the cfg_update edge, and the handshake closes about 7 clk_cfg
cycles after that edge.

The ring takes the reset of each domain through a two-flop synchronizer. A
domain that is in reset there holds no handshake open, and its request is
dropped. Its leaving reset is its reload request, which the ring answers
with the same handshake and the current shadow, within 0.5 us of the
release. After any single reset every domain thus again holds the ring's
current configuration.

When rst_cfg_n is asserted, the requests fall at once, the ring is cleared
to 0 and the staging register to the defaults. The shadow is cleared to the
defaults only after the ring has seen the reset through a two-flop
synchronizer of its own, two clk_cfg cycles later, so that no domain copies
a shadow that is changing. After rst_cfg_n rises, the shadow, which then
holds the defaults, is sent to both domains as a reload, within 0.6 us of
the release.

Status crosses back by the same four-phase handshake from each domain, which
sends a new snapshot as soon as the previous one is acknowledged.

9 Memories
==========

All nine SRAMs are sky130_sram_1kbyte_1rw1r_32x256_8, 479.78 by 397.5 um,
behind the wrapper sram_256x32. Their Liberty has only a typical corner, so
sign-off derates them by 10% and every figure that rests on that view is an
estimate. Port 1 is tied off, with csb1 high and clk1 low. Table 10 places
them.

.. table:: Table 10. Memories

   ====================  ========  ===========================================  ===========  ===========
   Instance              Clock     Use                                          Place        Orientation
   ====================  ========  ===========================================  ===========  ===========
   u_front.u_delay_ram   clk_smp   copy delay line, 24 of 32 bits               north, east  R0
   u_hist.u_res_bank0-3  clk_core  residue history                              north row    R0
   u_hist.u_cp_bank0-3   clk_core  copy history                                 south row    MX
   ====================  ========  ===========================================  ===========  ===========

10 Test
=======

Every flop but the OCC counters and their synchronizers is a mux-scan flop.
Eight chains run from scan_in[7:0] to scan_out[7:0]. Each chain holds flops
of one clock domain only, so no lockup latch is needed, and the chains of a
domain are balanced within 10%. No chain ends on the first stage of a
synchronizer. scan_en drives a buffer tree, and is the test enable of every
functional clock gate but never of the OCC gates.

In shift mode scan_in is valid 10 ns after the falling edge of scan_clk at
the pin and held to 10 ns after the next falling edge, and scan_out is
sampled by the tester 5 ns before the rising edge of scan_clk.

11 Floorplan
============

11.1 Outline
------------

The block is long and narrow, with its long edges north and south, because
it sits between neighbors on both of them. The outline follows from the
synthesized netlist at a starting utilization of 45%, counted over the
cells and the SRAMs, and an aspect ratio of at least 4:1. The netlist at
CANCEL_TAPS = 8 holds 353,428 um2 of cells (runs/place_first.rst) and the
nine SRAMs hold 9 x 479.78 x 397.5 = 1,716,413 um2, so the core must cover

  A = (353,428 + 1,716,413) / 0.45 = 4,599,646 um2

The core is surrounded by the margins that keep the strip of Section 11.2
free between each SRAM and the die edge. They are 22 sites (10.12 um) on
the west and east, 4 rows (10.88 um) on the south and 7.82 um on the north,
where the north SRAMs leave another 2.34 um of their top row free. The die
is thus 20.24 um wider and 18.70 um higher than the core. With the core
height h and the core width A / h, the die is exactly 4:1 when

  4 (h + 18.70) = A / h + 20.24,  so h = 1,065.5 um, or 391.7 rows of 2.72 um

The row count is then lowered from 391 until the top edge of the north SRAM
row lies 0.8 to 1.5 um above a line of the router's 6.9 um cell grid,
because an edge 2.5 um or more above a line leaves too few tracks across it
and overflows. 388 rows are the first to fit, with the north top edge at
1,063.90 um, 1.30 um above a line. The south top edge at 408.38 um lies
1.28 um above one. Fewer rows only make the die longer, so the ratio stays
above 4:1. The core width is the area over the height, rounded up to whole
sites:

  w = 4,599,646 / (388 x 2.72) = 4,358.37 um, so 9,475 sites = 4,358.50 um

Table 11 gives the resulting outline.

.. table:: Table 11. Outline

   =====================  =====================================================
   Item                   Value
   =====================  =====================================================
   Core                   4,358.50 x 1,055.36 um at (10.12, 10.88),
                          388 rows of 9,475 sites, 4,599,787 um2
   Die                    4,378.74 x 1,074.06 um, 4.08:1, 4,703,029 um2
   Starting utilization   45.0% (cells and SRAMs)
   =====================  =====================================================

Taps, end caps, the scan swap and the repair of placement raise the
utilization to 48.1% when placed (runs/place_first.rst) and to 48.7% at
sign-off (runs/signoff_first.rst). The specification's limit on the die
area, 4,710,000 um2, lies 6,971 um2 above this outline. At 388 rows the die
grows only in width, so the netlist may gain about 3,080 um2 of cells
(0.9%) before the outline reaches that limit.

11.2 Memories and channel
-------------------------

The eight history banks stand in two rows of four at the west end, with the
residue banks along the north edge and the copy banks along the south edge,
and the delay RAM stands at the east end of the north row (Section 9). Each
SRAM has its port 0 pins on its bottom and west edges and its port 1 pins
on its top and east edges. The north row is placed in R0 and the south row
in MX. Port 0 of each bank thus faces the channel between the rows, where
the engine and the capture registers stand, and port 1 faces the die edge.
Table 12 gives the places, lower left corners in die coordinates.

.. table:: Table 12. SRAM places

   =====================  ======  ===================================  ===========================
   Instance               Orient  Lower left (um)                      Strip to the die edge
   =====================  ======  ===================================  ===========================
   u_hist.u_res_bank0-3   R0      x 210.22, 749.80, 1,289.84,          north 10.16 um
                                  1,829.42, y 666.40
   u_hist.u_cp_bank0-3    MX      same x, y 10.88                      south 10.88 um
   u_front.u_delay_ram    R0      3,888.84, 666.40                     north 10.16 um, east 10.12 um
   =====================  ======  ===================================  ===========================

The banks start 200 um from the west core edge, which leaves that column to
the ring, the clock controllers and the status registers. They stand at a
pitch of 539.58 um, the SRAM width and a gap of 59.80 um, so each row ends
at x 2,309.20 um. Each gap carries a soft placement blockage, which keeps
logic out of the mouths of the channel, and each SRAM has a halo of 2 um.
The rows leave a channel of 666.40 - 408.38 = 258.02 um. Any four
consecutive history words lie in the four banks of one row (Section 5), and
each read of the engine reaches across the whole row. The capture registers
stand at the dout0 pins, the farthest 23.8 um from its pin
(runs/place_first.rst).

Between the outer edge of each SRAM and the die edge a strip of at least
10 um stays free of cells. It carries the routes from the tie cells to the
port 1 pins. The margins of Section 11.1 give it 10.16 um on the north
edge, 10.88 um on the south edge and 10.12 um east of the delay RAM.

11.3 Placement regions
----------------------

During global placement each register is held in the region of its clock
domain, and logic in the region of the registers that it feeds. Registers
are sorted by the root that clocks them, traced back through buffers, gates
and muxes. The regions span the full core height, as Table 13 gives, and
each stops 10 um short of its inner edges, so that legalization keeps its
registers within the planned bounds. Placement drops the regions after the
timing-driven global placement and repairs the design without them
(runs/place_first.rst, Section 4).

.. table:: Table 13. Placement regions

   =======  ===================  ====================  ==================================================
   Region   From west core edge  Die x (um)            Contents
   =======  ===================  ====================  ==================================================
   west     0 to 200 um          10.12 to 210.12       clk_cfg registers, u_occ_core, u_cfg_clk_mux,
                                                       u_rst_core, u_rst_cfg, status output registers
   core     200 to 2,300 um      210.12 to 2,310.12    clk_core registers of the histories, the engine
                                                       and the estimator, in the channel
   fifo     2,300 to 2,450 um    2,310.12 to 2,460.12  sample FIFO
   sample   2,450 um to the end  2,460.12 to 4,368.62  clk_smp registers and the delay RAM
   =======  ===================  ====================  ==================================================

The core region spans the four bank columns, 4 x 539.58 - 59.80 =
2,098.5 um, which keeps all clk_core registers within 2.3 mm of the west
core edge. The sample region starts 150 um east of the last bank, so that
no clk_smp register lies among the histories (R12 and R13 of the
Tsunami-LCT design review, Section 2). The clock controllers and
u_cfg_clk_mux are held within 46 um of their clock pins.

In test mode the bypass mux of u_rst_smp passes rst_smp_n to every clk_smp
register and to the ring's synchronizer of the clk_smp reset state
(u_ring.u_smp_alive_sync) in the west column. A copy of the mux,
u_ring.u_smp_alive_sync.reset_bypass, is placed beside that synchronizer
and drives it alone, so that the path from the west pin no longer runs to
the sample region and back. In shift mode at ss it takes 1.00 ns of the
10 ns bound on the reset pins, where it took 9.08 ns through 29 buffers
(runs/reset_bypass.rst).

11.4 Pins
---------

The 155 signal pins lie on three edges, and the east edge has none. Pins on
the north and south edges are on met2, and pins on the west edge on met3.
Table 14 gives the interfaces of each edge, from west to east along the
north and south edges, with the span that each may take.

.. table:: Table 14. Pins

   =====  ===================================  =====  ==================================================
   Edge   Pins                                 Count  Span (um)
   =====  ===================================  =====  ==================================================
   north  sts_*                                49     x 20.12 to 200.12, above the status registers
   north  res_*                                25     x 2,480.12 to 3,868.84, from 20 um inside the
                                                      sample region to 20 um short of the delay RAM
   south  rx_*, cp_*, smp_valid                49     x 2,480.12 to 4,348.62, to 20 um short of the east
                                                      core edge
   south  clk_smp                              1      x 3,189.20
   west   clk_core                             1      y 537.03, mid-height
   west   clk_cfg, scan_clk, rst_*, cfg_*,     30     the whole edge
          test_mode, test_dom_sel, scan_en,
          scan_in, scan_out
   =====  ===================================  =====  ==================================================

clk_core enters mid-height beside u_occ_core, at the west end of the
channel. clk_smp enters the south edge half way between the west edge of
the sample region and the clock pin of the delay RAM at x 3,918.27 um,
which are its farthest sinks on either side:

  x = (2,460.12 + 3,918.27) / 2 = 3,189.20 um

Each placed pin snaps to the nearest routing track. Within its span the pin
placer orders the bits by wire length, so the bits of a bus need not stand
in index order. Pins stand at least 2 um apart and 20 um from each corner.

11.5 Spare cells
----------------

Spare cells let a late functional fix be made in metal alone. The
placement stage adds 26 clusters of 13 cells, 338 cells in all, which is
1.0% of the 33,662 cells of the placed netlist and 3,546 um2, 0.7% of the
cell area. Each cluster holds the kinds that the fixes of the Tsunami-LCT
design review took, inverted conditions, added enable terms, counters and
resets in control logic:

* two inverters (inv_2), two NAND2 (nand2_2) and two NOR2 (nor2_2)
* one AND-OR-invert (a21oi_2) and one OR-AND-invert (o21ai_2)
* one mux2 (mux2_2), one XOR2 (xor2_2) and one buffer (buf_2)
* two flip-flops with asynchronous reset (dfrtp_1)

The clusters follow the density of each domain's cells after global
placement, in the regions of Table 13: 8 for clk_core in the channel
between the history banks, 17 for clk_smp in the sample region, and one for
clk_cfg in the west column, where the ring's handshakes hold the state
machines that a fix there would extend. Each domain's cells are halved
along the longer side at the count that gives each half its share of the
clusters, until one cluster is left. The cluster then stands at the cell
nearest the centroid of that part, so that it lies in the domain's rows
and never on a macro. The cells are placed before repair and legalized
with the rest, and from then on they are fixed. Every later stage keeps
the spare gates, their tie cells and tie nets from repair, and fails if a
spare cell is lost or moved.

Every input is tied through one conb_1 a cluster, and every output is left
open. The flip-flops take D from the LO output of the tie cell and RESET_B
from its HI output. Their clock pins hang on the ungated tree of their
domain, behind the OCC or clk_cfg mux, so that a flip-flop taken into use
is already a balanced sink and the fix adds no clock wire. That costs 52
sinks, 0.8% of the 6,166 registers, and 88 fF of clock pin load (1.69 fF
each at ss). The cells are named spare_DOMAIN_CLUSTER_KINDn (for example
spare_core_03_nand2_1), the tie cell spare_DOMAIN_CLUSTER_tie, and the tie
nets spare_DOMAIN_CLUSTER_lo and spare_DOMAIN_CLUSTER_hi, so that one rule
finds them all.

The structure check of the sign-off reports no constant output for the
spare cells, since their outputs drive nothing, and an allowance that
named them failed as matching no finding (runs/spare_cells.rst). No entry
is kept for them.

12 Power grid
=============

12.1 Grid
---------

The block has one supply pair, vccd1 and vssd1 (Tsunami-LCT integration
notes, Section 7.1). Table 15 gives the layers of the grid.

.. table:: Table 15. Grid layers

   =====  ==========  =======  ============================  ==============================================
   Layer  Direction   Width    Pitch per net                 Extent
   =====  ==========  =======  ============================  ==============================================
   met1   horizontal  0.48 um  5.44 um, on the row edges     every cell row
   met4   vertical    1.6 um   27.14 um (59 sites), the      die edge to die edge, stopped 2 um short of
                               nets 13.57 um apart           every SRAM
   met5   horizontal  1.6 um   27.2 um (10 rows), the nets   west to east die edge, across every SRAM
                               13.6 um apart
   =====  ==========  =======  ============================  ==============================================

The strap pitches are whole numbers of sites and rows, which keeps each
strap at the same place over the cells. Each pattern is centred on the
core, which puts the first straps at x 18.17 um and y 21.76 um and keeps
them off the core edges, where their vias would be cut off. The met5 straps
drop onto the met4 ring pins on the west and east sides of each SRAM. The
grid has 38 met5 straps of vccd1 and 39 of vssd1.

The straps run out to the die edge, where the chip grid continues them. A
feed point sits on the centre line of each strap end, 1 um inside the die
edge, on met4 along the north and south edges and on met5 along the west
and east edges. The grid has 235 feed points on vccd1 and 239 on vssd1
(runs/place_first.rst), and the drop analysis takes them as ideal sources.
met4 reaches the long edges only where no SRAM stands in the way, which is
in the west column, in the three bank gaps with two straps of each net, and
along the FIFO and sample regions. The history rows are therefore fed
mainly along met5, from the west column and from the FIFO region.

12.2 Static IR drop
-------------------

The static drop is estimated from the currents of the release 1.2 sign-off
at the workload, at tt and 1.8 V (Tsunami-LCT integration notes, Section
7.2). Each history bank draws 3.10 mA and the delay RAM 2.88 mA, both with
the 4 mW for each SRAM that the specification allows, and the logic draws
29.9 mA, 57.6 mA in all on each rail. The logic current is shared by cell
count, 65% in the sample domain (u_canc, u_front, u_shift, u_dec and
u_cfg_smp) and 30% in the core domain (u_hist, u_corr, u_est and
u_cfg_core), after the cells per unit of runs/synth_first.rst, Table 2. The
limit is 3% of 1.8 V, 54 mV on each rail, and the drop of the chip grid up
to the feed points comes on top of it.

The estimate treats each strap layer of one net as a sheet. The PDK gives
met4 0.047 Ohm/sq and met5 0.0285 Ohm/sq, so across the met4 straps the
sheet resistance is

  R4 = 0.047 Ohm/sq x 27.14 um / 1.6 um = 0.80 Ohm/sq

and along the 38 met5 straps the block has

  r5 = 0.0285 Ohm/sq / (38 x 1.6 um) = 0.47 mOhm per um of length

In the sample region the met4 straps run from edge to edge between feed
points a height H of 1,072 um apart. 65% of the logic current, 19.4 mA,
over the 1.82 mm2 of the region that the delay RAM leaves free is a
density J of 10.7 mA/mm2, which gives at the centre line

  dV1 = R4 J H^2 / 8 = 0.80 x 10.7e-9 A/um2 x (1,072 um)^2 / 8 = 1.2 mV

Along the history rows the eight banks and 30% of the logic current, a
current I of 33.8 mA, are spread over the length L of 2,100 um between the
west column and the FIFO region and carried along met5 to both ends. With
the met4 straps of the bank gaps left out, the middle lies

  dV2 = I r5 L / 8 = 33.8 mA x 0.47 mOhm/um x 2,100 um / 8 = 4.2 mV

above the ends, which are taken to lie at dV1. Table 16 sums the estimate
and sets the measured drop beside it.

.. table:: Table 16. Static IR drop per rail

   ==============================  =========  ==========  =============================
   Part                            Current    Drop        Source
   ==============================  =========  ==========  =============================
   sample region, met4 sheet       19.4 mA    1.2 mV      estimate
   history rows, met5 straps       33.8 mA    4.2 mV      estimate
   worst point, middle of the      57.6 mA    5.4 mV,     estimate
   channel                         in all     0.30%
   routed design, release 1.2      57.6 mA    5.3 mV,     whole sign-off of release 1.2
                                   in all     0.29%
   routed design, release 1.3      52.6 mA    4.5 mV,     whole sign-off of release 1.3
                                   in all     0.25%
   routed design, release 1.5,     52.1 mA    4.4 mV,     whole sign-off of release 1.5
   82 MHz                          in all     0.24%
   routed design, release 1.5,     55.3 mA    4.9 mV,     whole sign-off of release 1.5
   100 MHz                         in all     0.27%
   limit                                      54 mV, 3%   the specification's limit
   ==============================  =========  ==========  =============================

The estimate leaves out the vias, the met1 rails and the current that the
history rows draw through the sample region, which make it low, and the
met4 straps of the bank gaps, which make it high. It lies 0.1 mV above the
measured drop, and both are about a tenth of the limit. The sign-off's drop
check takes each instance at its power at the workload, so the measured
drop already holds the SRAMs at their full figure of about 5.5 mW. The drop
grows in proportion to the current. Each met5 strap carries at most 0.44 mA
into the history rows, against the 16 mA of average current that the PDK
allows on a 1.6 um met5 strap at 90 C.

13 Clock trees
==============

13.1 Structure
--------------

Each fast clock enters at its pin, meets a port buffer and passes the gate
and mux of its on-chip clock controller (Section 2.3). Below the mux a
designed trunk carries it to taps placed among the sinks, and the tree
builder adds only the leaves under each tap. clk_cfg passes u_cfg_clk_mux
in place of a controller and keeps the tree builder's tree. The controller
cells and u_cfg_clk_mux are held beside their pins at their placed size,
because the tree builder would otherwise pull them into the middle of the
domain and put a long wire ahead of the gate (runs/clock_tree_first.rst,
Section 2). The counters and synchronizers of each controller are sinks of
the same tree, so that they count in its skew. Table 17 gives the trees.

.. list-table:: Table 17. Clock trees
   :header-rows: 1

   * - Clock
     - Pin
     - Port buffer
     - Controller
     - Trunk
     - Taps and leaves
     - Sinks
   * - clk_core
     - west edge, mid-height
     - buf_16
     - u_occ_core, dlclkp_4 and mux2_8
     - four branches along the channel, each a clkinv_16 root beside the mux and a clkinv_16 at the branch's near end
     - 17 buf_16 taps over strips of at most 160 um, leaves of buf_4 to buf_16; 36 clock gates beside the taps
     - 2,953
   * - clk_smp
     - south edge, x 3,189.20 um
     - buf_16
     - u_occ_smp, dlclkp_4 and mux2_8
     - three branches as on clk_core over the sample region, and the coefficient gate u_canc.u_coef_gate beside the mux with two buf_16 roots
     - 19 taps over groups of 300 by 300 um, 5 taps of at most 100 registers under the coefficient gate, leaves of buf_4 to buf_16; 42 clock gates beside the taps
     - 2,811
   * - clk_cfg
     - west edge
     - clkbuf_16
     - u_cfg_clk_mux, mux2_4
     - none
     - tree builder's tree in the west column
     - 460

Each trunk stage drives long wires, so the trunk switches them with
inverters, and a pair of them keeps the polarity. Each branch has a root
inverter of its own, because a root shared by three branches drove 2.2 mm
of wire and left the far branch just over the 0.5 ns slew limit at ss
(runs/route_second.rst). The trunk nets run at normal width and double
spacing, which keeps them on met3 and met4 (runs/clock_tree_third.rst).
The coefficient gate u_canc.u_coef_gate stands beside the clk_smp mux and
drives a trunk of its own with one stage fewer than the mux trunk, so that
its 384 registers arrive with the others (runs/clock_tree_fourth.rst). Its
taps hold at most 100 registers each, and two roots drive at most three
taps each, because one root for three taps of 150 registers put the
coefficient registers over the insertion cap (runs/clock_gating.rst). The
77 other clock gates stand beside the taps (Section 13.5). The trunk
branches carry the gates beside their taps, and clk_core takes four
branches, because with three a branch net reached 0.538 ns of slew at ss.
The sink counts include the controllers and the SRAM clock pins.

13.2 Insertion
--------------

Insertion is measured from the clock pin to the latest sink, the controller
included, with the rising edge at the registers and the falling edge at the
SRAMs. It is capped at 3.5 ns on clk_core and 3.0 ns on clk_smp at ss,
1.60 V, 100 C with the 5% late derate on cells and wires. The derate scales
the whole path, so the tree as built may take at most

  clk_core: 3.5 / 1.05 = 3.333 ns      clk_smp: 3.0 / 1.05 = 2.857 ns

At ss a clock buffer spends most of its delay in its own stages, 0.40 to
0.52 ns for a buf_16 or clkbuf_16 at the loads of these trees, while the
wires add little, so the insertion is set by the number of stages. The
first routed trees had six buffer levels below the clk_core mux, because
the tree builder balanced the domain around one point near the middle of
the channel, and clk_core took 3.570 ns with the derate
(runs/clock_tree_second.rst). The trunks leave four stages below each mux.
Tables 18 and 19 give the budget of each stage and the stages of the latest
sink of the final trees at ss as built. The latest clk_core sink is the
clock pin of an SRAM on the falling edge, which the mux2_8 passes slowest.

.. list-table:: Table 18. clk_core insertion budget at ss
   :header-rows: 1

   * - Stage
     - Cell
     - Budget
     - Cumulative, derated
     - Measured
   * - pin and port buffer
     - buf_16
     - 0.30 ns
     - 0.32 ns
     - 0.274 ns
   * - controller gate
     - dlclkp_4
     - 0.30 ns
     - 0.63 ns
     - 0.294 ns
   * - controller mux, falling edge
     - mux2_8
     - 0.75 ns
     - 1.42 ns
     - 0.741 ns
   * - trunk root
     - clkinv_16
     - 0.40 ns
     - 1.84 ns
     - 0.325 ns
   * - trunk branch
     - clkinv_16
     - 0.45 ns
     - 2.31 ns
     - 0.396 ns
   * - tap
     - buf_16
     - 0.45 ns
     - 2.78 ns
     - 0.422 ns
   * - leaf and wire to the sink
     - buf_4
     - 0.35 ns
     - 3.15 ns
     - 0.305 ns
   * - total
     -
     - 3.00 ns
     - 3.15 ns against 3.5 ns
     - 2.757 ns, 2.896 ns derated

.. list-table:: Table 19. clk_smp insertion budget at ss
   :header-rows: 1

   * - Stage
     - Cell
     - Budget
     - Cumulative, derated
     - Measured
   * - pin and port buffer
     - buf_16
     - 0.25 ns
     - 0.26 ns
     - 0.245 ns
   * - controller gate
     - dlclkp_4
     - 0.31 ns
     - 0.59 ns
     - 0.305 ns
   * - controller mux
     - mux2_8
     - 0.55 ns
     - 1.16 ns
     - 0.529 ns
   * - coefficient gate
     - sdlclkp_4
     - 0.45 ns
     - 1.64 ns
     - 0.435 ns
   * - trunk root of the gate
     - buf_16
     - 0.40 ns
     - 2.06 ns
     - 0.378 ns
   * - tap
     - buf_16
     - 0.48 ns
     - 2.56 ns
     - 0.478 ns
   * - leaf and wire to the sink
     - buf_8
     - 0.36 ns
     - 2.94 ns
     - 0.355 ns
   * - total
     -
     - 2.80 ns
     - 2.94 ns against 3.0 ns
     - 2.725 ns, 2.861 ns derated

The latest clk_smp sink is a coefficient register behind the gate. The
ungated registers take the mux trunk, a clkinv_16 root and branch in place
of the gate and its root, and arrive by 2.55 ns. The clk_core budget keeps
0.35 ns of its cap in reserve and the clk_smp budget 0.06 ns. clk_cfg and
scan_clk have no insertion cap. The measured figures come from the layout
of runs/route_second.rst, which the sign-off run of the release repeats.

On the layout of release 1.3 the latest sinks are gated registers, whose
gate takes the place of the tap stage. The latest clk_core sink is
u_hist.u_res_capture3.data[0] at 2.842 ns as built, 2.985 ns derated, and
the latest clk_smp sink is u_dec.delay2_front_q[20] at 2.789 ns, 2.928 ns
derated, against 2.825 ns and 2.736 ns in release 1.2. The clk_smp budget
thus keeps 0.072 ns of its cap (runs/clock_gating.rst).

Release 1.4 builds the layout at 10.0 ns, where repair sizes more cells on
clk_core's paths and the clk_smp tree first came out 3.194 ns derated.
Four changes brought it back (runs/grade_100mhz.rst, Section 3). The
trunk counts the clock gates of each tap's group in its branch load. A
gate leaf further than 60 um from its gate moves to 60 um, so the gate,
whose drive is that of a 4x cell, drives short wires and the buf_16 leaf
the long one. A clk_smp tap holds at most 100 registers, so the tree
builder gives it one level of leaves. The clk_smp branch roots are
clkinv_8, whose 20 fF inputs load the controller mux half as much as
clkinv_16; clk_core's roots stay clkinv_16 for their 2 mm of trunk. The
first sign-off of that layout read 0.519 ns of slew at ss on the clk_core
branch 1.93 mm from its mux, against the 0.5 ns limit of every pin. Two
clkbuf_16 feeds beside the clk_core mux now drive the near roots and the
far root, which stands at the middle of its trunk, so every clk_core
branch takes the same extra stage, and clk_smp has four branches, whose
heaviest holds 352 fF (runs/grade_100mhz.rst, Section 6). The latest
clk_core sink arrives at 2.747 ns as built, 2.884 ns derated, and the
latest clk_smp sink at 2.687 ns, 2.822 ns derated, so the clk_smp budget
keeps 0.178 ns of its cap. The trees are the same at both grades.

13.3 Skew and slew
------------------

The skew of a domain is the spread of the latest arrival over its sinks,
the SRAM clock pins at their falling edge and the controllers included, and
is at most 0.6 ns in each mode and corner. The tree builder is bounded at
0.5 ns, and 0.1 ns is kept for the difference between the placement
estimate of the tree and the routed extraction, which was 0.10 to 0.12 ns
(runs/clock_tree_first.rst, Section 5). The skew also enters the SRAM read
and output margins of Section 14.

A timing path from sink A to sink B sees the late arrival at A less the
early arrival at B, with the derates of 1.05 and 0.95 on every cell and
net, and the timer gives back the late-early difference on the part of the
two clock paths that they share. The skew that a path between two sinks of
one domain sees is therefore the worst such difference over every ordered
pair of its sinks, and that is the figure held to 0.6 ns. The project
measures it with flow/clock_skew_pairs.tcl and flow/clock_skew_pairs.py
from the routed layout and the SDC of each mode, at ss and ff. scan_clk in
shift mode counts within each domain's tree, below its mux.

The tree builder's trees part close to their roots, so that 5% of each of
two branches of 2 to 2.5 ns comes on top of the spread as built. On the
release 1.0 layout this gave 0.702 ns for clk_core and 0.636 ns for
clk_smp at ss (runs/clock_skew_second.rst). The ECO therefore balances the
routed trees before its repair. Each leaf whose earliest sink pairs above
0.52 ns with the latest sink of another branch, in func or shift mode at
ss, gets a delay buffer between the leaf buffer and its sinks, a copy of
the leaf buffer of at least drive 2, and a second round follows the func
pass. The 0.08 ns under the budget covers the difference between the
router's extraction and the sign-off's. A leaf that a delay buffer would
make the latest of its tree in any mode is held: the single-pin leaves of
the SRAM clock pins, padded for shift mode, made an SRAM the latest
clk_core sink in func mode and the func pair 0.704 ns. The SRAM pins
count at their falling edge, so the tree above the mux must pass both
edges alike in every mode. The scan_clk leg of release 1.3, built of
clkdlybuf4s cells, passed the falling edge 0.35 ns earlier against func
mode, and the pair within clk_core in shift read 0.767 ns at the held SRAM
leaves. The leg now takes clkbuf_2 and clkbuf_1 cells (Section 13.4). On
the release 1.4 layout the worst pair reads 0.552 ns for clk_core,
0.521 ns for clk_smp and 0.152 ns for clk_cfg in func and capture at ss,
and in shift 0.499 ns within clk_core, the same at both grades. Across the
three trees in shift it reads 0.958 ns, because the trees part at the
scan_clk leg ahead of the muxes and each branch is about 5 ns long
(runs/signoff_release_1_4.rst). That figure misses the budget and stands
in signoff/pending. The sign-off times the shift paths
between the trees with the same derates and credit, and they meet hold.
The derated skew column of Table 20 scales the spread by 1.05 and
understates the pair skew.

The clock slew at the clock pins of the registers and SRAMs is at most
150 ps at the typical corner, which corresponds to about 0.24 ns at ss.
Inside the trunks the inverters may see up to 0.5 ns at ss, the limit of
every pin, and a trunk wire longer than 1.5 mm from its mux gets its root
at the middle to keep under it. The worst clock pin of the release 1.4
layout reads 0.374 ns at ss.

Table 20 sets the budgets against the first routed trees and the final
trees. The derated figures carry the 5% late derate on every cell and
wire.

.. list-table:: Table 20. Clock figures
   :header-rows: 1

   * - Figure
     - Budget
     - First routed trees
     - Final trees, as built
     - Final trees, derated
   * - clk_core insertion, ss
     - 3.5 ns derated
     - 3.400 ns
     - 2.747 ns
     - 2.884 ns
   * - clk_smp insertion, ss
     - 3.0 ns derated
     - 2.817 ns
     - 2.687 ns
     - 2.822 ns
   * - clk_core skew, ss
     - 0.6 ns
     - 0.327 ns
     - 0.417 ns
     - 0.438 ns
   * - clk_smp skew, ss
     - 0.6 ns
     - 0.447 ns
     - 0.368 ns
     - 0.386 ns
   * - clk_cfg skew, ss
     - 0.6 ns
     - 0.040 ns
     - 0.081 ns
     - 0.085 ns
   * - clk_core worst pair with OCV, ss
     - 0.6 ns
     -
     -
     - 0.552 ns
   * - clk_smp worst pair with OCV, ss
     - 0.6 ns
     -
     -
     - 0.521 ns
   * - clk_cfg worst pair with OCV, ss
     - 0.6 ns
     -
     -
     - 0.152 ns
   * - clock pin slew, typical corner
     - 150 ps
     - 145 ps
     - 134 ps
     -

The first routed trees are those of runs/clock_tree_second.rst. The final
figures come from the project's clock check, the sign-off's clocks check
and make clock_skew_pairs on the layout of release 1.4, after the ECO's
clock balance (32 delay buffers), with the 52 spare flip-flops and the 78
clock gates on the trees (runs/signoff_release_1_4.rst).

13.4 scan_clk
-------------

In shift mode scan_clk reaches the scan flops through the three muxes and
the functional trees below them. Its leg from the west edge to the clk_smp
mux runs on clkbuf_16 cells, and up to 24 clkbuf_2 and clkbuf_1 cells
ahead of the clk_core and clk_cfg muxes bring the three domains within
0.15 ns of each other at the tree stage, so that the paths between
domains meet hold in shift mode. The clkbuf cells pass both edges alike,
so the falling edge, which the SRAM clock pins take, reaches the clk_core
mux 0.16 ns after half a period in shift and 0.22 ns after it in func,
where the delay buffers of release 1.3 gave 0.13 ns before it in shift.
The routed trees deliver scan_clk between 4.77 and 5.23 ns at ss as
built, with a spread of at most 0.417 ns in a domain on the release 1.4
layout (runs/signoff_release_1_4.rst). The
scan_clk leg and its delay cells are held through the tree stage, because
setup repair once removed five of them and put scan_clk on the clk_core
registers 2.7 ns ahead of the clk_smp ones (runs/clock_tree_third.rst).

13.5 Clock gating
-----------------

Registers that load on a strobe take their clock through a latch clock
gate (clock_gate, one sky130_fd_sc_hd__sdlclkp_4) in place of a load
enable. The group's own load enable is the gate's enable, and the
register keeps no enable of its own, so that no multiplexer stands in
front of it. A register whose load has a condition of its own beside the
group's strobe stays on the free clock. Table 23 gives the gated groups.
u_canc.u_coef_gate (Section 4.3) is older and keeps its place at the root
of the clk_smp tree.

A sdlclkp_4 that drives a leaf of 22 registers takes 0.74 ns at ss, where
the buf_16 leaf buffer that it would replace takes 0.36 ns, so a gate in
place of a leaf buffer would put its registers 0.4 ns behind the others
and clk_smp over its insertion cap. Each gate therefore stands beside the
tap of Section 13.1 whose group holds it, fed from the same branch net, and
drives leaf buffers of its own. Its registers are cut into runs of at most
48 registers within 300 um along x and then y, and a buf_16 at the middle
of each run drives it, or two side by side, each driving half of it, for a
run of more than 20 registers or wider than 120 um, which holds the clock
pins to their typical slew limit. A gate with more than two leaves stands
at their middle instead. The gate passes the clock in about the time that
the tap does, the leaf buffer below it switches only while the gate is open,
and the insertion caps of Section 13.2 stay as they are. A gate with a
single leaf adds one cell to the branch net and no wire. The spare
flip-flops (Section 11.5) and the OCC counters stay on the free trees.

A group that placement spreads over several taps' regions gives its gate
long wires to two or more leaves, and its registers arrive late. On the
first layout with gates the residue word of the history (spread over
1.3 mm along the residue banks), the clk_smp configuration copy (over
1.05 mm of the sample region, one field for each unit) and the error signs
of the canceller (beside the coefficient update, 0.3 mm from the residue
outputs) arrived up to 1.0 ns after the free registers, and the ECO's clock
balance needed 318 delay buffers against 68. They keep their enables on
the free clock (runs/clock_gating.rst).

The test enable of every gate is scan_en. In shift mode every gate passes
scan_clk, so that every chain shifts through gated registers as through
free ones. In capture mode scan_en is low, and the functional enables act
on the launch and capture pulses, as the free registers' enables did. In
func mode the enable of a gate is timed as a setup and hold check at its
clock pin, setup at ss and hold at ff, in every mode that times the
domain. The enables come from registers of the same domain, except
cfg_load, which comes from the request synchronizer, and the FIFO's read
load, which follows the synchronized write pointer (Section 4.6), so that
the crossings of Section 8.4 and 4.6 keep their qualifiers.

The saving of a group is derived from the sustained workload run of the
testbench (workload, seed 1, func mode at tt), the run that gives the
sign-off its activity, on the layout of release 1.2 and before any change.
A register that holds costs its clock pin's internal power, 3.80 uW at
82 MHz for a sdfrtp_1 of u_cfg_core that never changes, and its share of
the leaf that drives it, 26.1 uW for a leaf buffer over about 20 sinks, or
1.31 uW. Both stop while the gate is closed, which gives 5.11 uW per
register on clk_core and, scaled to 61.44 MHz, 3.83 uW on clk_smp. A gate
costs its own clock pin, 5.9 uW on clk_core and 4.4 uW on clk_smp, taken
from u_canc.u_coef_gate. For a group of n registers that loads in a
fraction f of its domain's cycles, the saving is

  saving = n (1 - f) P_register - g P_gate

with g gates. f is the duty of the group's enable in the workload run
where that enable is a net of the release 1.2 netlist (source "enable" in
Table 23). Elsewhere the fraction of cycles in which the most active
register of the group changes stands in for it (source "change"). A
register that loads its old value does not change, so that figure can
understate f and overstate the saving of its row. Each row is rounded
down to two places.

.. table:: Table 23. Gated register groups

   ========================================  ========  =========  =====  ==============================  ======  ========  ========
   Group                                     Domain    Registers  Gates  Enable                          Source  Load      Saving
   ========================================  ========  =========  =====  ==============================  ======  ========  ========
   u_canc tap line                           clk_smp   240        10     second_cycle                    enable  0.477     0.43 mW
   u_canc residue registers                  clk_smp   72         3      second_cycle                    enable  0.477     0.13 mW
   u_dec decimated value, three comb stages  clk_smp   440        20     decimate, comb stage valids     enable  0.119     1.39 mW
   u_fifo words                              clk_smp   128        8      push to the word                enable  0.008     0.45 mW
   u_cfg_smp status copy                     clk_smp   16         1      sts_take                        enable  0.026     0.05 mW
   u_fifo read register                      clk_core  16         1      load                            change  0.047     0.07 mW
   u_hist bank captures                      clk_core  256        8      read_latched                    enable  0.201     0.99 mW
   u_hist word lanes and copy word           clk_core  80         4      lane loads                      enable  0.011     0.38 mW
   u_hist words written                      clk_core  46         1      dp_clear or a word counted      change  0.012     0.22 mW
   u_corr reference signs                    clk_core  256        8      reference part loads            enable  0.000     1.25 mW
   u_corr search origin                      clk_core  48         1      search start                    change  0.000     0.23 mW
   u_est PSS result, previous, span maximum  clk_core  127        5      in_load, previous_load,         both    0.043     0.60 mW
                                                                         span_load
   u_est origin divider                      clk_core  94         3      step_load, loading              enable  0.001     0.46 mW
   u_cfg_core configuration, status copy     clk_core  138        5      cfg_load, sts_take              both    0.020     0.67 mW
   total                                               1,957      78                                                       7.32 mW
   ========================================  ========  =========  =====  ==============================  ======  ========  ========

The derived saving is 7.32 mW, 13.6% of the 53.8 mW of logic power at the
workload of release 1.2, against an aim of 15% (8.07 mW). The groups left
on their enables load too often, under conditions of their own, or are
spread as above, so the derivation reaches no further, and the release is
judged against it, 46.5 mW. The derivation counts a leaf share per
register, while a closed gate stops whole leaf buffers, so the measured
saving can be larger.

The integrators of u_dec load in 95% of the cycles, the multiplier and
sum pipelines of u_canc and u_corr load in every cycle, and the TDD
divider of u_est starts again at once, so none of them is gated. The window registers of u_est load under several conditions, each with its
own value, and stay on their enables. The derivation leaves out the enable
multiplexers that gating takes away, the hold buffers that the layout adds
or drops, the gates' input pins on the branch nets, and the leaves below an
open gate, which switch as before. The measured saving stands beside it
in the integration notes, Section 7.2.

The enable of a gate is timed at its clock pin, which the branch net
reaches one tap and leaf ahead of the registers that launch the enable, so
that setup at the gate loses about that much. The gate pins are left out
of the sink-pair skew of Section 13.3, which counts register and SRAM
clock pins, and their checks stand in the slack check of every mode, setup
and hold at ss and ff. In capture mode scan_en is held low by case
analysis, so its fall ahead of the launch pulse is the tester's, as for the
scan enables of every scan flop.

14 Port budgets
===============

14.1 Conditions
---------------

Table 5 gives the budget of each interface in func mode, and Section 10 the
scan budgets. The sample and scan ports count from the edge at the clock
pin, and the residue, status and ring ports from the mean clock arrival at
the registers. The margins below are taken at ss with the 5% derate, a
setup uncertainty of 3% of the period (0.366 ns on clk_core, 0.488 ns on
clk_smp, 3.0 ns on clk_cfg and 1.5 ns on scan_clk) and a hold uncertainty
of 50 ps. A scan flop of the cell library has a setup time of about 0.5 ns,
a hold time below zero and a clock-to-output delay of about 0.6 ns at ss,
0.63 ns with the derate.

14.2 Sample inputs
------------------

A sample bit is valid from 7.3 ns after a clk_smp edge at the pin to 1.0 ns
after the next edge. Its input register samples it when the clock arrives
there, one insertion delay L after the pin edge. The input path delay d
must therefore meet

  setup:  7.3 + 1.05 d <= 16.276 - 0.488 + 0.95 L - 0.5
  hold:   1.0 + 0.95 d >= 1.05 L + 0.05

With the present clk_smp arrivals of 2.587 to 2.817 ns at ss
(runs/clock_tree_second.rst), setup allows d up to 9.95 ns and hold asks
for at least 2.11 ns. Without the derate the floor would be the insertion
less 0.95 ns (Tsunami-LCT integration notes, Section 5), and the derate
raises it by 0.24 ns. The floor grows with the insertion, to 2.16 ns at the
3.0 ns cap. With d at its floor, 7.8 ns of setup margin remain. At ff the
arrivals of 0.921 to 1.015 ns ask for only 0.12 ns, which the same delay
covers.

14.3 SRAM reads
---------------

dout0 follows the falling clock edge at the SRAM and is captured at the
next rising edge (Section 5), so a read has the low phase of the clock. The
SRAM gives dout0 at most 0.484 ns after the falling edge at its largest
load of 27.6 fF in its typical view, 0.532 ns with its 10% derate, and the route to
the capture register adds little. The launching edge at the SRAM can be
late and the capturing edge early by the derate on the tree and the skew
budget, 0.10 L + 0.95 x 0.6 ns with L the as-built insertion allowance. The
buf cells also pass the falling edge 0.02 to 0.05 ns later than the rising
one at each stage (runs/clock_tree_second.rst, Section 5), and 0.05 ns is
taken for each buffer stage of Tables 18 and 19. Table 21 adds up the read.

.. table:: Table 21. SRAM read margin at ss

   ==================================  ==========  ==========  ==========
   Item                                clk_core,   clk_core,   clk_smp
                                       82 MHz      100 MHz
   ==================================  ==========  ==========  ==========
   low phase                           6.098 ns    5.000 ns    8.138 ns
   setup uncertainty                   0.366 ns    0.300 ns    0.488 ns
   dout0 after the falling edge        0.532 ns    0.532 ns    0.532 ns
   setup of the capture register       0.500 ns    0.500 ns    0.500 ns
   derate and skew on the tree         0.903 ns    0.903 ns    0.856 ns
   later falling edge, 6 and 5 stages  0.300 ns    0.300 ns    0.250 ns
   margin                              3.497 ns    2.465 ns    5.512 ns
   ==================================  ==========  ==========  ==========

The margin is also how far the low phase may shrink before a read fails.
clk_core must therefore arrive with a high phase of at most 78% of its
period at 82 MHz and 74% at 100 MHz, and clk_smp with at most 83%. Address, data and enables are
registered beside each bank on the rising edge, which the SRAM also takes,
so those paths have a full period against a setup of 0.113 ns with the
derate.

14.4 Outputs and the ring
-------------------------

The residue, status and ring budgets count from the mean clock arrival at
the registers, so the insertion cancels, and the chip clocks the registers
on its side with the same latency (Tsunami-LCT integration notes, Section 5).
The block may spend the period less the external delay and the setup
uncertainty between its clock and the pin. A port register can be clocked
up to the skew budget after the mean, and an output then leaves its
register 0.63 ns later. An input must reach its register one setup time
before a clock that can come up to the skew budget before the mean.
Table 22 gives what remains for the route, to be met with the derated route
delay.

.. table:: Table 22. Output and ring budgets at ss

   ========================  ========  ========  ========  ===========  =========  ==========
   Ports                     Clock     Period    External  Uncertainty  For the    Left for
                                                 delay                  block      the route
   ========================  ========  ========  ========  ===========  =========  ==========
   res_*                     clk_smp   16.276    6.5       0.488        9.288      8.06
   sts_*, 82 MHz             clk_core  12.195    5.5       0.366        6.329      5.10
   sts_*, 100 MHz            clk_core  10.0      5.5       0.300        4.200      2.97
   cfg_sdo                   clk_cfg   100.0     50.0      3.0          47.0       45.77
   cfg_sdi, cfg_shift,       clk_cfg   100.0     50.0      3.0          47.0       45.9
   cfg_update, cfg_capture
   ========================  ========  ========  ========  ===========  =========  ==========

All figures are in ns. The residue registers stand in the sample region,
the status registers within 200 um of their pins and the ring in the west
column beside its pins, so each route takes a small part of what is left.
Sign-off reports a port register skew of 0.087 ns on the present layout
(runs/signoff_first.rst).

For hold, the minimum external delay of 0 asks that an output changes no
earlier than 50 ps after the mean arrival. A register clocked before the
mean needs that much delay from its clock to the pin at ff. With the
present spreads at ff of 0.218 ns on clk_smp, 0.149 ns on clk_core and
0.023 ns on clk_cfg (runs/clock_tree_second.rst), this is at most 0.28,
0.21 and 0.08 ns, and the hold repair pads any output that falls short.

14.5 Scan ports
---------------

With the rising edges of scan_clk at 0 and 50 ns, scan_in is stable at the
pin from 35 to 85 ns. The first flop of a chain samples it at 50 ns plus
the scan_clk insertion, 4.773 to 5.232 ns at ss (Section 13.4), or 4.53 to
5.49 ns with the derate. This leaves

  setup:  54.53 - 35 - 1.5 - 0.5 = 17.53 ns
  hold:   85 - 55.49 - 0.05 = 29.46 ns

from which the route from scan_in to the flop takes its delay for setup and
adds it for hold. The last flop of a chain launches scan_out by 5.49 ns and
its output leaves 0.63 ns later, so 45 - 1.5 - 5.49 - 0.63 = 37.38 ns
remain for the route before the tester strobes at 45 ns. The tester strobes
the previous bit at -5 ns, and the earliest change at 4.53 ns comes 9.53 ns
later, which leaves 9.48 ns of hold margin.

15 Testbench
============

15.1 Runs
---------

The self-checking testbench (tb/tsunami_lct_tb.sv) drives the block's
pins from the cases of tests/cases/ and from scenes of its own, and checks
every residue, PSS output, cross-correlation output and status change
against its model of this specification. A run passes when its last line
is BENCH PASS. Table 24 lists the twelve runs that the sign-off runs, each
with seed 1 and with clk_core at the grade's period.

.. table:: Table 24. Testbench runs

   ===========  ================================================================
   Run          Scenario
   ===========  ================================================================
   workload     sustained traffic with search, lock and sweeps on a full
                history, rst_smp_n while locked and the relock; its activity
                gives the power figure and it prints the throughput figures
   resets       each reset alone, in traffic and at its minimum length, all
                three together from a random start, clk_core pauses, test mode
   crossings    ring updates in every cycle of each handshake, each reset in
                each cycle of a transfer, and the decimation phases (Table 7a)
   ring         ring updates during traffic, pss_nid2 at each of the 16 slot
                cycles, ring commands in one cycle, updates under rst_core_n and
                rst_cfg_n after an update
   raster       SSB off the carrier centre, lock at position 300, loop delay 37
   tdd          2 ms and 2.5 ms TDD patterns on a short SSB period
   tdd_changes  TDD field changes at each phase of the TDD round
   lags         loop delays 127 and 0, and a candidate dropped at miss_limit 1
   search       search from reset, on a full history and a second lock
   swap         two SSBs whose strengths swap, and a candidate at a span wrap
   relock       lock, loss, relock on another SSB and a new frame offset
   saturation   residue saturation, sample gaps, adaptation without force
   ===========  ================================================================

The cases, their lengths and their configurations are given in
Testbench cases, Section 1. The testbench also has a longer TDD run
(tdd_full) and a test-mode testbench for the clock controllers, which
``make`` runs outside the sign-off.

15.2 Clocks
-----------

clk_core runs at the period given by +period_ns, so one testbench serves
both grades and any period between. clk_smp and clk_cfg are asynchronous
to clk_core, and their phase against it must move in every run as it does
on a board. The testbench therefore alternates clk_smp between 16.280 and
16.272 ns in blocks of 2,048 cycles and clk_cfg between 100.25 and
99.75 ns in blocks of 128 cycles. Both keep their stated mean period, and
every period lies within 0.25% of it. Scenes that must meet a phase of
clk_core, such as the pss_nid2 update at each slot cycle, aim at it from
the clock periods and count the phase that each attempt really met from
the edge times, and the run fails unless every phase was met.

15.3 Sweep timing and decimation phases
---------------------------------------

Every run checks the sweep timing of Section 6.4 at each sweep. Lag 0
must come within 4 sample periods and 2 slots of the later of
sts_ssb_event and the word of h + 183, each later lag exactly one slot
after the previous one and lag 127 within 128 slots of lag 0. The loop
outputs must change one cycle after lag 127, and the last lag and the
rise of sts_loop_valid must come within 184 sample periods and 128 slots
of the sts_ssb_event that started the sweep. A sweep that is still open
at that bound fails, unless a lost lock or a reset has stopped it, and a
run that owes a sweep end or a rise of sts_loop_valid and timed none
fails. The crossings run restarts the sample domain at each of the 8
decimation phases under one SSB. It checks every PSS output against the
model and, at pss_threshold 440, the lock or its absence that the model
gives at each phase, and it fails unless both the model and sts_ssb_lock
lock at some but not all of the phases.

Faulty copies of the RTL, written into build/ by tests/bench_mutant.py,
show that these checks can fail. ``make bench-late-sweep`` moves the
sweep start to h + 440, where the open sweep, start, end and
sts_loop_valid checks fail, to h + 192, where the start check fails, and
back to the h + 166 of release 1.3, whose lags wait for the writer at
10.0 ns, where the span and lag step checks fail. ``make
bench-low-threshold`` lowers the span and window thresholds by 16, and the
decimation phase check fails at phase 2. Both targets run in ``make
signoff`` and in CI. Six more faulty copies were run by hand
(runs/bench_periods.rst, Section 3). The count of the slot cycles met in
the ring run was not seen to fail on a faulty copy, and it stays listed
as a miss. The testbench accepts the reload after a domain reset anywhere
within 1.2 us of the release, so a reload slower than the 0.5 us of
Section 2.4 would pass it; this is listed as a weakness.

15.4 Changes in release 1.5
---------------------------

Release 1.5 changes the testbench of release 1.2, which was held through
release 1.4, so that it runs at any clk_core period. Only
tb/tsunami_lct_tb.sv changed. The cases and their generator are unchanged,
because no case's stimulus changed. No run and no check was removed, and
no bound was widened. Table 25 lists the changes.

.. table:: Table 25. Testbench changes in release 1.5

   ===========  ==========================================  ==========================================
   Run          Change                                      Reason
   ===========  ==========================================  ==========================================
   all          clk_smp and clk_cfg wander around their     at 10.0 ns the 100 ns of clk_cfg was
                stated periods (Section 15.2)               exactly 10 clk_core cycles, so their
                                                            phase never moved
   ring         each pss_nid2 update is aimed at its slot   the release 1.2 wait met only even slot
                cycle, the slot cycle that its copy met     cycles at 10.0 ns and never ended (34 ms,
                is taken from the edge times, and the run   bench history full, about 55 s of CPU)
                fails unless all 16 were met
   workload     in 'rst_smp_n while locked' the pulse is    timed by clk_core events, the pulse
                placed by the source sample count on        restarted the sample domain at another
                clk_smp (asserted at a sample index that    decimation phase at 10.0 ns, where the
                is a multiple of 1,024, held 6,144 clk_smp  one SSB that followed peaked at 436
                cycles, 100 us), so that both grades        against pss_threshold 440. The relock
                restart at decimation phase 1               check stays
   crossings    new phase 'decimation phases' at the end:   the PSS peak of one SSB depends on the
                eight restarts of the sample domain,        decimation phase of the restart
                18,049 source samples apart, one at each    (Section 4.5). The phase stands outside
                phase, under the same SSB, with adapt_en    the workload run, whose activity gives
                0, no leakage and scan_clk held low         the power figure
   all          an SSB moved near the end of its period     needed by the decimation phases. No
                wraps into the next period                  earlier scene moves an SSB that far
   all          the sweep's last lag and the rise of        Section 6.4 bounds the time from the
                sts_loop_valid must come within 184 sample  confirmed SSB to the end of the sweep
                periods and 128 slots of the                and to sts_loop_valid, and no check held
                sts_ssb_event that started the sweep        it before
   all          lag 0 must come within 4 sample periods     the end bound alone let a sweep start
                and 2 slots of the later of sts_ssb_event   about 130 samples late, and lags that
                and the word of h + 183, and lag 127        wait for the writer went unseen
                within 128 slots of lag 0
   all          the first lag may not come before h + 184   the sweep start of release 1.4 is h + 184,
                samples are written                         where h + 166 held before
   resets       the rst_cfg_n pulse of 'all three at their  a fixed 600 ns spanned only five rising
                minimum lengths' spans six clk_cfg rising   edges in the slow blocks of the clk_cfg
                edges and rises at the offset after the     wander (100.25 ns), below the minimum
                sixth at which it fell
   all          a sweep still open at 184 sample periods    the bounds were tested only when lag 127
                and 128 slots after its sts_ssb_event       or the rise came, so a sweep that stopped
                fails, unless a lost lock or a reset        short of lag 127 passed
                stopped it, and so does a sweep end whose
                sts_loop_valid has not risen by then; a
                run that owes a sweep end or a rise and
                timed none fails
   all          each lag must come exactly one slot after   no lag waits at either grade, and the end
                the previous one, and the loop outputs      bound alone let a lag every second slot
                must change one cycle after lag 127         pass
   ring         an update counts for the slot cycle of its  a quarter to two fifths of the slots
                copy edge only when that slot gives a PSS   carry no PSS window, so the update could
                output, and a slot cycle takes up to 12     not show a fault there, yet counted
                updates
   ring         the old reference is accepted for PSS       the request window of 15.5 to 19.5 cycles
                outputs that rise before E + 15 and the     let a design that takes pss_nid2 one
                new one from E + 15 on, where E is the      cycle early or late pass
                measured copy edge
   crossings    the decimation phases fail unless the       the lock check at pss_threshold means
                model and sts_ssb_lock each lock at some    something only where both outcomes occur
                but not all of the 8 phases                 (5 of 8 phases lock at every period)
   ===========  ==========================================  ==========================================

The review of these changes and its findings are given in the Tsunami-LCT
design review, Section 7.
