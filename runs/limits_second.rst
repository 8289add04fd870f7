.. =============================================================
.. limits_second.rst  Scan port budgets and outline goal taken in
.. =============================================================

================================================
Scan port budgets and the outline goal taken in
================================================

1 Run
=====

The specification's limits gained two entries at RTL freeze. The scan ports
in shift mode are now budgeted against the scan_clk pin, scan_in with an
input delay of 10.0 ns and scan_out with an output delay of 5.0 ns, as
Section 10 of the specification states. The outline is held by a goal of
at most 4,710,000 um2 of die area. The project's own scan port entries,
which repeated the same budgets without the pin reference, were dropped
from the sign-off configuration, and with them the two sdc rows of the
pending list.

Both were judged on the layout of the first sign-off run
(runs/signoff_first.rst), before any later change, by two runs with their
own output folders::

   signoff run signoff/tsunami_lct.toml --only sdc,goals,lock --out build/c1/sdc_goals
   signoff run signoff/tsunami_lct.toml --only design,bench,placement,goals --out build/c1/goals2

The first judged the constraints and the second the goals, which need the
bench and placement figures. A first try of the goals alone measured no
figure and failed, as a check with nothing to read must.

2 Result
========

Table 1 gives the lines of the two reports.

.. table:: Table 1. Report lines

   ==================  ======================================================
   Check               Result
   ==================  ======================================================
   lock                PASS, 2 of 2 items
   sdc                 PASS, 32 of 32 items, input_delay/shift and
                       output_delay/shift among them, at 3 corners
   placement           PASS, 4 of 4 items
   goals               PASS, 7 of 7 items, die_area_um2 4.703e+06,
                       die_aspect_ratio 4.0768
   ==================  ======================================================

Before this run the two scan port items were open, read against the mean
clock arrival (4.70 ns into scan_in, 10.30 ns out of scan_out). Both now
pass against the pin. The die area lies 6,971 um2 under its goal.
