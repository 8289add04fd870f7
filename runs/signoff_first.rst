.. =============================================================
.. signoff_first.rst  First full sign-off run of tsunami_lct
.. =============================================================

==================================
First full sign-off run
==================================

1 Run
=====

The layout of commit e8d6fdd (route, ECO, GDS and views rebuilt by
``make place cts route eco gds views`` in the working tree) was judged by
the whole sign-off run, ``signoff run signoff/tsunami_lct.toml --record``,
in a clean checkout of that commit that held copies of build/synth and
build/final. It took 47 minutes, most of it in DRC. func, shift and capture were timed at ss_100C_1v60 with
maximum RC, ff_n40C_1v95 with minimum RC and tt_025C_1v80.

The run before it, on commit dcda41b, failed two more checks, whose causes
were mended first. The written netlist showed six output ports with two
drivers and loops through repair buffers, because the port buffers of the
route stage moved the port to a new net and left the old net under the
port's name. Fill cells and port buffers added after routing sat on no
supply net, because a design read from DEF carries no connection rules.
Both were mended in the route and ECO scripts (commits 33608fa and
445a16b).

2 Result
========

The verdict line read::

   SIGNOFF FAIL tsunami_lct (not signed off): 27 passed; failed: mutants, sdc;
   not applicable: frozen, rebuilt, levels, faults, record

Both failures now stand in signoff/pending, so the same results give
SIGNOFF OPEN. Table 1 gives the two failing checks.

.. list-table:: Table 1. Failing checks
   :header-rows: 1

   * - Check
     - Report line
     - Cause
   * - mutants
     - fail all: 80 % (at least 85), 24 of 30 caught
     - the six survivors change no port value that a test can reach
   * - sdc
     - fail input_delay/shift: scan_in[0] ... [4.7, 4.7] ns against the mean clock arrival fail output_delay/shift: scan_out[0] ... [10.3, 10.3] ns
     - scan ports are budgeted against the scan_clk pin, which the limits cannot state

Table 2 gives the main figures of the run.

.. list-table:: Table 2. Figures
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, ss
     - +1.037 ns
   * - Setup slack, shift, ss
     - +1.835 ns
   * - Setup slack, capture, ss
     - +1.037 ns
   * - Hold slack, func, ff
     - +0.148 ns
   * - Hold slack, shift, ff
     - +0.152 ns
   * - Hold slack, capture, ff
     - +0.152 ns
   * - Clock skew (worst domain)
     - 0.332 ns
   * - Clock pin slew at tt
     - 145 ps
   * - Port register skew
     - 0.087 ns
   * - Router violations, DRC markers
     - 0, 0
   * - LVS
     - 10 of 10 items
   * - Static IR drop
     - 4.9 mV, 0.27%
   * - Power, workload at 82 MHz
     - 99.2 mW (SRAMs 49.9 mW)
   * - Utilisation
     - 48.7%
   * - Wire length
     - 2.21 m, 388,914 vias

Slack, clocks and power rest on the SRAMs' typical-only view with a 10%
derate, so their SRAM paths are estimates. DRC did not check density. The
own checks of the same layout (clock insertion and skew per domain, OCC
and scan shift simulations of build/final/tsunami_lct.v, each also seen to
fail on its bad input) passed, as Table 3 of clock_tree_second.rst and the
make targets occ-sim and scan-sim show.

3 Rebuild from a clean checkout
===============================

``make signoff`` was then run once in a clean clone of commit 5a284dd,
which builds every stage to GDS and the views, runs the whole sign-off
and then the project's own checks on the final netlist. It took 49.5
minutes and gave the same figures as Table 2. Its last lines read::

   SIGNOFF OPEN tsunami_lct (not signed off): 28 passed; open: mutants, sdc;
   not applicable: frozen, rebuilt, levels, faults
   10 passed, 0 failed

The record check passed against runs/signoff.csv. The own checks were the
clock check, the floorplan check, the model self-test, the long TDD run,
the four-state runs, the OCC and scan shift simulations of the final
netlist, and those two simulations on their bad netlists, which failed as
they must.

