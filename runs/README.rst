.. =============================================================
.. README.rst  Table of the layout runs of tsunami_lct
.. =============================================================

==========================
Layout runs of tsunami_lct
==========================

Each run that decided something has a record in this folder. Table 1 lists
them with the stage they reached and their figures at ss (setup) and ff
(hold). Placed figures rest on ideal clocks, later ones on the built tree.

.. table:: Table 1. Runs

   ===================  ===========  ===========  ======  ===========  ========  =====  ===========
   Record               Stage        WNS          TNS     Hold         Overflow  DRC    Area
   ===================  ===========  ===========  ======  ===========  ========  =====  ===========
   place_first          placement    +0.566 ns    0       +0.43 ns     0         -      48.1%
   clock_tree_first     clock tree   +0.465 ns    0       +0.109 ns    -         -      48.3%
   route_first          routed, ECO  +0.847 ns    0       +0.151 ns    0         0      49%, 2.25 mm2
   clock_tree_second    clock tree   +0.427 ns    0       +0.109 ns    -         -      48.7%
   clock_tree_second    routed, ECO  +0.853 ns    0       +0.151 ns    0         0      49%, 2.25 mm2
   signoff_first        sign-off     +1.037 ns    0       +0.148 ns    0         0      48.7%
   clock_tree_third     clock tree   +0.507 ns    0       +0.109 ns    -         -      48.5%
   clock_tree_third     routed, ECO  +0.101 ns    0       +0.147 ns    0         0      49%, 2.24 mm2
   clock_tree_third     slack check  +0.373 ns    0       +0.138 ns    -         -      48.8%
   clock_tree_fourth    clock tree   +0.460 ns    0       +0.116 ns    -         -      48%
   clock_tree_fourth    routed, ECO  +0.823 ns    0       +0.149 ns    0         0      49%, 2.25 mm2
   route_second         slack check  +0.225 ns    0       +0.143 ns    0         0      49%, 2.24 mm2
   signoff_release      sign-off     +0.225 ns    0       +0.143 ns    0         0      47.6%
   clock_skew_third     routed, ECO  +1.064 ns    0       +0.148 ns    0         0      49%, 2.25 mm2
   signoff_release_1_1  sign-off     +0.224 ns    0       +0.143 ns    0         0      48.7%
   spare_cells          slack check  +1.081 ns    0       +0.137 ns    -         -      -
   reset_bypass         slack check  +1.081 ns    0       +0.137 ns    -         -      -
   signoff_release_1_2  sign-off     +1.081 ns    0       +0.137 ns    0         0      48.8%
   metal_eco_drill      metal ECO    +1.081 ns    0       +0.137 ns    -         0      -
   clock_gating         slack check  +1.433 ns    0       +0.138 ns    0         0      49.2%
   signoff_release_1_3  sign-off     +1.433 ns    0       +0.138 ns    0         0      49.2%
   metal_eco_drill      metal ECO    +1.433 ns    0       +0.138 ns    -         0      -
   grade_100mhz         placement    -1.378 ns    -2.350  -            -         -      -
   grade_100mhz         routed, ECO  +0.518 ns    0       +0.146 ns    0         0      -
   grade_100mhz         routed, ECO  +0.352 ns    0       +0.146 ns    0         0      49%, 2.25 mm2
   signoff_release_1_4  sign-off     +0.752 ns    0       +0.142 ns    0         0      49%, 2.25 mm2
   metal_eco_drill      metal ECO    +0.642 ns    0       +0.142 ns    -         0      -
   canceller_margin     clock tree   +0.960 ns    0       +0.111 ns    -         -      49%
   signoff_release_1_5  sign-off     +0.752 ns    0       +0.142 ns    0         0      49%, 2.25 mm2
   ===================  ===========  ===========  ======  ===========  ========  =====  ===========

From release 1.4 the layout is built at clk_core's 10.0 ns. The rows of
grade_100mhz give the placed measurement of the release 1.3 RTL at
10.0 ns, the final ECO of the first build, whose sign-off failed the clock
slew limit, and that of the release layout, each with the router's
extraction at 10.0 ns. The sign-off row gives the 82 MHz grade; the
100 MHz grade reads +0.642 ns of setup slack on the same layout. The
drill row gives the drill's sign-off slack at 10.0 ns.

