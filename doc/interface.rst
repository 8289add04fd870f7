.. ===========================================================================
.. interface.rst  Ports, ring fields and their timing
.. ===========================================================================

=======================
Tsunami-LCT interface
=======================

1 Design
========

tsunami_lct presents four interfaces. The transceiver interface delivers
donor receive samples and copy samples on clk_smp, and the block returns the
residue on the same clock. The repeater controller reads status outputs on
clk_core and programs the block through a 128-bit register ring on clk_cfg.
Clocks, resets, scan and test pins make up the rest. This document gives
what is seen at these ports, cycle by cycle. The functions behind them are
those of the Tsunami-LCT block specification, and the nanosecond budgets of
the pins are in the Tsunami-LCT integration notes, Section 5.

An input sample lasts two clk_smp cycles (32.55 ns). A history sample is
eight input samples (260.4 ns, about 21.3 clk_core cycles). Positions,
periods, lags and frame times in the core domain count history samples.

2 Ports
=======

Table 1 lists the ports. The reset column gives the value of an output
while the reset of its domain is asserted, and until the output first
changes after it.

.. table:: Table 1. Ports

   ==============  ===  =====  ========  =====  ================================================
   Port            Dir  Width  Clock     Reset  Function
   ==============  ===  =====  ========  =====  ================================================
   clk_core        in   1                       core clock, 82 MHz
   clk_smp         in   1                       sample clock, 61.44 MHz, forwarded with the
                                                samples
   clk_cfg         in   1                       ring clock, 10 MHz
   scan_clk        in   1                       scan shift clock, 20 MHz
   rst_core_n      in   1      async            clk_core domain reset, active low
   rst_smp_n       in   1      async            clk_smp domain reset, active low
   rst_cfg_n       in   1      async            clk_cfg domain reset, active low
   test_mode       in   1      static           0 in func, 1 in shift and capture
   test_dom_sel    in   2      static           capture domain of a pattern (Section 7)
   scan_en         in   1      scan_clk         scan enable, 0 in func
   scan_in         in   8      scan_clk         scan chain inputs
   scan_out        out  8      scan_clk  0      scan chain outputs, tied low in the RTL
   rx_i, rx_q      in   12     clk_smp          donor receive sample, two's complement
   cp_i, cp_q      in   12     clk_smp          copy of the transmitted sample, two's
                                                complement
   smp_valid       in   1      clk_smp          sample present, in every second cycle
   res_valid       out  1      clk_smp   0      one-cycle pulse with each residue
   res_i, res_q    out  12     clk_smp   0      residue e[n], two's complement
   sts_ssb_lock    out  1      clk_core  0      SSB locked
   sts_ssb_event   out  1      clk_core  0      one-cycle pulse at each confirmed SSB
   sts_ssb_pos     out  20     clk_core  0      position of the last confirmed SSB
   sts_loop_valid  out  1      clk_core  0      sts_loop_delay is valid
   sts_loop_delay  out  7      clk_core  0      loop delay in history samples
   sts_tdd_dl      out  1      clk_core  0      downlink
   sts_tdd_switch  out  1      clk_core  0      one-cycle pulse at each change of sts_tdd_dl
   sts_slot_start  out  1      clk_core  0      one-cycle pulse at each 0.5 ms slot start
   sts_corr_valid  out  1      clk_core  0      one-cycle pulse with each correlation output
   sts_corr_xcorr  out  1      clk_core  0      0 for a PSS output, 1 for a cross-correlation
   sts_corr_mag    out  14     clk_core  0      magnitude of the correlation output
   cfg_sdi         in   1      clk_cfg          ring serial input
   cfg_shift       in   1      clk_cfg          shift the ring one bit
   cfg_update      in   1      clk_cfg          copy the ring into the configuration
   cfg_capture     in   1      clk_cfg          load the status snapshot into the ring
   cfg_sdo         out  1      clk_cfg   0      ring serial output, ring bit 0
   ==============  ===  =====  ========  =====  ================================================

Every output comes from a register. The status outputs are also 0 while
search_en is 0 and while rst_smp_n holds the core datapath in its restart
(Tsunami-LCT block specification, Section 7.7). Each input is taken at the
rising edge of its clock.

