# =============================================================
# capture.sdc  Scan capture mode constraints
# =============================================================

set constraints [file dirname [info script]]
source [file join $constraints grade.sdc]

# -------------------------------------------------------------
# Clocks
# -------------------------------------------------------------

# Each pattern pulses one domain at its functional period, from its OCC or
# from the tester on clk_cfg. scan_clk is held low and is not a clock here.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_smp  -period 16.276 [get_ports clk_smp]
create_clock -name clk_cfg  -period 100.0  [get_ports clk_cfg]

set_clock_uncertainty -hold  0.050 [get_clocks clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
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

# The tester drives scan_in only while it shifts, so it is held low here
# and the scan inputs that it reaches stay untimed.
set_case_analysis 0 [get_ports scan_in*]

source [file join $constraints common.sdc]

# -------------------------------------------------------------
# Scan enable
# -------------------------------------------------------------

# scan_en falls at the start of a capture and reaches every scan enable,
# the test enables of the functional clock gates and the resets of the OCC
# synchronizers and counters. The OCC opens its gate two synchronizer
# stages after the fall, so the bound of one clk_core period settles every
# scan enable ahead of the launch pulse. It starts on clk_core only so that
# the timer counts its endpoints as constrained, and the hold check is cut
# because the gates are closed while it changes.
set_input_delay 0.0 -clock clk_core [get_ports scan_en]
set_max_delay $core_settle_bound -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# -------------------------------------------------------------
# Functional ports
# -------------------------------------------------------------

# The tester holds the functional inputs still and strobes no functional
# output through a capture. The inputs start on the clock of their
# registers only so that the timer counts their endpoints as constrained.
# All are bounded and their hold checks cut.
set held_sample_inputs [get_ports {rx_* cp_* smp_valid}]
set held_ring_inputs   [get_ports {cfg_sdi cfg_shift cfg_update cfg_capture}]
set_input_delay 0.0 -clock clk_smp $held_sample_inputs
set_input_delay 0.0 -clock clk_cfg $held_ring_inputs
set held_inputs [get_ports {rx_* cp_* smp_valid cfg_sdi cfg_shift cfg_update cfg_capture}]
set_max_delay 10.0 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs

# Functional outputs, strobed by no one here
set ignored_outputs [get_ports {res_* sts_* cfg_sdo}]
set_max_delay 10.0 -ignore_clock_latency -to $ignored_outputs
set_false_path -hold -to $ignored_outputs

# -------------------------------------------------------------
# Crossings, asynchronous inputs and scan outputs
# -------------------------------------------------------------

source [file join $constraints crossings.sdc]