Two records judge the release layout of b72b0b7 and its mutants without a
new layout. mutants_second.rst covers the sign-off's mutant proofs with a
time-out multiplier and the project's formal search of the five survivors.
clock_skew_second.rst finds the sinks behind the sign-off's skew figure and
measures the worst sink-pair skew of each domain with the OCV derates.
bench_time.rst records where the testbench's time went and the run time of
the twelve runs before and after the changes to the bench and SRAM model.

mutants_third.rst proves mutants 23 and 32 equal with paired k-induction
and records a test-mode trace of 32. clock_skew_third.rst balances the
clock trees in the ECO, with the attempts that failed, and
signoff_release_1_1.rst records the clean sign-off and release run of
release 1.1 on that layout.

handoff_constraints.rst writes the stand-alone hand-off constraints from
the release 1.1 layout and again from the release 1.2 layout, and compares their flat timing with that of the
project's SDC in every mode at ss and ff, with the faulty copy that the
comparison must reject.

metal_eco_drill.rst lays a late fix of the estimator's control logic onto
the spare cells of the release 1.2 layout, with the
metal-only ECO stage (make metal_eco_drill), and judges it with the
sign-off's frozen, equiv, slack, DRC, LVS and antenna checks. Its figures
are those of the sign-off's slack check on the drill, which equal the start
layout's. It also records the stage stopping on a change that needs a kind
of cell that no spare provides.

spare_cells.rst adds the spare cell clusters to the placement and records
their effect on the scan check, the chain map and the clock trees.
reset_bypass.rst moves the test-mode reset of the ring's synchronizer onto
a copy of the bypass mux. signoff_release_1_2.rst records the clean
sign-off and release run of release 1.2 on that layout.

power_split.rst splits the release 1.2 power at the workload by unit,
clock domain and register group (make power_split), with the agreement of
its logic total with the sign-off's and the failure on halved activity.

clock_gating.rst records the ten trial layouts of the clock gates of
release 1.3, from the gates at the leaf level to the release layout, and
the power, clock figures and gating checks of that layout against
release 1.2, by the sign-off's groups and by unit and domain.
signoff_release_1_3.rst records the clean sign-off and release run of
release 1.3, and metal_eco_drill.rst its drill again on that layout.

mutants_fourth.rst runs the project's mutant proofs again on the gated RTL
of release 1.3 and the renumbered survivors of its draw, with a model of
the gate cell and a clock that falls between edges, and again on the
release 1.4 RTL.

grade_100mhz.rst measures the release 1.3 RTL placed at 10.0 ns, plans
and fixes the path groups, and records the clock tree trials, the
scan_clk leg, the later sweep start and the trunks that the first
sign-off's slew failure asked for. signoff_release_1_4.rst records the
clean sign-off of both grades and the release run of each, on the clean
build of 0f2a6dc, whose figures equal those of the earlier build of
346017e in its row, and metal_eco_drill.rst the drill on that layout.

power_100mhz.rst estimates the power and supply current of the 100 MHz
grade of release 1.4 from the project's own simulation of the workload
run, which fails at 10.0 ns, with the calibration of that activity
against the sign-off's power at 82 MHz and its failure on bad copies.

canceller_margin.rst traces the canceller's worst clk_smp path through
every stage of a rebuilt release 1.3 and of release 1.4, finds its loss
in the router's setup repair rather than in placement or the clock trees,
and records a tree repair that counts clk_smp. Its row is that trial's
tree at 10.0 ns from the flow's own report, where the release tree reads
+0.820 ns.

mutants_fifth.rst follows survivors 27, 31 and 32 of the release 1.4 draw
to the chip's ports, with a proof that every sweep starts in slot cycle 4,
port hashes of the twelve runs on the sign-off's mutated design, and a
paired proof of 32 where the estimator reads its period register.

bench_periods.rst runs the testbench of release 1.5 at five clk_core
periods from 9.9 to 12.195 ns, measures its time at both grades alone and
lists the faulty RTL copies on which its new checks fail.

model_compare.rst finds why the shift model at ss was 11 ps optimistic at
the sample domain's OCC gate, an input held by case analysis whose slew
the router and OpenSTA treat differently, and gives the arcs before and
after the fix of the model script.

signoff_release_1_5.rst judges the release 1.4 layout, unchanged, with
the testbench of release 1.5. Its row gives the 82 MHz grade; the
100 MHz grade reads +0.642 ns on the same layout, and both grades end
the whole sign-off with the mutants row alone open.
