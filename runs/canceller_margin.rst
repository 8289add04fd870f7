.. =============================================================
.. canceller_margin.rst  Canceller setup margin from release 1.3 to 1.4
.. =============================================================

==============================================
Canceller setup margin from release 1.3 to 1.4
==============================================

1 Path
======

The worst func setup path of the 82 MHz grade in release 1.4 is the
canceller's product sum on clk_smp (16.276 ns), from
u_canc.tap_product_i[3][3] to u_canc.residue_wide_i[18]. The sign-off
gives it +0.752 ns at ss. The design's worst setup slack fell from
+1.433 ns in release 1.3 (commit c9ff627) to that figure in release 1.4
(commit 03868d8), 0.68 ns, and the path itself lost more. In release 1.3
the worst path was the decimator's comb (u_dec.decimated_q[0] to
u_dec.comb1_q[18]), and the canceller path read +2.682 ns, so it lost
1.930 ns between the releases while the decimator gained 0.47 ns.

Release 1.3 was built again from c9ff627 in a build folder of its own
with ``make build/final/tsunami_lct.def spef``, and the sign-off's slack
check of that build, ``signoff run signoff/tsunami_lct.toml --only slack``,
read ``setup_slack_ns=1.4328``, the 1.43284 ns that the release 1.3
record holds, so the rebuild is taken as that layout. The release 1.4
layout is the clean build of 0f2a6dc, whose layout inputs equal those of
03868d8. Every figure below is OpenSTA at ss_100C_1v60 in func mode with
constraints/func.sdc at CLK_CORE_PERIOD = 12.195, its 5% derates and CRPR,
from ``make path_stages`` unless a row names another source. The
constraints of release 1.4 at 12.195 ns give every figure that those of
release 1.3 give.

2 Path by stage
===============

Table 1 follows the path through the stages of both builds. Placement is
timed with ideal clocks and the placement estimate, the tree with
propagated clocks and the placement estimate, the routed and final
layouts with the router's extraction, and the sign-off row with the
sign-off's own database and extraction. The clock difference is the
launch arrival less the capture arrival and the CRPR credit, and the data
time runs from the launch clock pin to the D pin. Times are in ns, and the
uncertainty is 0.488 ns in every row.

.. table:: Table 1. The canceller path by stage, release 1.3 against 1.4

   ==========  =========  ========  ========  ========  =========  =======  ==================  =======  =======  =======  ===========
   Stage       Release    Slack     Data      Launch    Capture    CRPR     Clock difference    Setup    Cells    At x1    Wire (um)
   ==========  =========  ========  ========  ========  =========  =======  ==================  =======  =======  =======  ===========
   placed      1.3        +1.039    14.064    ideal     ideal      -        0                   0.684    35       30       541
   placed      1.4        +1.058    14.038    ideal     ideal      -        0                   0.692    30       25       502
   tree        1.3        +1.841    13.158    2.953     2.627      0.190    0.137               0.653    39       31       703
   tree        1.4        +1.314    13.745    2.709     2.449      0.186    0.074               0.656    34       22       526
   routed      1.3        +2.452    12.571    2.778     2.481      0.176    0.122               0.644    39       12       807
   routed      1.4        +0.354    14.710    2.568     2.326      0.174    0.068               0.656    34       22       776
   final       1.3        +2.442    12.580    2.779     2.481      0.176    0.122               0.644    39       12       807
   final       1.4        +0.353    14.710    2.568     2.326      0.174    0.069               0.656    34       22       776
   sign-off    1.3        +2.682    12.335    2.781     2.479      0.175    0.126               0.645    39       12       807
   sign-off    1.4        +0.752    14.309    2.559     2.314      0.173    0.072               0.656    34       22       776
   ==========  =========  ========  ========  ========  =========  =======  ==================  =======  =======  =======  ===========