3 Sample interface
==================

3.1 Input protocol
------------------

rx_i, rx_q, cp_i, cp_q and smp_valid are registered at every rising edge of
clk_smp. A sample is presented by driving rx, cp and smp_valid = 1 together
for one cycle, every second cycle. cp[n] must be the copy of the transmitted
sample that belongs to the same instant as rx[n]. A gap, in which smp_valid
stays low in a sample cycle, gives a sample of zero on rx and cp. The zero
sample enters the canceller, the delay line and the histories like any
other, and its residue carries res_valid = 0. Gaps are allowed at any
point and need no recovery.

3.2 Sample phase
----------------

The first registered smp_valid of 1 after rst_smp_n is released sets the
sample phase. That cycle is a sample cycle, and from then on every second
cycle is one. A smp_valid in the other phase is ignored, and its data is
not used. The phase is kept until the next rst_smp_n. A source that moves
its smp_valid to the other phase thus delivers only zero samples until
rst_smp_n is asserted again. Before the first smp_valid no sample is taken,
the residue outputs stay 0 and nothing reaches the histories.

3.3 Residue output
------------------

Table 2 gives the timing at the sample pins, counted in clk_smp edges from
the edge A that registers rx[n] at the pins.

.. table:: Table 2. Sample timing

   ============  ==============================================================
   Edge          Seen at the ports
   ============  ==============================================================
   A             rx[n], cp[n] and smp_valid registered at the pins
   A + 2         e[n] on res_i and res_q, res_valid = 1 if sample n was present
                 (RX_TO_RES = 2)
   A + 3         res_valid returns to 0, res_i and res_q still hold e[n]
   A + 4         e[n + 1] on res_i and res_q
   A + 8         e[n + 3], the first residue that shows the coefficient update
                 from e[n]
   ============  ==============================================================

res_valid is high for one cycle in every sample cycle that carries a
sample, so it pulses at most every second cycle. res_i and res_q change
once per sample cycle and hold for two cycles. They also change with the
residue of a zero sample, which is the negated canceller estimate and not
zero, so they carry meaning only together with res_valid. RX_TO_RES is
constant, and the loop from a residue to the first residue that shows its
update is three samples (six cycles) for any CANCEL_TAPS from 6 to 12.

The copy enters the tap line as c[n] = cp[n - D - 3], where D is cp_delay,
and as 0 before cp[0] has been written. rst_smp_n clears the coefficients,
and they change only while adapt_en is 1, so until adaptation is enabled
after a reset the residue equals rx.

res_sat_count counts the residues with res_valid = 1 that have a clamped
component, stops at 65,535 and is cleared only by rst_smp_n. It is read
through the ring (Table 8).

4 Status interface
==================

4.1 Outputs
-----------

Table 3 gives each status output, the events that change it and what
clears it. A clear is rst_core_n, which acts at once, search_en = 0, which
acts at the next clk_core edge, or the restart of the core datapath by
rst_smp_n, which acts within 4 clk_core cycles of the assertion.

.. table:: Table 3. Status outputs

   ==============  ============================================================  ============
   Output          Changes                                                       Cleared by
   ==============  ============================================================  ============
   sts_ssb_lock    rises with the sts_ssb_event of the hit that reaches           clear
                   lock_count hits, falls at the miss that reaches miss_limit
                   while locked
   sts_ssb_event   high for one cycle at each confirmed SSB: the hit that        clear
                   locked and each later hit while locked
   sts_ssb_pos     pos(h) = h mod P of the confirmed SSB, updated at the edge    clear
                   of each sts_ssb_event and held between them
   sts_loop_valid  rises at the end of the first complete sweep while locked,    clear
                   stays high through later sweeps, falls with sts_ssb_lock
   sts_loop_delay  lag 0 to 127 of the largest cross-correlation magnitude,      clear
                   first lag on a tie, updated at the end of each complete
                   sweep
   sts_tdd_dl      1 while (T mod tdd_period) < tdd_dl_len, once the TDD         clear, loss
                   outputs are active (Section 4.3), updated every 18 cycles     of lock
   sts_tdd_switch  high for one cycle in the first cycle of each new             clear
                   sts_tdd_dl value, including its first rise after
                   activation and its fall at a lost lock
   sts_slot_start  high for one cycle each time T takes a new multiple of        clear, loss
                   1,920 while the TDD outputs are active                        of lock
   sts_corr_valid  high for one cycle with each correlation output               clear
   sts_corr_xcorr  0 for a PSS output and 1 for a cross-correlation output,      clear
                   updated at the edge of each sts_corr_valid and held
   sts_corr_mag    magnitude mag of the output, 0 to 4,096, updated at the       clear
                   edge of each sts_corr_valid and held (bit 13 is always 0)
   ==============  ============================================================  ============

