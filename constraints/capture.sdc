# =============================================================
# capture.sdc  Scan capture mode constraints
# =============================================================

set constraints [file dirname [info script]]

# -------------------------------------------------------------
# Clocks
# -------------------------------------------------------------

# Each pattern pulses one domain at its functional period, from its OCC or
# from the tester on clk_cfg. scan_clk is held low and is not a clock here.
create_clock -name clk_core -period 12.195 [get_ports clk_core]
create_clock -name clk_smp  -period 16.276 [get_ports clk_smp]
create_clock -name clk_cfg  -period 100.0  [get_ports clk_cfg]

set_clock_uncertainty -hold  0.050 [get_clocks clk_core]
set_clock_uncertainty -setup 0.366 [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.488 [get_clocks clk_smp]
set_clock_uncertainty -hold  0.050 [get_clocks clk_cfg]
set_clock_uncertainty -setup 3.000 [get_clocks clk_cfg]

# -------------------------------------------------------------
# Mode
# -------------------------------------------------------------

# Capture mode: test_mode is high and scan_en is live.
set_case_analysis 1 [get_ports test_mode]

# scan_en is low while the OCCs pulse and scan_clk is low around its edges,
# so the clock muxes pass the functional clocks. Their selects are held at
# the cells, because scan_en itself stays live.
set_case_analysis 0 [get_pins u_occ_core.u_mux.u_cell/S]
set_case_analysis 0 [get_pins u_occ_smp.u_mux.u_cell/S]
set_case_analysis 0 [get_pins u_cfg_clk_mux.u_cell/S]

source [file join $constraints common.sdc]

# -------------------------------------------------------------
# Scan enable
# -------------------------------------------------------------

# scan_en falls at the start of a capture and reaches every scan enable,
# the test enables of the functional clock gates and the resets of the OCC
# synchronizers and counters. The OCC opens its gate two synchronizer
# stages after the fall, so the bound of one clk_core period settles every
# scan enable ahead of the launch pulse. The hold check is cut because
# scan_en has no clock.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# -------------------------------------------------------------
# Functional ports, crossings and idle scan ports
# -------------------------------------------------------------

source [file join $constraints held_ports.sdc]
source [file join $constraints crossings.sdc]
