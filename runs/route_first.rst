.. =============================================================
.. route_first.rst  First routed design of tsunami_lct
.. =============================================================

==================================
First routed design of tsunami_lct
==================================

1 Run
=====

The tree of the clock tree record was routed by ``make route``, repaired by
``make eco`` in a func and a shift pass, and streamed and written as views
by ``make views``, all on 8 threads. Table 1 gives the wall times of the
final run.

.. table:: Table 1. Stage times

   ============================================  =============
   Stage                                         Wall time
   ============================================  =============
   cts (tree and repair), clock table             20 s, 30 s
   route (global, repair, antennas, detailed)     45 s
   eco, func and shift passes                     2 x 21 s
   gds                                            13 s
   lef, liberty (slow, fast), routed_picture      25 s
   sign-off, slack and electrical                 3.5 min
   ============================================  =============

Global routing keeps 45, 35, 10 and 10% of met1 to met4 for pin access.
It ended with 1,670 gcell edges over the adjusted capacity by 1,942 tracks,
all within the real tracks, so no edge overflowed. Slew repair at global
route found 1,543 violations and added 2,007 buffers. Antenna repair put in
54 diodes and 18 repeaters on global routes, and after detailed routing 509
jumpers and 34 diodes, leaving 0 violations. Detailed routing on met1 to
met4 went from 2,309 violations to 0 in its fifth iteration, and the final
check found 0. The ECO passes added 98 slew buffers and 19 hold buffers
(func) and 233 hold buffers for 36 endpoints (shift), and routed 406 and
400 nets again, with 0 violations and 0 antennas after each. The core is
49% used (2,252,068 um2 with the SRAMs).

2 Sign-off
==========

Three runs of ``signoff run signoff/tsunami_lct.toml --only slack,electrical``
decided the changes of Table 2.

.. table:: Table 2. Sign-off runs

   =====  ===============================  ===============================  ===================================
   Run    slack                            electrical                       Change after it
   =====  ===============================  ===============================  ===================================
   1      fail: shift hold -3.90 ns at     fail: 30 slew pins (0.96 ns on   port buffers, slew repair with the
          ss, 123 endpoints                nets behind test_mode), 8 ports  test ports freed, 10% slew margin
                                           without a buffer
   2      fail: shift hold -3.62 ns at     fail: 1 slew pin, the delay      scan_clk leg on clock buffers,
          ss, 131 endpoints                RAM's addr1[0]                   balanced domains, shift ECO pass
   3      pass: setup +1.027 ns, hold      fail: 1 slew pin, the delay
          +0.141 ns                        RAM's addr1[0]
   =====  ===============================  ===============================  ===================================

The nets behind test_mode and scan_en are constant in func mode, so the
router's timer gave them no slew, while sign-off holds them to the limit.
The shift-mode misses all lay on D pins between domains, which scan_en
deselects, and came from scan_clk reaching the clk_smp mux 5 ns after the
west muxes. The last electrical item is the delay RAM's read address
addr1[0], which the Liberty limits to 0.04 ns like addr0, and which
[[timing.macro_pin]] does not yet list. The last lines of run 3 were::

   PASS  slack        63 of 63 items passed, 212 s
   figures: period_ns=12.195 setup_slack_ns=1.0271 hold_slack_ns=0.14108
   SIGNOFF FAIL tsunami_lct (not signed off): 1 passed; failed: electrical; not run: ...

3 Slack
=======

Table 3 gives the routed slack per clock in func mode from the flow's own
extraction of the final design (setup at ss, hold at ff), before and after
the ECO passes. TNS is 0 everywhere.

.. table:: Table 3. Routed slack, func mode

   ========  ===========  ===========  ===========  ===========
   Clock     Setup, ss    Setup, ss    Hold, ff     Hold, ff
             routed       final        routed       final
   ========  ===========  ===========  ===========  ===========
   clk_core  +1.211 ns    +1.211 ns    +0.145 ns    +0.161 ns
   clk_smp   +0.847 ns    +0.847 ns    +0.153 ns    +0.153 ns
   clk_cfg   +41.579 ns   +41.579 ns   +0.151 ns    +0.151 ns
   ========  ===========  ===========  ===========  ===========

Sign-off reads setup 0.18 ns better on clk_smp (+1.027 ns at ss) and the
worst hold in shift mode at ff (+0.141 ns).

4 Not checked
=============

Only slack and electrical ran; routing, antenna, drc, lvs, clocks and the
rest of sign-off were not run on this layout. The SRAM paths rest on its
typical view. The clock insertion targets are missed as the clock tree
record gives. The timing model leaves out path exceptions with -through or
-to, so it may be too tight.