Cells are the logic cells of the path (launch register left out) and how
many of them have drive 1. Wire is the half-perimeter length of the
path's nets, and the routed nets add up to 814 um and 776 um. The wire
delay of the whole path stays under 0.023 ns in every row.

The release 1.4 sign-off row repeats the sign-off's own setup report of
the path::

                       0.1161    0.0017    2.5587 ^ u_canc.tap_product_i[3][3]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                          16.8676   data arrival time
                       0.1241    0.0015   18.5901 ^ u_canc.residue_wide_i[18]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_4)
                                 0.1729   18.2750   clock reconvergence pessimism
                                -0.6555   17.6194   library setup time
                                           0.7518   slack (MET)

The sign-off's slack report of the rebuilt release 1.3 lists five paths a
group and leaves the canceller path out, so its row comes from the
sign-off's database and extraction in ``make path_stages``::

                       0.1228    0.0008    2.7810 ^ u_canc.tap_product_i[3][3]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                          15.1163   data arrival time
                       0.1471    0.0034   18.7554 ^ u_canc.residue_wide_i[18]$_DFF_PP0_/CLK (sky130_fd_sc_hd__sdfrtp_4)
                                 0.1754   18.4428   clock reconvergence pessimism
                                -0.6447   17.7981   library setup time
                                           2.6818   slack (MET)

Table 2 gives the worst path of each clock group in both releases at
sign-off, at 12.195 ns, and each release's figure for the other's worst
clk_smp path.

.. table:: Table 2. Worst setup paths at sign-off, func, ss

   =========  ==========  =========================================================  ===========
   Release    Group       Path                                                       Slack
   =========  ==========  =========================================================  ===========
   1.3        clk_smp     u_dec.decimated_q[0] to u_dec.comb1_q[18]                  +1.433 ns
   1.3        clk_smp     u_canc.tap_product_i[3][3] to u_canc.residue_wide_i[18]    +2.682 ns
   1.3        clk_core    to u_corr.magnitude[11]                                    +1.859 ns
   1.4        clk_smp     u_canc.tap_product_i[3][3] to u_canc.residue_wide_i[18]    +0.752 ns
   1.4        clk_smp     u_dec.decimated_q[0] to u_dec.comb1_q[18]                  +1.904 ns
   1.4        clk_core    to u_corr.accumulator_q[12]                                +2.771 ns
   =========  ==========  =========================================================  ===========

3 Placement and clocks
======================

Placement did not change the path. Both placed designs give it about
+1.05 ns, with the same data time within 0.03 ns. Table 3 gives the
placement of the canceller's registers and clock gates, whose names
survive synthesis (its logic cells do not).

.. table:: Table 3. Canceller registers as placed

   ================  =======  ==================  ==================  ==================  ==================
   Group             Cells    Centre, 1.3 (um)    Centre, 1.4 (um)    Spread, 1.3 (um)    Spread, 1.4 (um)
   ================  =======  ==================  ==================  ==================  ==================
   all               1,521    3202, 597           3203, 654           170, 149            168, 151
   tap_product_i     116      3230, 584           3138, 582           106, 179            118, 103
   residue_wide_i    19       3131, 473           3043, 489           29, 26              33, 17
   ================  =======  ==================  ==================  ==================  ==================

The spread is the standard deviation in x and y. The products sit 92 um
further west in release 1.4 and closer together in y, and the path is
39 um shorter as placed.

Both clock paths are seven stages deep from the port: the port buffer,
the OCC gate (dlclkp_4), the OCC mux (mux2_8), a branch root, the branch
inverter (clkinv_16), a tap (buf_16) and a leaf buffer. Launch and capture
share the branch in both releases, so the CRPR credit runs to the branch
inverter. Table 4 gives the parts that differ.

