.. =============================================================
.. views_first.rst  First hand-off views of tsunami_lct
.. =============================================================

===================================
First hand-off views of tsunami_lct
===================================

1 Views run
===========

The views of the routed design after the ECO were built anew by
``make views ROUTE_THREADS=4 LAYOUT_THREADS=4 SYNTH_THREADS=4``, after the
earlier views in build/final had been removed. The run took 45 s. It wrote
the GDS, the final DEF, the abstract, the four timing models (func and
shift, each at ss and ff), the netlist, the chain map, the parasitics at
both corners and the mode SDCs. The GDS, DEF, netlist and parasitics came
out with the same sizes in bytes as those of the build before.

The stages ahead of the views had been redone by the first runs in this
tree. A checkout gives every source a new date, and the scan swap rule of
the floorplan stage goes by file dates, so the floorplan, scan swap, grid
and placement were redone, and the placed DEF came out with the same
content. The model script is an input of the clock tree, route and ECO
stages, so the first ``make liberty`` redid those on 4 threads. Its ECO
passes gave the figures of the second clock trees again, +0.853 ns of
setup at ss on clk_smp and +0.151 ns of hold at ff on clk_cfg in func. The
views run itself redid no stage.

Table 1 gives the runs of the checks that followed, on the same views.

.. table:: Table 1. Check runs

   =======================================  ==================================================  =========
   Command                                  Result                                              Wall time
   =======================================  ==================================================  =========
   make model_compare model_compare_mutant  PASS, then FAIL with 2 faults on the faulty arcs    5.1 min
   make chains_mutant                       FAIL on each of the three faulty copies             24 s
   make scan-sim scan-sim-mutant            PASS on 8 chains, then FAIL on chain 3 alone for    31 s
                                            each faulty input
   =======================================  ==================================================  =========

2 Chain map
===========

The chain map of the hand-off netlist matches the chain list that the
stitch wrote at placement, cell for cell. The views run printed::

   chain 0 clk_cfg 458 scan_in[0] scan_out[0]
   chain 1 clk_core 718 scan_in[1] scan_out[1]
   ...
   chain 7 clk_smp 924 scan_in[7] scan_out[7]
   chain map PASS, 8 chains, 6104 scan cells, written to build/final/tsunami_lct.chains

The map counts 390 buffers between scan cells. On the faulty copies of the
netlist the trace stopped with these lines, and wrote no map::

   FAULT chain 3 stops at u_corr.pair_q[2][5]$_DFF_P_: it reaches no scan input and not scan_out[3]
   FAULT chain 3 forks after u_corr.pair_q[2][4]$_DFF_P_ into 2 scan inputs, ...
   FAULT 240 scan cells form a loop through u_corr.absolute_i[0]$_DFF_P_

The shift simulation on the hand-off netlist passed all eight chains with
every cell in map order. With a map that lists flops 360 and 361 of
chain 3 swapped, it read every bit back but failed the chain::

   FAIL chain 3 clk_core, 718 flops, 462 of 462 bits back, 716 of 718 cells in map order

The same bench, compiled by hand in Icarus 13 on the hand-off netlist,
passed all eight chains in 2.4 minutes.

3 Timing models
===============

Table 2 gives the largest differences between the model arcs and flat
timing, from ``make model_compare``. No model lacks an arc that flat
timing checks, and no difference exceeds the 10 ps of the comparison.

.. table:: Table 2. Largest differences, optimistic and pessimistic

   ==========  ===============  ==========  ===========
   Model       Arc              Optimistic  Pessimistic
   ==========  ===============  ==========  ===========
   func, ss    setup            3.8 ps      1.5 ps
   func, ss    hold             1.5 ps      32.8 ps
   func, ss    latest output    3.2 ps      5.7 ps
   func, ss    earliest output  4.2 ps      none
   func, ff    every arc        0.4 ps      9.5 ps
   shift, ss   setup            4.3 ps      1.5 ps
   shift, ss   hold             0.7 ps      1.9 ps
   shift, ss   latest output    3.4 ps      6.9 ps
   shift, ss   earliest output  3.6 ps      0.3 ps
   shift, ff   every arc        0.6 ps      2.8 ps
   ==========  ===============  ==========  ===========

The arcs of the models were also compared once without a derate on the
model, with a copy of the arc script run by hand. The clock to output arcs
then came out about 5% short of the flat arcs at the latest and 5% long at
the earliest, so the models hold no derate there. That comparison failed
with 8 faults, the largest 0.51 ns at scan_out[5] in shift at ss, and
0.39 ns in func at ss. Its setup and hold arcs matched as they do with the
derate, so those hold it already.

A capture model was written once at each corner by hand for the choice of
models. The one at ss showed the clock relations of func, with setup arcs
alone for the held inputs and for scan_en. Flat timing in capture at ss
put the fall of scan_en at the synchronizer of u_occ_core 2.69 ns and at
that of u_occ_smp 6.92 ns after the pin, with 0.39 ns of recovery time.

4 Not checked
=============

The entry and exit sequences of the integration notes were not simulated.
The sign-off run and CI were not run on these views. The new checks of the
views (chains_mutant, model_compare, model_compare_mutant) did not yet run
in make signoff or make ci.
