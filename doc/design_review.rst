.. ===========================================================================
.. design_review.rst  Review findings and their coverage
.. ===========================================================================

============================
Tsunami-LCT design review
============================

1 Scope
=======

The plan was reviewed against the requirements before the RTL was written,
by working concrete cases through it: area and pins against the
floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. A second reading of the plan
added the cases of Section 3. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that
covers it. Test names are the testbench runs (``+test=NAME``) of
``design.json``, except ``tdd_full``, whose 20 ms of simulated time does
not fit the sign-off run list and which ``make bench-long`` runs in CI.
Flow runs are the make targets of the repository.

2 First review
==============

Table 1 lists the findings of the first review.

.. table:: Table 1. First review

   ===  ========  ===========================================  ===============================================  ==================================
   ID   Severity  Failing case                                 Fix                                              Covered by
   ===  ========  ===========================================  ===============================================  ==================================
   R1   high      SSB 8 subcarriers off the carrier centre     rotator u_shift moves residue and copy by k      run ``raster``
                  gives a PSS peak about 21 dB down, so the    times 15 kHz before decimation
                  block never locks
   R2   high      TDD timing kept modulo a 5 ms SSB period     frame timer modulo 20 ms, loaded at lock from    runs ``tdd``, ``tdd_full``
                  puts a 2 ms pattern two slots off in every   the SSB position and a 20 ms frame offset
                  second period
   R3   medium    a cross-correlation started at               sweep starts when 166 samples past the SSB are   run ``lags``
                  confirmation reads copy samples not yet      written
                  written at lags above about 16
   R4   medium    search started from the oldest sample        fill counter, start two words after the oldest   run ``search``
                  reads unwritten rows after a core reset       written word
   R5   medium    several SSBs of one PSS in a burst whose     after acquisition, search and miss count only    run ``swap``
                  order of strength changes break the lock     within 2 samples of the reference position
   R6   high      OCC gate with scan_en as test enable         OCC gates without test enable (dlclkp)           OCC netlist simulation
                  passes a runt when scan_en falls while the                                                    (make occ-sim)
                  clock is high
   R7   high      a toggle handshake cleared by a reset         four-phase request per domain acting on the      run ``ring``
                  reloads defaults or keeps stale fields by    rising request, reload request from a domain
                  parity                                       that leaves reset
   R8   high      scan_clk clocking the ring in capture,        clk_cfg mux passes clk_cfg outside shift,        capture-mode timing; OCC
                  with one OCC always firing                   test_dom_sel 00 and 11                           simulation with 00 and 11
   R9   medium    scan_en constant in every mode leaves the    scan_en live in capture, case analysis on the    capture-mode constraints
                  path from the pin to every scan enable        mux select pins, paths bounded                   (signoff early)
                  untimed
   R10  medium    FIFO cleared from one side only lets a       reset synchronizer for the other side's reset    run ``crossings``
                  write land while the other pointer leaves    in each domain
                  reset
   R11  medium    shifts in the first clk_cfg edges after      release delay of the ring stated in the          run ``resets``
                  rst_cfg_n are lost                           specification (Section 2.4)
   R12  high      clk_smp sinks in the west column put         every clk_smp register in the sample domain      region guides in the floorplan;
                  insertion at 4.05 to 4.53 ns                 (region guides)                                  placed insertion estimate in runs/
   R13  high      clk_core sinks 3 mm from the root put        estimator at the channel's west end, every       region guides; placed insertion
                  insertion at 3.4 to 4.0 ns                   clk_core register within 2.3 mm                  estimate in runs/
   R14  medium    a 300 um dout0 route breaks the 27.6 fF      capture registers placed at the dout0 pins       placement script and floorplan check
                  output limit on about 280 nets                                                                (make checks)
   R15  medium    scan port registers of three domains see     scan ports timed against the scan_clk pin,       shift-mode constraints
                  scan_clk through roots of different delay    chain ends listed as clocked apart               (signoff early)
   R16  medium    macros flush with the die edge leave no      routing strip of 10 um between every macro and   floorplan check (make checks)
                  route to the port 1 tie-offs                 the die edge
   R17  medium    the rotator takes the estimate to about      CANCEL_TAPS set from the first synthesis         runs/synth_first.rst
                  39,800 cells at 8 taps
   ===  ========  ===========================================  ===============================================  ==================================

3 Second review
===============

Table 2 lists the cases of the second reading. Each held against the plan
as it then stood.

.. table:: Table 2. Second review

   ===  ========  ===========================================  ===============================================  ==================================
   ID   Severity  Failing case                                 Fix                                              Covered by
   ===  ========  ===========================================  ===============================================  ==================================
   S1   high      a frame offset written after a relock on     a new offset moves the frame timer by the        run ``relock``
                  another SSB never reaches the frame timer,   change, and the TDD outputs stay inactive after
                  so the switch points stay 0.5 ms wrong        each lock until the next update
   S2   high      rst_smp_n alone leaves lock and TDD timing   the synchronized rst_smp_n restarts the core     run ``workload``
                  valid on a broken sample count                datapath and clears the status
   S3   medium    rst_smp_n clears FIFO read logic             both edges of the reset synchronized in          run ``crossings``
                  asynchronously inside the setup window of    clk_core as a synchronous clear, write pointer
                  running clk_core counters                    synchronizer of three stages
   S4   medium    an update made while another domain's        staging register copied to the shadow once no    run ``ring``
                  handshake is open is lost                    handshake is open, a domain in reset holds none
   S5   medium    rst_cfg_n during an update gives a domain    requests dropped at once, shadow cleared two     run ``ring``
                  a mixed configuration                        clk_cfg cycles later, longer minimum length
   S6   medium    two SSBs of equal strength alternating as    a candidate confirmed by hits within 2 samples,  run ``swap``
                  the strongest never give two consistent      replaced only after misses
                  bursts, so the block never locks
   ===  ========  ===========================================  ===============================================  ==================================