.. table:: Table 4. Clock paths of the two registers

   =========  ========  ===========  ==================  ===================
   Release    Branch    Root         Launch tap, leaf    Capture tap, leaf
   =========  ========  ===========  ==================  ===================
   1.3        1 of 3    clkinv_16    11, buf_8           10, buf_16
   1.4        2 of 4    clkinv_8     15, buf_16          11, buf_16
   =========  ========  ===========  ==================  ===================

The four-branch clk_smp tree and the rebuilt trunks do not cost this path.
Its launch comes 0.222 ns earlier than in release 1.3 and its capture
0.165 ns earlier, and the clock difference after CRPR falls from 0.126 ns
to 0.072 ns, a gain of 0.054 ns. The setup time grows by 0.011 ns.

4 Cause
=======

The whole loss is in the data time, 1.974 ns at sign-off, and it comes
from the router's setup repair, which left the canceller's adder tree at
small cell sizes in release 1.4. The repair changes cells only when an end
misses the slack that it keeps in hand, it then sizes the whole design,
and in both builds the clock with the least slack led it (Tools of the
tsunami_lct flow, Section 7.1).

* After the tree the path gained 0.80 ns in release 1.3 and 0.26 ns in
  1.4. In both builds clk_core ends missed and the repair resized over
  12,000 cells, but in release 1.3 it also replaced 1,052 buffers with
  5,194 and rebuilt 1,458 logic cones, and in 1.4, built at 10.0 ns, it
  took its buffering step back because it cost the clk_core ends 2 ps.
* After global routing the release 1.3 repair was led by clk_smp, whose
  decimator and canceller ends were then the worst in the design, and it
  upsized 24 of the path's 39 cells. The release 1.4 repair was led by
  clk_core at 10.0 ns, took 317 cells down and 308 up elsewhere, and left
  the path's 34 cells as they were after the tree, 22 of them at drive 1.
  With the routed loads the path lost 0.96 ns, where release 1.3 gained
  0.61 ns.

The cause is therefore the clock that leads the repair, which the 10.0 ns
build puts on clk_core, and not the period as such. On the release 1.4
placement the tree repaired at 12.195 ns found no end under its aim,
resized one cell and left the path at +0.848 ns, 0.47 ns worse than the
release tree. The first build of release 1.4 (+1.063 ns) was not kept, so
the 0.311 ns between it and the release layout could not be split between
clock and data.

5 Fix
=====

No fix of placement or of the clock tree is justified. As placed, the path
has the same delay in both releases, and its clock difference is smaller
in release 1.4.

A repair that counts clk_smp was tried at the tree alone, in a copy of the
flow. The tree's setup repair runs with clk_smp's setup
uncertainty at 1.088 ns (``sample_repair_uncertainty``, 0.6 ns over the
mode SDC), and the mode SDC is read again before hold repair. The tree was
rebuilt from the release placement with ``make cts``, and the release
flow, run in the same way, gave the release build's tree byte for byte. Table 5 gives the
tree figures of the release flow and of the trial at both grades. Every
other setup and hold figure of func, shift and capture, at ss and at ff,
at 12.195 ns and at 10.0 ns, reads the same to 0.1 ps in both, and the
clock tables of both grades (insertion, skew, derated) are identical. The
placed figures do not change, since the trial starts from the same
placement.

.. table:: Table 5. Tree figures, release flow against the trial

   =====================================  ===========  ===========  ===========
   Figure                                 Release      Trial        Change
   =====================================  ===========  ===========  ===========
   Canceller path, both grades            +1.314 ns    +1.633 ns    +0.319 ns
   clk_smp setup WNS, func and capture    +0.990 ns    +1.204 ns    +0.214 ns
   clk_core setup WNS, 10.0 ns            +0.833 ns    +0.963 ns    +0.130 ns
   clk_core setup WNS, 12.195 ns          +2.962 ns    +3.092 ns    +0.130 ns
   Hold WNS, func, ff                     +0.106 ns    +0.106 ns    0
   clk_core insertion, latest, derated    2.987 ns     2.987 ns     0
   clk_smp insertion, latest, derated     2.999 ns     2.999 ns     0
   clk_core skew, derated                 0.565 ns     0.565 ns     0
   clk_smp skew, derated                  0.470 ns     0.470 ns     0
   Register clock pin slew, worst         0.195 ns     0.195 ns     0
   Design area at the tree (um2)          2,246,493    2,246,474    -19
   =====================================  ===========  ===========  ===========

