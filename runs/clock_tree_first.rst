.. =============================================================
.. clock_tree_first.rst  First clock trees of tsunami_lct
.. =============================================================

================================
First clock trees of tsunami_lct
================================

1 Run
=====

The trees were built by ``make cts`` on the placed design with the new
clk_smp pin, on 8 threads, at the slow corner with constraints/func.sdc.
The tree stage takes about 20 s and the table of skew and insertion,
six sessions of one mode and one corner each, about 30 s. The trees start
at the ports and pass the OCC gate and mux (clk_core, clk_smp) or the
clk_cfg mux, and the OCC counters and synchronizers on the port side of the
gate are sinks of the same tree. Skew is bounded at 0.5 ns, sinks are
clustered by 32 within 150 um, and the first three levels below the
clk_core mux carry a double-width, double-spacing rule.

All latencies below are late arrivals at ss without the OCV derate, the
rising edge at registers and the falling edge at the SRAMs. Skew is the
spread of one edge over a domain.

2 OCC cells
===========

Left free, the tree builder moved both OCC gates and muxes from their pins
into the middle of their domains and shrank the gates from dlclkp_4 to
dlclkp_1, which put a 1,000 um wire of two buffers ahead of each gate.
Table 1 compares that with the cells held beside their pins at their placed
size, on the same placement.

.. table:: Table 1. OCC cells free and held (placement estimate)

   ============  ====================  ====================
   OCC cells     clk_core insertion    clk_smp insertion
   ============  ====================  ====================
   free          3.383 ns              3.579 ns
   held          3.415 ns              3.393 ns
   ============  ====================  ====================

The cells are held (``set_dont_touch`` and FIRM), as the integration notes
place each OCC beside its pin.

3 Clustering
============

Table 2 gives the insertion for the sink clusters tried on the present
placement. The builder's levels change with every setting, and no setting
met both targets, so the one with the smaller total miss was kept.

.. table:: Table 2. Sink clusters (placement estimate)

   ====================  ==========  ==========
   Sinks, span           clk_core    clk_smp
   ====================  ==========  ==========
   16, 80 um             3.374 ns    3.465 ns
   20, 100 um            3.427 ns    3.520 ns
   24, 120 um            3.405 ns    3.385 ns
   32, 150 um (kept)     3.586 ns    3.200 ns
   48, 200 um            3.613 ns    3.474 ns
   ====================  ==========  ==========

A skew bound of 0.3 ns and a tree without inverters gave the same trees.
mux2_8 in place of the OCC muxes gave 3.457 and 3.323 ns and was not
taken.

4 scan_clk
==========

The first routed design missed hold in shift mode by 3.90 ns at ss on 123
D pins between domains, because placement had buffered the 3,200 um leg
from scan_clk to the clk_smp mux as a plain signal. That leg now takes
clkbuf_16 cells in the same places, and delay cells ahead of the clk_core
and clk_cfg muxes bring scan_clk to every domain's registers at about the
same time. Table 3 gives the mean arrival at each domain's registers in
the tree stage.

.. table:: Table 3. scan_clk at the registers, ss (placement estimate)

   ========  ==========  ============  ===========
   Domain    Before      Delay cells   After
   ========  ==========  ============  ===========
   sample    5.182 ns    0             5.182 ns
   core      2.836 ns    3             5.092 ns
   cfg       1.439 ns    6             5.176 ns
   ========  ==========  ============  ===========

5 Routed trees
==============

Table 4 gives the trees of the routed design after both ECO passes, read
from its extraction, as ``make clock_check`` writes them to
build/eco/clock_tree.txt. The capture rows equal the func rows.

.. table:: Table 4. Skew and insertion of the routed design

   =======  ======  ========  =======  ======  =========  =========  ======
   Mode     Corner  Clock     Domain   Sinks   Earliest   Latest     Skew
   =======  ======  ========  =======  ======  =========  =========  ======
   func     ss      clk_core  core     2,882   3.464 ns   3.665 ns   0.246
   func     ss      clk_smp   sample   2,777   2.870 ns   3.082 ns   0.316
   func     ss      clk_cfg   cfg        458   1.894 ns   1.925 ns   0.044
   func     ff      clk_core  core     2,882   1.232 ns   1.313 ns   0.100
   func     ff      clk_smp   sample   2,777   1.036 ns   1.101 ns   0.174
   func     ff      clk_cfg   cfg        458   0.671 ns   0.697 ns   0.025
   shift    ss      scan_clk  core     2,882   5.162 ns   5.698 ns   0.246
   shift    ss      scan_clk  sample   2,773   5.289 ns   5.620 ns   0.225
   shift    ss      scan_clk  cfg        458   5.649 ns   5.680 ns   0.044
   shift    ff      scan_clk  core     2,882   1.874 ns   2.073 ns   0.100
   shift    ff      scan_clk  sample   2,773   1.959 ns   2.044 ns   0.094
   shift    ff      scan_clk  cfg        458   2.094 ns   2.120 ns   0.025
   =======  ======  ========  =======  ======  =========  =========  ======

Every domain keeps its skew within 0.6 ns in every mode and corner. The
insertion misses its target at ss on clk_core by 0.165 ns (3.665 against
3.5 ns) and on clk_smp by 0.082 ns (3.082 against 3.0 ns), so ``make cts``
and ``make clock_check`` fail. The placement estimate read the tree
0.1 ns faster on clk_core and 0.12 ns slower on clk_smp than the
extraction.

6 Check on a bad input
======================

The table was run once on the placed design, which has no tree. It failed
as it must, with exit 2 from make::

   func     slow  clk_smp   sample    2777   0.076  45.333  45.257  skew over 0.60, insertion over 3.0
   func     slow  clk_core  core      2882   0.079  34.763  34.684  skew over 0.60, insertion over 3.5

7 Not checked
=============

The insertion targets are missed as given above. The SRAM clock pins rest
on the typical view. Sign-off's own clock check was not run on this
layout.