When the lock is lost, sts_tdd_dl falls with a switch pulse if it was 1.
A clear takes the TDD outputs to 0 without a pulse, as it does every
status output. All three follow the frame timer T of the Tsunami-LCT block
specification, Section 7.4.

4.2 Timing relations
--------------------

Table 4 gives the fixed relations between the status outputs, in clk_core
cycles.

.. table:: Table 4. Status timing

   ==========================================  ===================================================
   Event                                       Relation
   ==========================================  ===================================================
   PSS output and cross-correlation output     each kind comes at a fixed cycle of the slot,
                                               8 cycles from the other, so two sts_corr_valid
                                               pulses are a multiple of 8 cycles apart
   successive PSS outputs                      at least 16 cycles apart
   successive cross-correlation outputs        at least 16 cycles apart, lags 0 to 127 in order
   sts_ssb_event, rise of sts_ssb_lock         2 cycles after the sts_corr_valid of the PSS
                                               output at position r + 2 that decides the window
   fall of sts_ssb_lock                        2 cycles after the deciding PSS output of the
                                               window that reaches miss_limit, together with the
                                               fall of sts_loop_valid and the TDD outputs
   sts_loop_valid, sts_loop_delay              1 cycle after the sts_corr_valid of lag 127
   first lag of a sweep                        once h + 184 history samples are written, where h
                                               is the confirmed SSB that started the sweep
   start of a TDD round                        every 18 cycles, at the edges X + 18k after
                                               the restart of the core datapath, where the
                                               PSS outputs rise at the edges X + 16m + 1
   sts_tdd_dl and sts_tdd_switch               at the edge S + 18 for the round that starts at
                                               edge S, 19 to 36 cycles after T takes the value
                                               that they show
   sts_slot_start                              1 cycle after T takes the multiple of 1,920
   ==========================================  ===================================================

While the search works through a backlog, it gives one PSS output every 16
cycles. Once it has caught up with the writer it follows the history
samples, at one output every 21.3 cycles on average. On a full history the
search starts with a backlog of about 3,960 windows, and catches up after
about 15,800 slots (3.1 ms), because it gains a quarter of a sample a
slot.

4.3 TDD activation
------------------

After each new lock the TDD outputs stay at 0 until a configuration update
is counted. E is the edge at which an update reaches clk_core. The first
update that reaches clk_core at least one edge after the edge at which
sts_ssb_lock rises counts, even one that changes no field. An update that
reaches clk_core at the edge at which sts_ssb_lock rises is not counted,
and its frame_offset moves T at E + 3. The tdd_period and tdd_dl_len of the
counted update come into use at edge A = E + 3, together with the move of T
by its frame_offset. When the update changes the frame offset and
sts_ssb_event rises at edge E + 2 while sts_ssb_lock is already high, A is
E + 4. The outputs become active at the end of the first TDD round that
starts at edge A + 1 or later, 22 to 40 cycles after edge E, and the first
sts_tdd_dl value gives a switch pulse if it is 1. The rounds and the
pattern in use are those of the Tsunami-LCT block specification, Section
7.5.

5 Register ring
===============

5.1 Serial protocol
-------------------

The ring is a shift register of 128 bits. cfg_sdi, cfg_shift, cfg_update
and cfg_capture are taken at the rising edge of clk_cfg. cfg_sdo is ring
bit 0 and changes only after an edge that shifts or captures.

