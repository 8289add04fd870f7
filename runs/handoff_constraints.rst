.. =============================================================
.. handoff_constraints.rst  Stand-alone hand-off constraints
.. =============================================================

===============================================
Stand-alone hand-off constraints of tsunami_lct
===============================================

1 Cause and fix
===============

func.sdc sources the sign-off installation's helper and calls
at_mean_arrival for clk_smp, clk_core and clk_cfg, so the delivered
constraints did not run in a chip flow without that installation. The
views now include hand-off constraints that stand alone (make handoff_sdc).
flow/handoff_arrivals.tcl sources each mode's SDC in OpenROAD on the final
DEF and SPEF, one corner a session and with the tree marked as built, as
the sign-off reads it, and records what each helper call returned.
flow/handoff_sdc.py then writes the mode with common.sdc and
crossings.sdc inlined, the helper source dropped and each call replaced by
its result. Each file names the scripts, the make target and the digests
of the DEF and SPEF that it was evaluated on.

The helper's results were evaluated on a copy of the release 1.1 build
(DEF sha256 e120ce9b0ba5a3eb, slow SPEF bb2dc09aa5fcdfd0, fast SPEF
c5dfc6022c646d72). The six sessions took 36 s with four at a time on one
thread each (``make -j4 HANDOFF_THREADS=1 handoff_sdc``), and gave the
same tables on four threads. Table 1 gives the reference pins. They differ
between ss and ff, so func has a file for each corner. shift and capture
call no helper and have one file each.

.. table:: Table 1. Reference pins of func

   ========  ===========================================  ===========================================
   Clock     ss_100C_1v60                                 ff_n40C_1v95
   ========  ===========================================  ===========================================
   clk_smp   u_canc.g_multiplier[3].product_qq[11]        u_canc.coef_i[6][8]$_DFF_PP0_/CLK
             $_DFF_PP0_/CLK
   clk_core  u_corr.pss_form_sample[8]$_DFFE_PP0P_/CLK    u_corr.pss_form_sample[14]$_DFFE_PP0P_/CLK
   clk_cfg   u_ring.core_shadow[37]$_DFFE_PP_/CLK         u_ring.core_staging[19]$_DFFE_PP1P_/CLK
   ========  ===========================================  ===========================================

The files were copied to constraints/handoff/ by ``make handoff_update``:
func_slow.sdc, func_fast.sdc, shift.sdc and capture.sdc.

The same script was run once in the router, which reads the helper with
its own timing commands and took 3 s a session. At ss it named the same
three pins. At ff it named u_canc.coef_q[6][17] for clk_smp and
u_corr.pss_result_sample[9] for clk_core, which are not the pins that the
sign-off's timer takes, so both scripts run in OpenROAD.

2 Comparison
============

``make -j4 HANDOFF_COMPARE_THREADS=1 handoff_compare`` timed the final
layout flat in OpenROAD, DEF and SPEF, one corner a session, in each mode
at ss and ff. Each session read either the project's SDC, sourced with
the helper as the sign-off does, or the hand-off file, read by read_sdc
without the helper. It wrote the worst setup and hold slack of every
timed endpoint. The comparison passes only where every endpoint has the
same slacks to 1 fs and no hand-off file sources a file or calls the
helper. The thirteen sessions took 2 minutes 41 s. Table 2 gives the
result. Every mode and corner agrees.

.. table:: Table 2. Project SDC against hand-off SDC

   =======  ============  ========  =========  =========  ==========  =========  =======
   Mode     Corner        SDC       Setup, ns  Hold, ns   Setup ends  Hold ends  Verdict
   =======  ============  ========  =========  =========  ==========  =========  =======
   func     ss_100C_1v60  project   1.064846   0.460288   17679       17633
   func     ss_100C_1v60  hand-off  1.064846   0.460288   17679       17633      same
   func     ff_n40C_1v95  project   4.968477   0.146307   17679       17633
   func     ff_n40C_1v95  hand-off  4.968477   0.146307   17679       17633      same
   shift    ss_100C_1v60  project   0.175173   0.460288   17752       13469
   shift    ss_100C_1v60  hand-off  0.175173   0.460288   17752       13469      same
   shift    ff_n40C_1v95  project   6.581920   0.147851   17752       13469
   shift    ff_n40C_1v95  hand-off  6.581920   0.147851   17752       13469      same
   capture  ss_100C_1v60  project   0.175173   0.460288   23913       13436
   capture  ss_100C_1v60  hand-off  0.175173   0.460288   23913       13436      same
   capture  ff_n40C_1v95  project   4.968477   0.147850   23913       13436
   capture  ff_n40C_1v95  hand-off  4.968477   0.147850   23913       13436      same
   =======  ============  ========  =========  =========  ==========  =========  =======

