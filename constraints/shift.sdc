# =============================================================
# shift.sdc  Scan shift mode constraints
# =============================================================

set constraints [file dirname [info script]]
source [file join $constraints grade.sdc]

# -------------------------------------------------------------
# Clocks
# -------------------------------------------------------------

# scan_clk reaches every scan flop through both OCC muxes and the clk_cfg
# mux. clk_core and clk_smp still run the OCC counters and synchronizers,
# which scan_en holds in reset.
create_clock -name scan_clk -period 50.0   [get_ports scan_clk]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_smp  -period 16.276 [get_ports clk_smp]

set_clock_uncertainty -hold  0.050 [get_clocks scan_clk]
set_clock_uncertainty -setup 1.500 [get_clocks scan_clk]
set_clock_uncertainty -hold  0.050 [get_clocks clk_core]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -hold  0.050 [get_clocks clk_smp]
set_clock_uncertainty -setup 0.488 [get_clocks clk_smp]

# -------------------------------------------------------------
# Mode
# -------------------------------------------------------------

# Shift mode: test_mode and scan_en are high, so every mux passes scan_clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints common.sdc]

# -------------------------------------------------------------
# Scan ports (scan_clk)
# -------------------------------------------------------------

# The chains of the three domains see scan_clk through roots of different
# delay, so the scan ports count from the scan_clk pin and their chain-end
# registers are listed as clocked apart. scan_in changes 10 ns after the
# falling edge of scan_clk and the tester strobes scan_out 5 ns before the
# rising edge.
set scan_inputs [get_ports scan_in*]
set_input_delay -clock scan_clk -clock_fall -max 10.0 $scan_inputs
set_input_delay -clock scan_clk -clock_fall -min 10.0 $scan_inputs
set_output_delay -clock scan_clk -max 5.0 [get_ports scan_out*]
set_output_delay -clock scan_clk -min 5.0 [get_ports scan_out*]

# -------------------------------------------------------------
# Functional ports
# -------------------------------------------------------------

# The tester holds the functional inputs still and strobes no functional
# output while it shifts. The inputs start on scan_clk only so that the
# timer counts their endpoints as constrained. All are bounded and their
# hold checks cut.
set held_inputs [get_ports {rx_* cp_* smp_valid cfg_sdi cfg_shift cfg_update cfg_capture}]
set_input_delay 0.0 -clock scan_clk $held_inputs
set_max_delay 10.0 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs

# Functional outputs, strobed by no one here
set ignored_outputs [get_ports {res_* sts_* cfg_sdo}]
set_max_delay 10.0 -ignore_clock_latency -to $ignored_outputs
set_false_path -hold -to $ignored_outputs

# -------------------------------------------------------------
# Resets and test_dom_sel
# -------------------------------------------------------------

# test_mode bypasses the reset synchronizers, so each reset pin reaches
# every register of its domain. The resets start on scan_clk, which clocks
# those registers here, and test_dom_sel on clk_core, which clocks the OCC
# counters that read it, only so that the timer counts their endpoints as
# constrained. Both are bounded and their hold checks cut.
set reset_inputs [get_ports {rst_core_n rst_smp_n rst_cfg_n}]
set_input_delay 0.0 -clock scan_clk $reset_inputs
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# test_dom_sel into the OCC counters, which scan_en holds in reset
set_input_delay 0.0 -clock clk_core [get_ports test_dom_sel*]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports test_dom_sel*]
set_false_path -hold -from [get_ports test_dom_sel*]