A configuration is written in 128 cycles with cfg_shift = 1, carrying ring
bits 0 to 127 on cfg_sdi in that order, followed by one cycle with
cfg_update = 1. The bit shifted in first ends in ring bit 0. A status read
starts with one cycle of cfg_capture = 1, after which cfg_sdo shows status
bit 0. Each shift then brings the next bit, so bit k is on cfg_sdo after k
shifts. A read and a write can share the same 128 shifts, and the next
cycle can carry cfg_update and cfg_capture together to start the next
round.

cfg_update copies the whole ring. After a capture the controller must
shift in a full configuration before the next cfg_update, because the ring
otherwise still holds status bits, which would become configuration. The
configuration cannot be read back. The ring returns what was shifted in
only until the next capture. The ring takes its first command at the 3rd
rising clk_cfg edge after rst_cfg_n rises, and ignores commands at the 1st
and 2nd.

Table 5 gives the outcome of the commands in one cycle. cfg_capture wins
over cfg_shift, and cfg_update always takes the ring as it stood before
the edge.

.. table:: Table 5. Ring commands

   =======  =====  =======  ==================================  ====================================
   capture  shift  update   Ring after the edge                 Staging register after the edge
   =======  =====  =======  ==================================  ====================================
   0        0      0        unchanged                           unchanged
   0        1      0        {cfg_sdi, ring[127:1]}              unchanged
   0        0      1        unchanged                           ring before the edge
   0        1      1        {cfg_sdi, ring[127:1]}              ring before the shift
   1        0      0        status snapshot                     unchanged
   1        1      0        status snapshot, cfg_sdi is lost    unchanged
   1        0      1        status snapshot                     ring before the capture
   1        1      1        status snapshot, cfg_sdi is lost    ring before the capture
   =======  =====  =======  ==================================  ====================================

5.2 Configuration fields
------------------------

Table 6 gives the configuration fields. Ring bits 31:30 and 127:125 belong
to no field. They are stored in the ring only and have no effect. The
defaults hold after each reset of a domain until the ring reloads it, and
are sent to both domains after rst_cfg_n.

.. table:: Table 6. Configuration fields

   =============  =======  =====  =======  ====================  ==================================
   Field          Bits     Width  Default  Range                 Unit and function
   =============  =======  =====  =======  ====================  ==================================
   adapt_en       0        1      0        0, 1                  canceller adaptation enable
   adapt_force    1        1      0        0, 1                  adapt regardless of the downlink
                                                                 state
   lms_mu         5:2      4      8        0 to 15               LMS step 2^-mu
   cp_delay       13:6     8      0        0 to 255              copy delay D, input samples
   freq_k         24:14    11     0        -1,024 to 1,023       rotation, steps of 15 kHz, two's
                                                                 complement
   quant_shift    29:25    5      14       0 to 31               quantizer shift, bits
   search_en      32       1      0        0, 1                  PSS search enable
   pss_nid2       34:33    2      0        0 to 2 (3 reads as    N_ID(2) of the PSS reference
                                           0)
   ssb_period     54:35    20     76,800   1,024 to 614,400      SSB period P, history samples
   pss_threshold  67:55    13     1,024    0 to 4,096            detection threshold on the
                                                                 magnitude
   lock_count     70:68    3      3        2 to 7 (0 and 1 read  window hits to lock
                                           as 2)
   miss_limit     73:71    3      3        1 to 7 (0 reads as    misses to drop the candidate or
                                           1)                    lose the lock
   frame_offset   90:74    17     0        0 to 76,799           frame time of the locked SSB,
                                                                 history samples
   tdd_period     107:91   17     7,680    divisors of 76,800    TDD period, history samples
   tdd_dl_len     124:108  17     0        0 to tdd_period       downlink samples at the start of
                                                                 each period
   =============  =======  =====  =======  ====================  ==================================

Bits 29:0 belong to clk_smp and bits 124:32 to clk_core. A threshold above
4,096 detects nothing. A frame_offset from 76,800 to 131,071 is reduced by
76,800. A tdd_dl_len of tdd_period or more holds sts_tdd_dl at 1.

All fields of one domain change in the same clock cycle of that domain.
The two domains take an update through separate handshakes, so the order
in which the clk_smp and clk_core fields of one update take effect is
free. Table 7 gives the step at which each field is read. A field read at
an edge takes the value in use in the cycle before that edge.