These slacks rest on the router's extraction of the views. The sign-off
extracts afresh and reads other figures for the same layout (Section 3).

The same target makes a faulty copy of func_slow.sdc, in which the
clk_smp reference pin is replaced by the clock pin of the latest clk_smp
register, and times it at ss. The comparison failed on it, at func at ss
alone::

   handoff fault: clk_smp reference [get_pins {u_canc.g_multiplier[3].product_qq[11]$_DFF_PP0_/CLK}] replaced by the latest register [get_pins {u_canc.coef_q[4][23]$_DFF_PP0_/CLK}] (2.8601 ns)
   FAULT func ss_100C_1v60: 50 differences, first res_i[0] setup 7.995670 against 8.214851; res_i[0] hold 1.112392 against 0.913927; ...
   handoff compare: 5 of 6 mode and corner pairs agree
   handoff compare fails on the faulty copy

The worst slacks and the endpoint counts of the faulty copy equal those of
the good one. Only the endpoint slacks of the 25 res_* outputs moved, so
the comparison of all endpoints is what finds a wrong arrival. The target
also checks that the committed copies equal the build's, and printed
``committed hand-off files are those of the build``.

On a copy of the tables in which the func hand-off table at ff named
constraints/func.sdc and the shift hand-off table at ff was missing, the
comparison printed ``FAULT func ff_n40C_1v95: 1 differences, first the
hand-off file still has 'info script'`` and ``FAULT shift fast: no table
...`` and failed with 4 of 6 pairs agreeing.

The generator was given two bad inputs by hand. With the clk_cfg call
taken out of the func table, it stopped with ``handoff_sdc: func.sdc: the
session recorded no result of 'at_mean_arrival clk_cfg'``, and with
crossings.sdc sourced from an absolute path, with ``handoff_sdc: func.sdc:
can't inline 'source /tmp/crossings.sdc'``. It wrote no file either time.

3 Sign-off extraction
=====================

The sign-off's own timing of release 1.1 chose other reference pins in
func, because it extracts the layout again. At ss it named
u_cfg_smp.sts_loaded, u_corr.segment_samples[127] and
u_ring.core_staging[78], at ff u_canc.coef_i[2][15], u_corr.pair_q[1][6]
and u_ring.ring[73], and at tt a third set. Timed once by hand with the
sign-off's ss SPEF of the release 1.1 run in place of the view's,
func_slow.sdc kept the worst setup and hold slack of the project's SDC
(+1.246784 and +0.445123 ns) and its endpoint counts, but 502 endpoint
slacks moved. They moved by up to 9.3 ps at res_*, 3.6 ps at sts_* and
0.9 ps at cfg_sdo and the ring registers behind the cfg inputs. The worst
port slacks there are 4.42 ns for setup and 0.88 ns for hold.

The hand-off files therefore time exactly as the project's SDC on the
hand-off SPEF, which a chip flow reads with them, and within 9.3 ps of it
on the sign-off's extraction.

4 Release 1.2 layout
====================

The release 1.2 layout, with the spare cells and the reset bypass copy,
gives other reference pins (Table 3), and ``make handoff_update`` wrote the
committed files from it (DEF sha256 dca8e6ef0e3a6063). The first
comparison on it failed the good files at one endpoint in func and
capture at ff::

   FAULT func ff_n40C_1v95: 1 differences, first u_dec.back3_q[7]$_DFFE_PP0P_/D setup 14.163629 against 14.163623 (func_fast.sdc)

The timer keeps times in single precision, about 1e-6 ns at 14 ns, and the
order in which the two files set their constraints moved that sum by
6 fs. The comparison now takes two slacks within 0.01 ps as equal. The
faulty copy still differs by about 0.2 ns at the residue outputs and
fails.

.. table:: Table 3. Reference pins of func on the release 1.2 layout

   ========  ====================================  ======================================
   Clock     ss_100C_1v60                          ff_n40C_1v95
   ========  ====================================  ======================================
   clk_smp   u_dec.comb2_i[16]$_DFFE_PP0P_/CLK     u_fifo.storage[5][3]$_DFFE_PP_/CLK
   clk_core  u_rst_core.stage[0]$_DFF_PN0_/CLK     u_corr.pss_magnitude[7]$_DFFE_PP0P_/CLK
   clk_cfg   u_ring.ring[18]$_DFFE_PP0P_/CLK       u_ring.core_staging[44]$_DFFE_PP0P_/CLK
   ========  ====================================  ======================================

