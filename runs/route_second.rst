.. =============================================================
.. route_second.rst  New netlist routed, slew and reset bound closed
.. =============================================================

=================================================
New netlist routed, slew and reset bound closed
=================================================

1 Run
=====

The RTL changes of the closure review (C4 and C5) gave a new netlist of
33,670 cells, 6,163 of them registers. It was taken from synthesis through
the floorplan, placement, both clock trunks, routing and the ECO by
``make views`` on 8 threads, and judged by ``make clock_check`` and by
sign-off runs of the layout checks alone (``--only`` with their own output
folders). The outline grew to 4,380.58 x 1,074.06 um, 4,704,996 um2
against the goal of 4,710,000 um2. The equivalence check of the placed
netlist passed. Placed slack at ss was +0.640 ns on clk_core and +0.493 ns
on clk_smp.

2 Failures
==========

The first layout run of sign-off failed two checks::

   FAIL  electrical   25 of 28 items passed
         fail slew/func/ss_100C_1v60: 3 pins over; worst load_slew1366/A 0.5109 ns (at most 0.5)
   FAIL  slack        61 of 63 items passed
         fail setup/shift/ss_100C_1v60: -0.43296 ns (at least 0), rst_smp_n to
              u_ring.u_smp_alive_sync.stage[0]$_DFF_PP0_/D

Both ends of the slew fault were repair buffers whose wires the func pass
of the ECO had routed again after it repaired them. The reset path is a
test-mode path: test_mode bypasses the reset synchronizers, so rst_smp_n
from the west edge runs to the bypass mux in the sample region and back to
the ring's synchronizer in the west column, 9.74 ns through 30 buffers,
against the 10 ns bound that shift and capture put on the reset pins. The
func pass never sees that bound, and the shift pass repaired hold only.

The shift pass of the ECO now repairs slew, setup and hold in shift mode
on the extraction of the func pass. The next run passed slack (+0.225 ns
on the reset bound) and left one slew fault, on the clk_core trunk::

   fail slew/func/ss_100C_1v60: 1 pins over; worst clock_trunk_u_occ_core_branch_2/A 0.5111 ns (at most 0.5)

One root inverter drove all three branch inverters of a trunk, 2.2 mm of
wire on clk_core, and the far branch at x 1,514 um saw the slew. Each
branch now has a root inverter of its own beside the mux, so each root
net runs to one branch.

3 Result
========

Table 1 gives the figures before and after the two fixes.

.. table:: Table 1. Layout figures at ss (setup) and ff (hold)

   =================================  ================  ================
   Figure                             First layout      After the fixes
   =================================  ================  ================
   Setup slack, func                  +0.463 ns         +1.118 ns
   Setup slack, shift and capture     -0.433 ns         +0.225 ns
   Hold slack                         +0.149 ns         +0.143 ns
   Slew faults                        3                 0
   clk_core insertion, as built       2.881 ns          2.758 ns
   clk_core insertion, derated        3.025 ns          2.896 ns
   clk_core skew, derated             0.514 ns          0.405 ns
   clk_smp insertion, as built        2.951 ns          2.725 ns
   clk_smp insertion, derated         3.099 ns          2.861 ns
   clk_smp skew, derated              0.390 ns          0.515 ns
   =================================  ================  ================

The first layout's clk_smp insertion was over its target, which the
fourth clock tree record (runs/clock_tree_fourth.rst) mends. The figures
after the fixes come from ``build/closure_slack4`` (electrical 28 of 28,
slack 63 of 63, clocks 18 of 18) and the clock table of the same layout.
The other layout checks (grid, macros, placement, antenna, parasitics,
routing, crossings, structure, equiv, sdc, constrained, exceptions, power,
corners) passed on the first layout and were run again only in the whole
sign-off run.