.. table:: Table 7. When a field takes effect

   =============  ==========================================================================
   Field          Read
   =============  ==========================================================================
   adapt_en,      in the first cycle in which e[n] is on res_i and res_q, for the update from
   adapt_force    e[n], together with the downlink state, so the change first shows in
                  e[n + 3]
   lms_mu         in that same cycle, for the step of the update from e[n]
   cp_delay       in the cycle after the sample cycle of n, for the copy c[n + 3] = cp[n - D]
   freq_k         in the first cycle in which e[n] is on res_i and res_q, as the step
                  phi[n + 1] = phi[n] + freq_k, so the phase stays continuous
   quant_shift    at the 11th clk_smp edge after e[8m + 7] is on res_i and res_q, once for
                  both the residue and the copy of history sample m
   search_en      a rise starts the search at the next clk_core edge (Section 6.3), a fall
                  stops the search and any sweep and clears the status at the next edge
   pss_nid2       once for each PSS window, at the clk_core edge that ends slot cycle 3,
                  before its segments are formed, 14 cycles before its sts_corr_valid rises
   ssb_period     at each start of the search, that is a rise of search_en or a restart of
                  the core datapath with search_en = 1
   pss_threshold  at each span end and each window decision
   lock_count,    at each window decision, against the hits and misses counted so far
   miss_limit
   frame_offset   at each lock, and while locked 3 cycles after it reaches clk_core, or 4
                  after a confirmed SSB (Section 6.3), when T moves by the change
   tdd_period,    at the edge at which T moves by the frame_offset of the same update,
   tdd_dl_len     or 3 cycles after it reaches clk_core without a move, and then at the
                  start of each TDD round, together with T
   =============  ==========================================================================

A return to the search state after a dropped candidate or a lost lock
keeps the P of the running search. A new ssb_period applies only after
search_en has been 0.

5.3 Status fields
-----------------

cfg_capture loads the status snapshot of Table 8 into the ring. Bits
127:61 read as 0.

.. table:: Table 8. Status fields

   =============  =====  =====  =======  ==========================================================
   Field          Bits   Width  Domain   Function
   =============  =====  =====  =======  ==========================================================
   ssb_lock       0      1      core     as sts_ssb_lock
   ssb_pos        20:1   20     core     as sts_ssb_pos
   loop_valid     21     1      core     as sts_loop_valid
   loop_delay     28:22  7      core     as sts_loop_delay
   loop_mag       41:29  13     core     magnitude at the loop delay, updated and cleared
                                         with loop_delay
   est_state      43:42  2      core     0 search, 1 candidate, 2 locked, 3 does not occur
   hist_full      44     1      core     1 once 4,096 history samples are written since the
                                         restart of the core datapath
   res_sat_count  60:45  16     smp      residues with res_valid and a clamped component,
                                         saturating at 65,535
   =============  =====  =====  =======  ==========================================================

The core fields of one snapshot come from one clk_core cycle, and
res_sat_count from one clk_smp cycle. The two parts are taken
independently. A snapshot is at most 5 us old when it is captured once
clk_cfg has run for 10 cycles. A capture within 10 clk_cfg cycles of a
restart after a stop can return the status from before the stop.

5.4 Update and reload latencies
-------------------------------

Table 9 gives the latencies of the ring, from the clk_cfg edge that takes
cfg_update (edge U). Domain cycles are clk_core or clk_smp cycles. A
synchronizer that resolves late adds one cycle of its clock.

.. table:: Table 9. Ring latencies

   ====================================  ==================================================
   Step                                  Time
   ====================================  ==================================================
   staging register written              edge U
   shadow loaded, if no handshake open   edge U + 1
   request to each domain out of reset   edge U + 2
   new configuration in use              within 2 clk_cfg cycles and 3 domain cycles of U
   handshake closed                      7 clk_cfg cycles after U, 9 with late synchronizers
   next update copied into the shadow    at the edge after both handshakes have closed
   reload after a domain reset           within 0.5 us of the release of that reset, with
                                         clk_cfg running and rst_cfg_n high
   defaults after rst_cfg_n              within 0.6 us of the release of rst_cfg_n
   ====================================  ==================================================