A margin of 0.8 ns gave the path +1.864 ns at the tree, the release 1.3
figure, but cost clk_core 0.025 ns at both grades, the reset recovery
0.028 ns and clk_core's hold at ff 0.002 ns, so it was not kept. The
repair answers small changes with different results, and the 0.6 ns
trial's clk_core gain should not be counted on.

Of the 1.93 ns at sign-off, 0.53 ns arises at the tree and the rest after
global routing, where the trial changes nothing. The same uncertainty in
the repair after global routing (the route stage) is the change that would
recover the rest, and the ECO's func pass repairs in the same way. Both
need a routed build and the sign-off of both grades, which this run did
not do.

The trial is not part of the flow of release 1.5, whose layout stays that
of release 1.4. The loss lies in the repair and not in placement or the
clock tree, and taking the trial would release a new layout whose route
and ECO repairs have not been measured at either grade. The canceller
path keeps its +0.752 ns at 82 MHz, and a route-stage repair that counts
clk_smp is left to a later layout release.

6 Commands
==========

The release 1.3 build, in a work tree of c9ff627 whose build folder lies
apart::

   make build/final/tsunami_lct.def spef LAYOUT_THREADS=6 ROUTE_THREADS=6 SYNTH_THREADS=6
   make netlist
   signoff run signoff/tsunami_lct.toml --only slack --out build/signoff/slack82 -j 4

The path at each stage of either build, here the placed and sign-off
layouts of release 1.4 and the routed release 1.3, where R13 and R14 stand
for the two build folders::

   make path_stages STAGE=r14_place STAGE_DEF=$R14/place/tsunami_lct.def GRADE=82mhz
   make path_stages STAGE=r14_signoff STAGE_DEF=$R14/signoff/tsunami_lct/layout/final.def \
       STAGE_SPEF=$R14/signoff/tsunami_lct/parasitics/ss_100C_1v60.spef STAGE_PROPAGATED=1 GRADE=82mhz
   make path_stages STAGE=r13_route STAGE_DEF=$R13/route/tsunami_lct.def \
       STAGE_SPEF=$R13/route/tsunami_lct.slow.spef STAGE_PROPAGATED=1 GRADE=82mhz

The decimator path took ``STAGE_FROM`` and ``STAGE_TO`` of its registers.
The tree at 12.195 ns ran the tree stage's script on the release
placement with CLK_CORE_PERIOD=12.195. The trial and the release tree were
judged with::

   make cts
   make clock_check CLOCK_CHECK_DEF=build/cts/tsunami_lct.def CLOCK_CHECK_DIR=build/cts/clock82 CLK_CORE_PERIOD=12.195
   make path_stages STAGE=cts STAGE_PROPAGATED=1 STAGE_MODE=MODE STAGE_CORNER=CORNER STAGE_FROM= GRADE=G

for each mode, both corners and both grades.

7 What was not checked
======================

The trial was not routed, so its effect after global routing, on the ECO
and at sign-off is unknown, and so are its power and hold after the ECO.
The route stage's repair was not changed. The first release 1.4 build is
gone, so its 0.311 ns against the release layout was not split. The rebuilt release 1.3 layout was matched to the
original only through the sign-off slack and the synthesized cell count
(33,284 against the 32,140 of release 1.4, both nine over the records'
counts). The router's extraction reads the path 0.40 ns more pessimistic
than the sign-off's in release 1.4 and 0.24 ns in 1.3, which was not
looked into. Hold on the canceller path itself was not reported.
