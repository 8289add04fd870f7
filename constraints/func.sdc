# =============================================================
# func.sdc  Functional mode constraints
# =============================================================

set constraints [file dirname [info script]]
source [file join $constraints grade.sdc]

# -------------------------------------------------------------
# Clocks
# -------------------------------------------------------------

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

# Functional mode: test_mode and scan_en are low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The clock muxes pass the functional clocks. Their selects are held at
# the cells as well, so that the clock paths do not rest on how synthesis
# builds test_mode & scan_en.
set_case_analysis 0 [get_pins u_occ_core.u_mux.u_cell/S]
set_case_analysis 0 [get_pins u_occ_smp.u_mux.u_cell/S]
set_case_analysis 0 [get_pins u_cfg_clk_mux.u_cell/S]

# The tester drives scan_in only while it shifts, so it is held low here
# and the scan inputs that it reaches stay untimed.
set_case_analysis 0 [get_ports scan_in*]

source [file join $constraints common.sdc]

# Mean arrival helper
source /opt/signoff/sdc.tcl

# -------------------------------------------------------------
# Samples from the transceiver interface (clk_smp)
# -------------------------------------------------------------

# The transceiver interface forwards clk_smp with the samples, so their
# budget counts from the clk_smp pin and not from the mean arrival.
set sample_inputs [get_ports {rx_* cp_* smp_valid}]
set_input_delay -clock clk_smp -max 7.3 $sample_inputs
set_input_delay -clock clk_smp -min 1.0 $sample_inputs

# -------------------------------------------------------------
# Residue to the forwarding datapath (clk_smp)
# -------------------------------------------------------------

set smp_outside [at_mean_arrival clk_smp]
set_output_delay {*}$smp_outside -max 6.5 [get_ports res_*]
set_output_delay {*}$smp_outside -min 0.0 [get_ports res_*]

# -------------------------------------------------------------
# Status to the repeater controller (clk_core)
# -------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]
set_output_delay {*}$core_outside -max 5.5 [get_ports sts_*]
set_output_delay {*}$core_outside -min 0.0 [get_ports sts_*]

# -------------------------------------------------------------
# Register ring (clk_cfg)
# -------------------------------------------------------------

set cfg_outside [at_mean_arrival clk_cfg]
set cfg_inputs [get_ports {cfg_sdi cfg_shift cfg_update cfg_capture}]
set_input_delay  {*}$cfg_outside -max 50.0 $cfg_inputs
set_input_delay  {*}$cfg_outside -min 0.0  $cfg_inputs
set_output_delay {*}$cfg_outside -max 50.0 [get_ports cfg_sdo]
set_output_delay {*}$cfg_outside -min 0.0  [get_ports cfg_sdo]

# -------------------------------------------------------------
# Crossings, asynchronous inputs and scan outputs
# -------------------------------------------------------------

source [file join $constraints crossings.sdc]