Updates 10 or more clk_cfg cycles apart each reach both domains. Closer
updates are merged, as Section 6.4 describes.

6 Concurrent requests
=====================

6.1 Memories
------------

Each history bank has one port, which serves the writes and the reads. The
engine works in slots of 16 clk_core cycles. The PSS search reads the
residue banks in slot cycles 15 to 7, and the sweep reads the copy banks in
cycles 7 to 15. A residue write may use only cycles 8 to 14 and a copy
write only cycles 0 to 6. A residue write that is pending takes the first
of its free cycles, and the reads of the sweep reference wait while it is
pending and take the following free cycles. A write and a read thus never
meet on a bank, and their order is fixed by the slot. A word is written
about every 85 cycles, so a write waits at most one slot. A window is read
only when the words up to (p >> 2) + 32 were written two cycles before its
first read, so no read reaches a word that is still to be written.

The delay RAM has one port as well. In each input sample it takes the
write of cp[n] in the sample cycle and the read of the word for c[n + 3]
in the next cycle, so the two do not share a cycle. With cp_delay = 0 the
read returns the word written in the cycle before. With cp_delay = 255 it
returns the word that the next write will replace, which still holds
cp[n - 255]. A word that has not been written since the reset reads as 0,
whatever the SRAM holds.

6.2 Configuration changes in flight
-----------------------------------

A sample or a correlation in flight reads each field at the step of Table
7, so a change that arrives while it runs acts from that step on. The
cases that need more are the following.

* cp_delay while the canceller adapts. From the next sample the tap line
  takes copies at the new alignment, and the K + 2 copies already in the
  line (K = CANCEL_TAPS) shift out at the old one. The coefficients are neither cleared nor
  moved. Each update uses the copies that formed its own residue, so the
  update stays consistent, and the canceller reconverges to the new
  alignment. The residue rises until it has.

* freq_k changes the phase step from the next sample, without a phase jump.
  History samples that straddle the change mix both rotations.

* quant_shift changes between two history samples and not inside one.

* pss_nid2 in a PSS window. The reference is chosen once for each window,
  so a new pss_nid2 applies from the first window whose segments are formed
  after it reaches clk_core, and every output uses one reference whole.
  The span or window in progress holds outputs of the old reference
  followed by outputs of the new one. For a search on the new reference
  alone, an update that changes pss_nid2 should set search_en = 0, and a
  second update set it to 1 again.

* pss_threshold in a span or a window. The threshold is compared once,
  when the span ends or the window is decided, so the value in force at
  that cycle applies to the whole span or window.

* tdd_period, tdd_dl_len and frame_offset while the TDD outputs are
  active. Each TDD round takes T, tdd_period and tdd_dl_len together at
  its start, and an update brings its pattern into use at the same edge at
  which its frame offset moves T. Every sts_tdd_dl value thus follows
  either the old or the new setting at one value of T. The change applies
  from the first round that starts after that edge, sts_tdd_dl changes at
  most once because of it, and sts_tdd_switch pulses once only if the
  value changes.

* lock_count and miss_limit act at the next window decision. A lock_count
  lowered below the hits already counted locks at the next hit, and a
  miss_limit lowered below the misses already counted acts at the next
  miss.

6.3 Search, sweep and frame timer
---------------------------------

A rise of search_en takes the start p0 = 4 (w_old + 2) from the words
written in that cycle, where w_old is the oldest written word. The
estimator then computes p0 mod P in 48 cycles, and with windows ready the
first PSS output comes within about 90 cycles of the update. An update
that writes search_en = 1 while it is already 1 does not restart the
search.

A fall of search_en while a sweep runs stops the search and the sweep at
the next clk_core edge. No further sts_corr_valid follows, not even from
outputs already in the pipeline, the sweep reference is discarded, and
the status outputs are 0. search_en cannot rise while a sweep runs,
because a sweep needs a lock and a lock needs the search.

A lost lock while a sweep runs stops the sweep at once and drops its
cross-correlation outputs in the pipeline, while the PSS outputs go on.
The sweep gives no loop delay. A confirmed SSB that arrives while a sweep
runs gives its sts_ssb_event and sts_ssb_pos but starts no sweep, and the
running sweep completes on its own reference.

