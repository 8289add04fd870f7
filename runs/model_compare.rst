.. =============================================================
.. model_compare.rst  Timing model arcs behind held inputs
.. =============================================================

====================================
Timing model arcs behind held inputs
====================================

1 Cause
=======

The own check ``make model_compare`` failed on the release 1.4 build
because the shift model at ss was 0.011 ns optimistic on the setup arc from
test_dom_sel[0] rising to clk_smp. The arc ends at the enable of the sample
OCC gate (u_occ_smp.u_gate.u_cell/GATE, dlclkp_4) under the 10 ns bound of
shift.sdc. The model writer takes the same setup time (0.2785 ns) and the
same early clock arrival at the gate (0.1319 ns) as flat timing, and no
derate, CRPR or latency term differs. The whole difference lies in the data
arrival, 3.3604 ns in the router against 3.3716 ns in OpenSTA.

The path passes _30544_ (o21ai_0), whose input B1 is held at 1 in shift by
the case analysis of test_mode and scan_en. OpenSTA computes a slew on the
held net (0.321 ns rising at B1) and lets the arc from B1 set the falling
slew at Y, which is the largest of the three arcs. The router gives the
held net no slew and leaves the arc of a held input out of the output's
slew, so Y falls with the 0.111 ns of the A1 arc alone. The next buffer
(load_slew158, buf_1) then takes 0.0104 ns less, and the rest comes from
small differences of delay calculation along the eight buffers ahead. The
router's figure is the physical one, since a held input never switches,
but the chip is timed with OpenSTA, so the model must not be faster than
OpenSTA's flat timing.

The same path in the router session that writes the model read::

   0.1106    0.2133    3.1429 v _30544_/Y (sky130_fd_sc_hd__o21ai_0)
   0.0820    0.2172    3.3601 v load_slew158/X (sky130_fd_sc_hd__buf_1)
                       3.3604   data arrival time
   gate CLK arrival min_rise 0.131850 max_rise 0.145728

and in OpenSTA on the hand-off netlist and SPEF::

   0.0024    0.1313    0.2041    3.1438 v _30544_/Y (sky130_fd_sc_hd__o21ai_0)
   0.0059    0.0821    0.2275    3.3713 v load_slew158/X (sky130_fd_sc_hd__buf_1)
                                 3.3716   data arrival time

The slew at B1 was 0.002854 ns in the router against 0.321441 ns in
OpenSTA. Two trials confirmed the cause. With the case analysis of
test_mode and scan_en lifted in the router session, Y fell with 0.131263 ns
and the data arrived at 3.3708 ns. With the arc from B1 to Y disabled in
OpenSTA, the flat arc became 3.5079 ns, against the model's 3.5070 ns, and
test_dom_sel[1] falling became 3.3519 ns against 3.3523 ns.

Each model has 6,877 cell outputs behind held inputs. At the 6 to 9 of
them where lifting the case analysis changed the router's slew by more
than 1 ps, the lifted slews matched OpenSTA's within 0.5 ps, where the
held ones differed by up to 117 ps (the rising minimum slew at _30544_/Y
in shift at ss).

OpenSTA's own write_timing_model was also tried once as a model writer,
in shift at ss. Its model was 0.554 ns optimistic on the setup of
rst_smp_n and 0.433 ns on the hold of scan_in[6], so it cannot stand in
for the router's writer.

2 Fix
=====

flow/timing_model.tcl now times every output behind a held input twice in
the model session, with the mode's case analysis and without it. Where
the lifted slew is the worse one (larger for late timing, smaller for
early timing), it is assigned to the output with set_assigned_transition
before the model is written, and the log lists each assignment. The
models took 35 slews in func at ss, 43 at ff, 37 in shift at ss and 44 at
ff. The mode constraints and the layout are unchanged.

An assigned slew does not follow the port transitions of the model's
tables. Each table that moved did so by the same amount at all of its
36 points, within 0.06 ps, so none of the assigned pins depends on a port
transition.

The model script was an input of the clock tree, route and ECO stamps,
though no stage reads it. It now stands among the view scripts, so that a
change to it redoes the models and not the layout. An existing build tree
will redo those stages once, because their stamps change.

The bad-copy check of the comparison shifts the setup arc of rx_i[0] in
func at ss by 0.1 ns and expected the fault to read 0.1. That arc is now
1.2 ps pessimistic, so the fault read 0.099 ns and the check stopped with
``model compare failed, but not on both faulty arcs``. It now accepts 0.090
to 0.110 ns, which is the shift with any difference within the tolerance.

