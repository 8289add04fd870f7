.. =============================================================
.. reset_bypass.rst  Test-mode reset path to the ring
.. =============================================================

Reset bypass copy
=================

1 Cause
=======

In shift and capture, test_mode selects the reset pins through the bypass
mux of each reset synchronizer. The mux of u_rst_smp lies among the clk_smp
registers that its output resets, in the sample region. The same output
also feeds the ring's synchronizer of the clk_smp reset state,
u_ring.u_smp_alive_sync, in the west column. rst_smp_n therefore ran from
its west pin across the die to the mux and back again, against the 10 ns
bound that the shift and capture constraints put on the reset pins. In
release 1.1 that was the smallest setup margin of the design.

2 Fix
=====

The placement stage makes a copy of the mux that drives the
synchronizer's first stage (u_ring.u_smp_alive_sync.reset_bypass), with
the same inputs, places it beside the synchronizer and gives it that
input alone (flow/place.tcl, settings bypass_copies). The copy is a cloned
gate, which the equivalence checks accept, and the RTL is unchanged.

3 Result
========

The path was timed in OpenROAD on the sign-off's layout and ss extraction
with constraints/shift.sdc, before on the release 1.1 run of commit
a3f257a, and after on the run quick1 of the layout with spare cells.
Before, 23 buffers to the mux at the sample region and 6 back::

   0.000    0.000 v input external delay
   0.041    0.041 v rst_smp_n (in)
   0.260    0.301 v load_slew43691/X (sky130_fd_sc_hd__buf_6)
   ...
   0.246    5.768 v load_slew79/X (sky130_fd_sc_hd__clkbuf_2)
   0.697    6.465 v _38489_/X (sky130_fd_sc_hd__mux2_8)
   0.415    6.880 v load_slew48520/X (sky130_fd_sc_hd__buf_4)
   ...
   0.313    8.985 v load_slew1085/X (sky130_fd_sc_hd__buf_12)
   0.089    9.075 v u_ring.u_smp_alive_sync.stage[0]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
            9.075   data arrival time
  10.000   10.000   max_delay
  -0.740    9.260   library setup time
            0.185   slack (MET)

After, one buffer and the copy::

   0.000    0.000 v input external delay
   0.038    0.038 v rst_smp_n (in)
   0.263    0.301 v load_slew43691/X (sky130_fd_sc_hd__buf_12)
   0.701    1.002 v u_ring.u_smp_alive_sync.reset_bypass/X (sky130_fd_sc_hd__mux2_1)
   0.000    1.002 v u_ring.u_smp_alive_sync.stage[0]$_DFF_PP0_/D (sky130_fd_sc_hd__sdfrtp_1)
            1.002   data arrival time
  10.000   10.000   max_delay
  -0.695    9.305   library setup time
            8.303   slack (MET)

OpenROAD gives 0.185 ns before, where the sign-off's slack check of
release 1.1 read +0.224 ns on this path in shift and capture at ss. The
difference was not followed. On the new layout the smallest setup margin
in test mode is the recovery of rst_smp_n at a clk_smp register, as the
slack check of run quick1 reads::

   recovery/shift/ss_100C_1v60  1.5465 ns (at least 0), rst_smp_n to u_canc.tap_product_i[2][27]$_DFF_PP0_/RESET_B

The release run of release 1.2 gives the final figure.