A new frame_offset while locked moves T by (new - old) mod 76,800, 3
cycles after the update reaches clk_core. When a confirmed SSB raises
sts_ssb_event 2 cycles after the update reaches clk_core, its drift
correction moves T first and the offset move follows one cycle later, so
T takes both. If the TDD outputs are active they follow the moved T from
the next round that starts, sts_tdd_switch pulses if sts_tdd_dl changes,
and sts_slot_start pulses if T lands on a multiple of 1,920. While not
locked a new frame_offset is only recorded and is used at the next lock.

6.4 Ring commands and handshakes
--------------------------------

A cfg_update while a handshake is open writes the staging register at
once, and the staging register waits. When the handshakes with both
domains are closed, the latest staging value is copied into the shadow and
sent. An update that a later one overwrites before it is sent does not
reach the domains, while the last update always does. A domain in reset
holds no handshake open, so an update made while it is in reset goes to
the other domain at once and reaches the reset domain with its reload.
Several commands in one cycle act as Table 5 gives.

6.5 Resets during transfers
---------------------------

rst_smp_n while a FIFO word crosses clears the write pointer at once. The
read side sees the reset through a two-flop synchronizer and clears
itself, no later than the three-flop pointer synchronizer can show the
cleared pointer, so it does not take a word from a broken pointer. Words in
the FIFO and in its read register are discarded, and the core datapath
restarts with the first word written after the sample domain leaves
reset. rst_core_n acts the same way from the other side, and the write
side writes no word until both sides are out of reset.

A domain reset drops the configuration handshake of that domain once the
ring has seen the reset through its synchronizer, within 3 clk_cfg cycles,
and its release is the reload request. A domain reset below the minimum
length of 400 ns, and shorter than 300 ns, can end before the ring has
dropped the request. The domain then copies
the shadow on the old request, and the reload that follows replaces it
within 0.5 us. If the ring loads a waiting update into the shadow at the
clk_cfg edge that drops the request, that copy can mix old and new fields
until the reload.

rst_cfg_n during an update lowers the requests at once and holds the
shadow for two more clk_cfg cycles. Each domain ends with either its old
configuration or the complete new one, never a mixture, and after
rst_cfg_n rises both domains receive the defaults. With the defaults
search_en and adapt_en are 0, so the estimator returns to its search state
with its status cleared, and the coefficients stay as they are.

The status handshake of a domain in reset is dropped as well. The ring
keeps the last snapshot of that domain until the first snapshot after the
reset arrives, about 1 us after the release, so a capture during a domain
reset returns the status from before it. rst_cfg_n clears the ring copies
of the snapshots, and a capture within about 1 us of its release returns
zeros for the fields not yet sent.

7 Test pins
===========

Table 10 gives the test pins and the rules for them. The sequence that the
tester follows is in the Tsunami-LCT integration notes, Section 3.

.. table:: Table 10. Test pins

   ============  =================================================================
   Pin           Use
   ============  =================================================================
   test_mode     0 in func, 1 in shift and capture, static. 1 bypasses the reset
                 synchronizers, so the resets act straight from the pins.
   scan_en       1 in shift, 0 in capture and in func. It is the test enable of
                 the functional clock gates, so it must be 0 in func.
   test_dom_sel  capture domain of a pattern, set before scan_en falls and held
                 through the pattern (Table 11)
   scan_clk      shift clock, reaches every scan flop while test_mode and scan_en
                 are both 1
   scan_in       chain inputs, taken at the rising edge of scan_clk
   scan_out      chain outputs, the last flop of each chain after stitching,
                 changing after the rising edge of scan_clk
   ============  =================================================================

test_dom_sel selects the capture pulses of a pattern, as Table 11 gives.

.. table:: Table 11. Capture domain

   ============  ==============================================================
   test_dom_sel  Capture pulses
   ============  ==============================================================
   00            none from either OCC, the ring captures on tester pulses of
                 clk_cfg
   01            one launch and one capture pulse of clk_core
   10            one launch and one capture pulse of clk_smp
   11            none
   ============  ==============================================================