3 Results
=========

The models were written anew from a copy of the release 1.4 build (DEF,
SPEF and model SDCs of the clean build of 0f2a6dc, CLK_CORE_PERIOD 10.0)
and compared with flat timing. The flat arcs came out identical to those
of the release run, file for file. Table 1 gives the affected arcs, in ns.

.. table:: Table 1. Arcs at the sample OCC gate

   =========  =============================  ======  ======  ======
   Model      Arc                            Flat    Before  After
   =========  =============================  ======  ======  ======
   shift, ss  test_dom_sel[0] rise, clk_smp  3.5183  3.5070  3.5174
   shift, ss  test_dom_sel[1] fall, clk_smp  3.3623  3.3523  3.3627
   shift, ff  test_dom_sel[0] rise, clk_smp  1.1943  1.1913  1.1943
   shift, ff  test_dom_sel[1] fall, clk_smp  1.2127  1.2099  1.2128
   =========  =============================  ======  ======  ======

Table 2 gives the largest optimistic and pessimistic difference of each
model and kind of arc before and after the fix, in ps.

.. table:: Table 2. Model arcs against flat timing

   =========  ===============  ==========  ==========  ===========  ===========
   Model      Arc              Optimistic  Optimistic  Pessimistic  Pessimistic
                               before      after       before       after
   =========  ===============  ==========  ==========  ===========  ===========
   func, ss   setup            3.7         0.9         1.0          3.1
   func, ss   hold             1.3         1.3         77.6         77.6
   func, ss   latest output    1.2         1.2         4.1          4.2
   func, ss   earliest output  3.9         1.1         -0.6         1.6
   func, ff   setup            0.2         0.2         2.5          2.5
   func, ff   hold             0.1         0.1         33.3         33.3
   func, ff   latest output    0.5         0.5         2.2          2.2
   func, ff   earliest output  0.3         0.3         1.3          1.3
   shift, ss  setup            11.3        0.9         1.0          2.9
   shift, ss  hold             1.4         1.4         0.9          0.9
   shift, ss  latest output    2.3         2.4         5.7          5.7
   shift, ss  earliest output  2.9         0.0         1.0          3.4
   shift, ff  setup            3.0         0.3         6.1          6.1
   shift, ff  hold             0.7         0.7         0.2          0.3
   shift, ff  latest output    1.0         1.0         3.2          3.2
   shift, ff  earliest output  0.1         0.1         1.3          1.3
   =========  ===============  ==========  ==========  ===========  ===========

The comparison passes, and its largest optimism is now 2.4 ps, at
res_i[5] falling in shift at ss. The fix moves the setup and earliest
output arcs at ss from a mean of 1 to 3 ps optimistic to about 1 ps
pessimistic, because the clock muxes and gates behind held select and
test inputs now take OpenSTA's slews as well. The bad-copy check failed
on both faulty arcs as designed::

   FAULT func slow: the model has no hold arc of cfg_sdi (rise) against clk_cfg, which flat timing checks
   FAULT func slow: the model is optimistic by 0.099 ns on the setup arc of rx_i[0] rise (clk_smp)
   model compare FAIL, 2 faults
   model compare fails on the faulty arcs

4 Commands
==========

The models, the comparison and its bad copy ran in 227 s with three
threads, on the copied DEF and model SDCs, which make was told not to
rebuild::

   make -o build/eco/tsunami_lct.def -o build/final/model_sdc/common.sdc \
       ROUTE_THREADS=3 MODEL_COMPARE_THREADS=3 model_compare model_compare_mutant

The path reports came from a router session with the reads of the model
script, and from OpenSTA on the hand-off netlist and slow SPEF under the
same shift.sdc, each with ``report_checks -rise_from test_dom_sel[0] -to
u_occ_smp.u_gate.u_cell/GATE -fields {slew cap input_pins}`` and
``report_dcalc`` on the arcs of _30544_.

5 Not checked
=============

The fix was run on a copy of the release 1.4 views only, at
CLK_CORE_PERIOD 10.0. No clean build, sign-off run or ``make signoff``
own checks ran with it, and the models were not read into a chip-level
run. The remaining differences of up to 2 ps between the router's and
OpenSTA's slews at some register outputs are not behind held inputs and
were not traced.
