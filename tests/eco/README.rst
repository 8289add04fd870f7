.. =============================================================
.. README.rst  Patches for the metal-only ECO stage
.. =============================================================

=====================
Metal-only ECO tests
=====================

Each file here is a unified diff against rtl/, with paths of the form
a/rtl/FILE. The stage applies it to a copy of rtl/ in its own build folder,
so rtl/ itself never changes. Table 1 lists the patches.

.. table:: Table 1. Patches

   ================  ========================================================  ==================
   Patch             Change in timing_est (clk_core)                           Expected result
   ================  ========================================================  ==================
   loop_valid.patch  sts_loop_valid is set by the second loop result after a   routed onto spares
                     lock, not the first. A new flag loop_seen, cleared with
                     the valid flag, marks the first result.
   loop_wait.patch   the same change with the flag inverted (loop_wait), so    stage fails
                     that it comes out of reset set
   ================  ========================================================  ==================

loop_valid.patch needs a spare flip-flop for loop_seen and spare gates for
the new next state of sts_loop_valid. loop_wait.patch needs a flip-flop
with an asynchronous set, which no spare provides, so the stage must stop
before it changes the layout. ``make metal_eco_fail`` checks that it does.