``make signoff`` of the release commit ran the comparison among its own
checks on a clean build, whose hand-off files equal the committed ones.
It read::

   mode     corner        sdc      setup ns  hold ns   setup ends  hold ends  verdict
   func     ss_100C_1v60  handoff  0.895806  0.466784  17681       17633      same
   func     ff_n40C_1v95  handoff  4.955723  0.141000  17681       17633      same
   shift    ss_100C_1v60  handoff  1.383744  0.466783  17757       13469      same
   shift    ff_n40C_1v95  handoff  6.884358  0.152506  17757       13469      same
   capture  ss_100C_1v60  handoff  0.895806  0.466784  23918       13436      same
   capture  ff_n40C_1v95  handoff  4.955723  0.152506  23918       13436      same
   handoff compare: 6 of 6 mode and corner pairs agree
   committed hand-off files are those of the build
   handoff compare fails on the faulty copy

5 Release 1.3 layout
====================

``make handoff_update`` wrote the committed files again from the release
1.3 layout with its clock gates, and ``make signoff`` of the release
commit ran the comparison among its own checks on a clean build. It
read::

   mode     corner        sdc      setup ns  hold ns   setup ends  hold ends  verdict
   func     ss_100C_1v60  handoff  1.316502  0.464405  16969       16835      same
   func     ff_n40C_1v95  handoff  5.101104  0.142712  16969       16835      same
   shift    ss_100C_1v60  handoff  1.559141  0.464405  17045       12764      same
   shift    ff_n40C_1v95  handoff  6.780065  0.142712  17045       12764      same
   capture  ss_100C_1v60  handoff  1.316502  0.464405  23285       12638      same
   capture  ff_n40C_1v95  handoff  5.101104  0.142712  23285       12638      same
   handoff compare: 6 of 6 mode and corner pairs agree
   committed hand-off files are those of the build
   handoff compare fails on the faulty copy

The clk_smp reference pin of func at ss is now a register of the
canceller's multiplier, u_canc.g_multiplier[1].product_iq[9]; the faulty
copy puts the latest register, a gated one of the decimator, in its place.

6 Release 1.4, two grades
========================

From release 1.4 each grade has its hand-off set, written with its
clk_core period in place of grade.sdc's choice from the environment:
constraints/handoff/ for 82 MHz and constraints/handoff_100mhz/ for
100 MHz (``make handoff_update GRADE=82mhz`` and ``GRADE=100mhz``).
The own checks of ``make signoff`` on the clean release build ran the
comparison at each grade (82mhz-handoff_compare and
100mhz-handoff_compare). Both found the committed files those of the
build and the faulty copy failing, and both failed one pair, shift at
ss, on one endpoint::

   FAULT shift ss_100C_1v60: 1 differences, first u_est.span_position[10]$_DFF_PP0_/D setup 43.845098 against 43.845130 (shift.sdc)

The two slacks differ by 32 fs. The timer keeps times in seconds in
single precision, whose step at 44 ns is 3.6 fs, and the fixed tolerance
of 1e-5 ns had been set from the step at 14 ns. The tolerance now counts
16 steps of the larger slack, and 1e-5 ns at least (commit 4edf37b), and
both comparisons were run again on the same timing tables. Both read 6 of
6 pairs agreeing, and the faulty copy still failed on its 50 differences
of func at ss. The hand-off side at 100 MHz read::

   mode     corner        sdc      setup ns  hold ns   setup ends  hold ends  verdict
   func     ss_100C_1v60  handoff  0.353298  0.453229  16972       16835      same
   func     ff_n40C_1v95  handoff  3.586299  0.145889  16972       16835      same
   shift    ss_100C_1v60  handoff  3.454624  0.453229  17035       12764      same
   shift    ff_n40C_1v95  handoff  7.595834  0.145889  17035       12764      same
   capture  ss_100C_1v60  handoff  0.353298  0.453229  23276       12638      same
   capture  ff_n40C_1v95  handoff  4.104814  0.145889  23276       12638      same
   handoff compare: 6 of 6 mode and corner pairs agree

These slacks come from the views' SPEF, the router's extraction, and are
not the sign-off's figures.

7 Not checked
=============

* The hand-off files were read by OpenROAD alone, not by another timer.
  Their pin names keep the brackets and dollar signs of the netlist inside
  braces, as OpenROAD's write_sdc writes them.
* The sign-off also times tt_025C_1v80, for which the views hold no SPEF
  and which has no hand-off file.
* A new layout needs ``make handoff_update``, and the comparison fails
  until then.
* The rest of ``make views`` was not run, only its handoff_sdc part. A
  fresh checkout's dates would have it redo the GDS, the abstract and the
  timing models of the copied build.
* The sign-off itself was not run. It reads the project's SDC, not the
  hand-off files.
