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
added the cases of Section 3, and a reading of the first routed design and
its sign-off run added those of Section 4. Each row gives the failing
case, its severity, the fix now in the specification, and the test or run
that covers it. Test names are the testbench runs (``+test=NAME``) of
``design.json``, except ``tdd_full``, whose 20 ms of simulated time does
not fit the sign-off run list and which ``make bench-long`` runs in CI.
Flow runs are the make targets of the repository.

2 First review
==============

Table 1 lists the findings of the first review.

.. list-table:: Table 1. First review
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - SSB 8 subcarriers off the carrier centre gives a PSS peak about 21 dB down, so the block never locks
     - rotator u_shift moves residue and copy by k times 15 kHz before decimation
     - run ``raster``
   * - R2
     - high
     - TDD timing kept modulo a 5 ms SSB period puts a 2 ms pattern two slots off in every second period
     - frame timer modulo 20 ms, loaded at lock from the SSB position and a 20 ms frame offset
     - runs ``tdd``, ``tdd_full``
   * - R3
     - medium
     - a cross-correlation started at confirmation reads copy samples not yet written at lags above about 16
     - sweep starts when 166 samples past the SSB are written
     - run ``lags``
   * - R4
     - medium
     - search started from the oldest sample reads unwritten rows after a core reset
     - fill counter, start two words after the oldest written word
     - run ``search``
   * - R5
     - medium
     - several SSBs of one PSS in a burst whose order of strength changes break the lock
     - after acquisition, search and miss count only within 2 samples of the reference position
     - run ``swap``
   * - R6
     - high
     - OCC gate with scan_en as test enable passes a runt when scan_en falls while the clock is high
     - OCC gates without test enable (dlclkp)
     - OCC netlist simulation of the routed netlist (make occ-sim), 13 of 13 scenarios, and the test-mode testbench tsunami_lct_occ_tb
   * - R7
     - high
     - a toggle handshake cleared by a reset reloads defaults or keeps stale fields by parity
     - four-phase request per domain acting on the rising request, reload request from a domain that leaves reset
     - run ``ring``
   * - R8
     - high
     - scan_clk clocking the ring in capture, with one OCC always firing
     - clk_cfg mux passes clk_cfg outside shift, test_dom_sel 00 and 11
     - capture-mode timing of the full sign-off (runs/signoff_first.rst), and the OCC simulation with test_dom_sel 00 and 11
   * - R9
     - medium
     - scan_en constant in every mode leaves the path from the pin to every scan enable untimed
     - scan_en live in capture, case analysis on the mux select pins, paths bounded
     - capture-mode constrained, exceptions and slack checks of the full sign-off (runs/signoff_first.rst)
   * - R10
     - medium
     - FIFO cleared from one side only lets a write land while the other pointer leaves reset
     - reset synchronizer for the other side's reset in each domain
     - run ``crossings``
   * - R11
     - medium
     - shifts in the first clk_cfg edges after rst_cfg_n are lost
     - release delay of the ring stated in the specification (Section 2.4)
     - run ``resets``
   * - R12
     - high
     - clk_smp sinks in the west column put insertion at 4.05 to 4.53 ns
     - every clk_smp register in the sample domain (region guides)
     - make clock_check on the routed trees, 2.817 ns insertion on clk_smp at ss (runs/clock_tree_second.rst)
   * - R13
     - high
     - clk_core sinks 3 mm from the root put insertion at 3.4 to 4.0 ns
     - estimator at the channel's west end, every clk_core register within 2.3 mm
     - make clock_check on the routed trees, 3.400 ns insertion on clk_core at ss (runs/clock_tree_second.rst)
   * - R14
     - medium
     - a 300 um dout0 route breaks the 27.6 fF output limit on about 280 nets
     - capture registers placed at the dout0 pins
     - make layout_check (farthest dout0 load 23.8 um) and the electrical check of the full sign-off
   * - R15
     - medium
     - scan port registers of three domains see scan_clk through roots of different delay
     - scan ports timed against the scan_clk pin in the shift constraints, chain ends fixed by name so that their registers stay put
     - clocks check of the full sign-off; the pin-referred scan budgets stand open in signoff/pending
   * - R16
     - medium
     - macros flush with the die edge leave no route to the port 1 tie-offs
     - routing strip of 10 um between every macro and the die edge
     - routing and LVS checks of the full sign-off, with no open on any SRAM pin
   * - R17
     - medium
     - the rotator takes the estimate to about 39,800 cells at 8 taps
     - CANCEL_TAPS set from the first synthesis
     - runs/synth_first.rst

3 Second review
===============

Table 2 lists the cases of the second reading. Each held against the plan
as it then stood.

.. list-table:: Table 2. Second review
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - a frame offset written after a relock on another SSB never reaches the frame timer, so the switch points stay 0.5 ms wrong
     - a new offset moves the frame timer by the change, and the TDD outputs stay inactive after each lock until the next update
     - run ``relock``
   * - S2
     - high
     - rst_smp_n alone leaves lock and TDD timing valid on a broken sample count
     - the synchronized rst_smp_n restarts the core datapath and clears the status
     - run ``workload``
   * - S3
     - medium
     - rst_smp_n clears FIFO read logic asynchronously inside the setup window of running clk_core counters
     - both edges of the reset synchronized in clk_core as a synchronous clear, write pointer synchronizer of three stages
     - run ``crossings``
   * - S4
     - medium
     - an update made while another domain's handshake is open is lost
     - staging register copied to the shadow once no handshake is open, a domain in reset holds none
     - run ``ring``
   * - S5
     - medium
     - rst_cfg_n during an update gives a domain a mixed configuration
     - requests dropped at once, shadow cleared two clk_cfg cycles later, longer minimum length
     - run ``ring``
   * - S6
     - medium
     - two SSBs of equal strength alternating as the strongest never give two consistent bursts, so the block never locks
     - a candidate confirmed by hits within 2 samples, replaced only after misses
     - run ``swap``

4 Closure review
================

Table 3 lists the cases found by reading the first routed design, its
constraints, clock records and sign-off run, before the closure runs. No
flow was run for the reading itself.
C11 to C14 come from a later reading of release 1.0 at commit 065e14a and
from a clean sign-off of that commit.
C15 to C19 come from a reading of release 1.1 at commit 69b682f (README,
run records, constraints, integration notes and the routed picture), for
which no flow was run.

.. list-table:: Table 3. Closure review
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - medium
     - the scan port budgets could only be read against the mean clock arrival, and no limit held the outline
     - the specification's limits give scan_in and scan_out pin-referred budgets and a die area goal of 4,710,000 um2
     - sdc and goals checks (runs/limits_second.rst and the closure sign-off run)
   * - C2
     - high
     - insertion was measured without the 5% OCV derate of the targets, so clk_core at 3.400 ns was 3.57 ns against 3.5 ns
     - the clock check measures with the late derate and fails above a target; a designed clk_core trunk along the channel with the tree builder left the leaves
     - make clock_check (runs/clock_tree_third.rst, runs/clock_tree_fourth.rst)
   * - C3
     - medium
     - the mutation bar held only with the test-mode bench, which a release run leaves out
     - better tests on the main bench (the controllers in test mode in run ``resets``, every TDD and correlation output held or checked in every cycle); 25 of 30 caught with and without the extra bench; of the five survivors the project's proofs show 23, 24 and 32 equal (32 in functional mode) and 28 and 31 stay undecided (C11)
     - mutants check, open at 25 against 26
   * - C4
     - high
     - a TDD pattern change could give an sts_tdd_dl value of neither pattern and a stray sts_tdd_switch pulse, which turns the repeater the wrong way
     - each remainder round takes the frame timer and the pattern together, and an update's pattern comes into use with its frame offset (Section 7.5)
     - runs ``tdd`` and ``tdd_changes``, every cycle checked across 40 changes in downlink, uplink and at switch points
   * - C5
     - medium
     - a pss_nid2 change inside a window gave one output that mixed two references
     - the reference is taken once a window (Section 6.3)
     - run ``ring``, a change reaching clk_core in each of the 16 slot cycles
   * - C6
     - low
     - model and specification disagreed on the first window after a candidate at position 0 or 1
     - the window starts with the span's last outputs, judged again (Section 7.3), in model and specification
     - model self-test and the generated case ``span_wrap`` in run ``swap``
   * - C7
     - medium
     - the floorplan, grid, clock and port budgets were scattered over notes and run records
     - Sections 11 to 14 of the specification derive them
     - review of the figures against the runs named there
   * - C8
     - high
     - the controller benches had zero-delay gates and could not show a runt or a glitch
     - netlist simulations with SDF delays of the routed design at ss and ff
     - make occ-sim-timed and occ-sim-timed-mutant
   * - C9
     - medium
     - the scan netlist went out without a chain map or a test protocol
     - a chain map traced from the netlist, the scan shift simulation reading it, the protocol in the integration notes
     - make chains_mutant, scan-sim and scan-sim-mutant, and the chain flush of run ``resets`` on the netlist in gatesim
   * - C10
     - medium
     - the timing models were not compared with flat timing, and what they leave out was not stated
     - models in func and shift at ss and ff, each mode and corner in a session of its own, their arcs compared with flat timing
     - make model_compare and model_compare_mutant (runs/views_first.rst)
   * - C11
     - medium
     - the five surviving mutants were said to change no port value under any input, while every proof of them had stopped at its CPU limit with an empty log
     - a time-out multiplier of 15 in the sign-off configuration, which left the proofs' 20 s CPU limit as it was; the project's formal search of each survivor against the RTL from reset (tests/formal), which proved 24 equal at the ports of its unit, and paired k-induction proofs, which proved 23 equal and 32 equal in functional mode (in test mode 32 differs at the estimator's period register, not followed to a port); 28 and 31 stay undecided, and every document says so
     - runs/mutants_second.rst, runs/mutants_third.rst; mutants check, open at 25 against 26
   * - C12
     - medium
     - the twelve bench runs took 38.3 s of CPU against 40 s, so a loaded release run could fail on time alone
     - the SRAM model and the bench's waits, queues and scoreboards take fewer time steps and processes, with the same lines printed by every run; 22.1 s of CPU against 34.2 s in the same hour, coverage and every mutant verdict unchanged
     - runs/bench_time.rst
   * - C13
     - medium
     - sign-off reported clock_skew_ns 0.622 ns, the spread of scan_clk over all three trees in shift, and the project's derated skew only scaled each tree's spread by 1.05
     - the worst sink-pair skew with the 5% OCV and the common-path credit is measured per domain and stated in the specification (Section 13.3); it read 0.702 ns on clk_core and 0.636 ns on clk_smp, and the ECO now puts a delay buffer on each leaf whose earliest sink pairs above 0.52 ns, which gives 0.541 and 0.517 ns at ss; scan_clk across the three trees stays at 1.123 ns
     - runs/clock_skew_second.rst, runs/clock_skew_third.rst; make clock_skew_pairs at ss and ff; clock_skew_ocv in signoff/pending for scan_clk across the trees
   * - C14
     - low
     - the README gave 33,670 cells against the 33,661 synthesized cells of the run it cites
     - the README gives the synthesized count of that run and says which count it is
     - README, Table 1
   * - C15
     - medium
     - the layout had no spare cells, so any functional fix after tape-out needed a new placement and new base layers
     - 26 clusters of 13 spare cells (inverters, NAND2, NOR2, AND-OR-invert, OR-AND-invert, mux2, XOR2, buffer and two flip-flops with asynchronous reset), 338 cells or 1.0% of the logic, placed by each region's density before repair and fixed, inputs tied, flip-flops on their domain's tree (specification, Section 11.5)
     - runs/spare_cells.rst; every layout stage fails on a lost or moved spare; make layout_check and chains_mutant
   * - C16
     - medium
     - no scripted way existed to make a late fix in metal only
     - a scripted metal-only ECO stage (make metal_eco): it synthesizes a patched copy of the RTL, cuts the cones of the changed and new registers at nets of the layout proved equal, maps them onto the nearest free spares and routes only the touched nets, with every cell in place; it stops with one message on a change beyond the spare mix (integration notes, Section 8.6)
     - make metal_eco_drill on tests/eco/loop_valid.patch (one spare flip-flop and seven spare gates, 17 nets routed again): frozen with base_layers, placement, pins, pin_order and outline, equiv against its own synthesis, slack, DRC, LVS and antennas pass; make metal_eco_fail on a change that needs a flip-flop with asynchronous set (runs/metal_eco_drill.rst)
   * - C17
     - medium
     - func.sdc sources the sign-off installation's helper for the mean clock arrival, so the delivered constraints did not run in a chip flow without it
     - the views target writes stand-alone hand-off constraints of each mode with the helper's results written out, func at ss and ff apart (constraints/handoff/)
     - make handoff_compare among the own checks of make signoff: the same worst slacks, endpoint counts and endpoint slacks in every mode and corner, and a copy with one wrong arrival fails (runs/handoff_constraints.rst)
   * - C18
     - medium
     - the integration notes gave the planning power estimate while the sign-off had measured the power at the workload
     - the integration notes give the sign-off's power by group, the supply current, the activity and what it leaves out, and how the static drop relates to the 4 mW per SRAM of the plan
     - power and ir checks of the release 1.2 sign-off (integration notes, Section 7)
   * - C19
     - medium
     - in test mode rst_smp_n ran to the bypass mux in the sample region and back to the ring's synchronizer in the west column, 9.08 ns of the 10 ns bound, the smallest setup margin of the design
     - a copy of the bypass mux placed beside the synchronizer drives it alone (specification, Section 11.3)
     - runs/reset_bypass.rst; slack check of the release 1.2 sign-off

5 Clock gating review
=====================

The clock gating plan of the specification, Section 13.5, was reviewed
before the RTL took it, by a reviewer who had no part in the design and
who read only the requirements and the clocking sections of the
specification. Table 4 lists the findings G1 to G16 with the fix and the
test or run that covers each. C20 to C23 are the cases that led to the
plan, from a reading of release 1.2 at commit a82bae6 (README, run
records, integration notes' power section, clock sections and the routed
picture), for which no flow was run.

.. list-table:: Table 4. Clock gating review
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C20
     - medium
     - the sign-off splits power by group only, so no figure by unit or domain existed to aim the gating at
     - make power_split sums the sign-off's power analysis by unit, domain and register group, and gives each group's load fraction from the workload's toggle counts
     - runs/power_split.rst: its logic total within 2% of the sign-off's, and a bad input fails it
   * - C21
     - medium
     - 1,957 registers that load on a strobe (2,031 in the plan as first reviewed) took the clock in every cycle, behind a multiplexer that held them
     - 78 clock gates of 14 groups, each group's own load enable as the gate's enable and scan_en as its test enable (specification, Section 13.5)
     - testbench, gate-level runs, OCC and scan simulations and the slack, clocks and crossings checks of the release 1.3 sign-off
   * - C22
     - medium
     - the saving of the gating had no measured figure
     - power of release 1.2 and 1.3 at the same workload and corner, by the sign-off's groups and by unit and domain
     - runs/clock_gating.rst; power check of the release 1.3 sign-off
   * - C23
     - low
     - the mutant draw, the metal-only ECO drill, the hand-off constraints and the pending skew figure all depend on the RTL and layout
     - each renewed from the release 1.3 build
     - runs/signoff_release_1_3.rst
   * - G1
     - high
     - a gate beside a tap must match the tap's delay within 0.06 ns, the margin left on the clk_core sink-pair skew, and the plan showed no figure
     - measured on each trial layout (runs/clock_gating.rst): with the builder's leaves a gate drove up to eight of them at 1.4 ns of slew; the tree stage now gives each gate its own leaf buffers, two side by side for a large run, and the ECO's clock balance and the sink-pair check run as before
     - make clock_skew_pairs and the sign-off's clocks check on the release 1.3 layout
   * - G2
     - high
     - a gate whose registers lie in several tap groups has no single tap to stand beside
     - seen on the first layout with own leaves: the residue word of the history, the clk_smp configuration copy and the canceller's error signs arrived up to 1.0 ns late; those three groups keep their enables (specification, Section 13.5)
     - runs/clock_gating.rst, Section 2; clocks check of the release 1.3 sign-off
   * - G3
     - medium
     - every clock figure of the plan predates the gates
     - the clock tables are measured again on the release 1.3 layout
     - specification, Sections 13.2 and 13.3, from the release 1.3 sign-off
   * - G4
     - medium
     - the gate's clock pin comes one tap and leaf ahead of the registers that launch its enable, so the enable's setup loses that much
     - the specification states it, and leaves gate pins out of the sink-pair figure; the gating checks stand in the slack check
     - slack check of every mode at ss and ff in the release 1.3 sign-off
   * - G5
     - medium
     - Table 23 used 1.55 uW for the leaf share where its text gave 1.31 uW, and two rows did not follow from their gate counts
     - every row computed again from the stated constants: 7.63 mW, 14.2%, and 7.32 mW, 13.6% once the three spread groups of G2 left the plan
     - specification, Table 23
   * - G6
     - medium
     - where a register's changes stand in for its load fraction, a reload of the old value hides a load, so the row's saving is overstated
     - Table 23 marks the rows that use the change count
     - measured saving by group in runs/clock_gating.rst
   * - G7
     - medium
     - the plan named its activity as a test run rather than the sustained workload
     - the text names the sustained workload run of the testbench, which is the sign-off's activity
     - specification, Section 13.5
   * - G8
     - medium
     - the leaf share per register is an average, and a gate splits leaves rather than removing a share of one
     - the measured saving stands beside the derivation
     - runs/clock_gating.rst
   * - G9
     - low
     - the 15% aim is not in the requirements
     - the plan states the aim and the figure that its derivation reaches
     - specification, Section 13.5
   * - G10
     - medium
     - the configuration copy, the status snapshot and the FIFO read register must keep a qualifier from a synchronizer
     - cfg_load comes from the request synchronizer's last stage, sts_take from the acknowledge synchronizer and the FIFO load from the synchronized write pointer
     - crossings check of the release 1.3 sign-off
   * - G11
     - low
     - the fall of scan_en must reach every gate before the launch pulse
     - scan_en is a static input under case analysis in capture, as for every scan flop's enable; the tester holds the clocks low around its edges (specification, Section 2.3)
     - timed OCC simulations at ss and ff
   * - G12
     - low
     - a gate's latch is unknown after reset until its enable is known
     - every enable is a function of reset registers, and the async resets of the gated registers act without a clock
     - four-state testbench run (make bench-four-state)
   * - G13
     - low
     - only setup at ss and hold at ff were named for the gating checks
     - the slack check times setup and hold at both corners in every mode
     - slack check of the release 1.3 sign-off
   * - G14
     - low
     - the plan did not say whether the change is a new release or an ECO
     - a new release through the whole flow; equivalence of the gated RTL with its netlist
     - equiv check of the release 1.3 sign-off
   * - G15
     - low
     - the text named buf_16 leaves where Table 17 names buf_4 to buf_8, and called Tables 18 and 19 final
     - the tree cells are swapped to buf cells after the build (Section 13.1); the tables are measured again
     - specification, Section 13
   * - G16
     - low
     - scan_clk across the three trees misses its skew figure
     - unchanged by gating, stays listed
     - signoff/pending, clock_skew_ocv

6 Faster grade review
=====================

C24 to C28 are the cases of a reading of release 1.3 at commit 49b36c8
(README, run records, pending list, sign-off configuration, the RTL
changes since release 1.2 and the routed picture), for which no flow was
run, with a 100 MHz clk_core grade of the same layout as their subject.
R1 to R7 are the findings of a reviewer who had no part in the design and
who read only the requirements and the plan of the sweep start change
(specification, Section 6.4), before that change was taken. Table 5 lists
them with the fix and the test or run that covers each.

.. list-table:: Table 5. Faster grade review
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C24
     - medium
     - the constraints held clk_core's period and the bounds that follow from it as fixed numbers, so a second grade needed a second copy
     - constraints/grade.sdc takes the period from CLK_CORE_PERIOD and derives the uncertainty and the bounds (specification, Table 1a); a hand-off set for each grade
     - sdc, exceptions and constrained checks of both grades; make handoff_compare at both grades
   * - C25
     - high
     - at 10.0 ns the placed design missed setup by 1.378 ns on the frame timer and 2.493 ns on scan_en in capture
     - the flow's repair and ECO at the grade's period; clock tree changes for the insertion cap; after the first whole sign-off read 0.519 ns of clock slew on the far clk_core branch, feed buffers beside the mux with that branch's root at the middle of its trunk, and four clk_smp branches (runs/grade_100mhz.rst, Sections 3 and 6)
     - slack, clocks and electrical checks of both grades
   * - C26
     - medium
     - the scan_clk pair within clk_core in shift read 0.767 ns at the SRAM clock pins
     - clkbuf cells in the scan_clk leg, so the SRAM pins, which take the falling edge, keep their place in the tree in both modes
     - make clock_skew_pairs at both grades
   * - C27
     - medium
     - the project's proofs of the surviving mutants were made on the release 1.2 RTL
     - the proofs brought to the gated RTL and the present draw, with a model of the gate cell and a clock that falls between edges; 5, 23 and 32 proved equal, 27 and 31 differ at the read request to the history
     - make formal_mutants and make formal_proofs on the release 1.3 and 1.4 RTL, with the same results (runs/mutants_fourth.rst)
   * - C28
     - low
     - the bench time, the metal-only ECO drill, the views and the pending skew figures follow the layout and the grade
     - each renewed from the release 1.4 build; the bench time measured alone on the clean build of 0f2a6dc, 31.1 s of CPU at 12.195 ns and 85.8 s at 10.0 ns, whose excess over 40 s stays listed
     - runs/signoff_release_1_4.rst
   * - R1
     - blocking
     - the requirements name 82 MHz only, so a 100 MHz grade seemed to slow the 82 MHz grade for nothing
     - the grade is given by its own locked limits (the 100 MHz limits file) and is closed in every mode at ss and ff; the plan now cites them
     - sign-off of the 100 MHz grade
   * - R2
     - medium
     - the later sts_loop_valid changes a port's timing while the testbench, which is held, passes unchanged
     - specification Section 6.4 and the interface description give the new start; the testbench of release 1.5 checks the latency from a confirmed SSB to sts_loop_valid (C30)
     - every run with a sweep; make bench-late-sweep
   * - R3
     - medium
     - the throughput figure runs from the first to the 128th output, so a start that is far too late would still pass
     - the specification bounds the time from the confirmed SSB to the end of the sweep and the start of lag 0 (Section 6.4), and the testbench of release 1.5 checks both (C30)
     - every run with a sweep; make bench-late-sweep
   * - R4
     - medium
     - the plan said the oldest word is 1,024 words behind the newest, which is the newest word's own address
     - 1,023 words, with the longest confirmation delay that keeps the sweep's words (about 3,700 samples)
     - specification, Section 6.4; no assertion
   * - R5
     - low
     - the plan mixed two window rules (p + 131 and p + 134) and gave the latency change at one grade only
     - one rule, 4(p >> 2) + 131, and the end of the sweep at both grades
     - specification, Section 6.4
   * - R6
     - low
     - the state of a sweep that waits for its start was not defined
     - it counts as running: a confirmed SSB starts no new sweep and a lost lock stops it, as the RTL does (sweep_state is SWEEP_LAGS)
     - specification, Section 6.4; no dedicated test
   * - R7
     - low
     - the thresholds were derived from mean rates without the start phase
     - both derived with a start up to one slot late: h + 278 at 82 MHz and h + 261 at 100 MHz against h + 258
     - specification, Section 6.4

7 Testbench release review
==========================

C29 to C33 are the cases of a reading of release 1.4 at commit 03868d8
(README, run records, pending list, constraints/grade.sdc, design review
Section 6, the two failing phases of the testbench and the routed
picture), for which no flow was run. Table 6 lists them with the fix and
the test or run that covers each.

.. list-table:: Table 6. Testbench release review
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C29
     - high
     - the testbench, written and held at one clk_core period, failed its ring run at 10.0 ns (clk_cfg exactly ten clk_core cycles, so the wait for an odd slot cycle never ended) and its workload run (the rst_smp_n pulse, timed by clk_core, restarted the sample domain at a decimation phase where the one SSB peaked at 436 against 440)
     - clk_smp and clk_cfg wander around their stated periods; the ring run aims each pss_nid2 update at a slot cycle and counts the cycle that its copy met; the workload pulse is placed by the sample count on clk_smp; a decimation phase check in the crossings run; the worst-phase loss in the specification (Section 4.5, 26%) and the threshold for it in the integration notes (Section 4)
     - all twelve runs at 9.9, 10.0, 10.01, 11.0 and 12.195 ns (runs/bench_periods.rst); make bench-low-threshold; bench, gatesim, coverage, mutants and power of both grades' sign-off
   * - C30
     - medium
     - no check held the latency from a confirmed SSB to sts_loop_valid (R2 of Section 6) or the time to the end of the sweep (R3), so a sweep that started far too late passed
     - every sweep is timed from its sts_ssb_event: lag 0 within 4 sample periods and 2 slots of the word of h + 183, lag 127 within 128 slots of lag 0, the last lag and sts_loop_valid within 184 sample periods and 128 slots (specification, Section 6.4)
     - every run with a sweep; make bench-late-sweep with sweep starts at h + 440, h + 192 and h + 166
   * - C31
     - medium
     - survivors 27, 31 and 32 differed inside the block in the project's proofs, and none was followed to a port
     - followed: every sweep starts in slot cycle 4 (proof of the engine with the estimator), where 27 and 31 make their ninth reference read in the original's slot, and the twelve runs on the sign-off's mutated design leave every port unchanged; 32 is proved equal where the estimator reads its period register; no testbench case can reach them, so the mutation bar stays at 25 of 30
     - make formal_proofs, tests/formal/sweep_phase.sby (runs/mutants_fifth.rst); pending row of the mutants check
   * - C32
     - low
     - the shift model at ss was 0.011 ns optimistic on test_dom_sel[0] to clk_smp, against 0.010 ns
     - the router gives no slew to an input that case analysis holds, where OpenSTA lets it set the output slew; the model script assigns those outputs the slew found with the case analysis lifted
     - make model_compare and model_compare_mutant (runs/model_compare.rst)
   * - C33
     - medium
     - the canceller loop on clk_smp lost 1.93 ns from release 1.3 to 1.4, and its cause was only partly traced
     - traced stage by stage on a rebuilt release 1.3: placement and the clock tree match or improve, and the loss lies in the router's setup repair, led at 10.0 ns by clk_core; a tree repair that counts clk_smp gained 0.32 ns at the tree but is not taken, since its route and ECO stages are unmeasured
     - make path_stages (runs/canceller_margin.rst); slack checks of both grades

B1 to B8 are the findings of a reviewer who had no other part in the
release and who read only the specification, the interface description
and the change of tb/ and tests/cases/ from release 1.4 (commit 0f2a6dc)
to the release candidate of commit b0c0bb7. The reviewer found no check
dropped and no bound made looser among the 92 failing sites of release
1.4, and no new check that holds at one clk_core period only. Table 7
lists the findings with the fix and the test or run that covers each.

.. list-table:: Table 7. Testbench change review
   :header-rows: 1

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - high
     - ring run: a slot cycle counted as met from the edge times even where its slot carries no PSS window (25% of slots at 12.195 ns, 39% at 10.0 ns), so a fault seen only in that cycle could pass with 16 of 16 reported
     - an update counts only when the slot holding its copy edge gives a PSS output, and a slot cycle takes up to 12 updates (all 16 met in 20 to 30)
     - ring run at five periods; not seen to fail on a faulty copy, so listed as a miss (runs/bench_periods.rst, Section 4)
   * - B2
     - high
     - the sweep bounds were tested only when lag 127 or the rise of sts_loop_valid came, so a sweep that stalled or stopped at lag 126 passed
     - an open sweep fails at its bound unless a lost lock or a reset stopped it, as does a missing rise; a run that owes a sweep end or a rise and timed none fails
     - faulty copies stuck-sweep and no-loop-valid; make bench-late-sweep (h + 440 fails first on its open sweep)
   * - B3
     - medium
     - the end bound left about 35 us of slack, so a sweep at half rate passed at both grades
     - each lag exactly one slot after the previous one, the loop outputs one cycle after lag 127, lag 0 within 4 sample periods and 2 slots of the word of h + 183
     - make bench-late-sweep (h + 192 and h + 166 copies); faulty copy late-loop-valid
   * - B4
     - medium
     - the decimation phase check passed if no phase locked, and never tried the threshold at its boundary
     - the check fails unless the model and sts_ssb_lock lock at some but not all phases; a sweep of the threshold at each phase was not added, to hold the testbench time
     - make bench-low-threshold; faulty copy high-threshold; the model half of the new condition was not seen to fail
   * - B5
     - low
     - the sweep start check was one-sided and compared with the pin time of sample h + 183
     - the upper bound of B3 takes the word that holds h + 183; the lower bound stays as it was
     - make bench-late-sweep
   * - B6
     - low
     - either pss_nid2 reference was accepted for outputs 15.5 to 19.5 cycles after the request, so a copy one cycle early or late passed
     - the old reference is accepted before E + 15 and the new one from E + 15, where E is the measured copy edge
     - faulty copy early-nid2 fails the ring run; the late case was not run
   * - B7
     - low
     - the workload's rst_smp_n pulse is placed by a multiple of 1,024 source samples, not of the 8,192-sample SSB period, so the two grades share the decimation phase but not the SSB's place or the lock time
     - not changed, because the workload run's activity gives the recorded power figure of both grades; the relock check passes at every period run, and the decimation phases check the restart at every phase
     - open, low
   * - B8
     - low
     - the 600 ns rst_cfg_n pulse of 'all three at their minimum lengths' could span only five clk_cfg edges in the slow blocks of the wander
     - the pulse spans six clk_cfg rising edges
     - resets run at five periods
