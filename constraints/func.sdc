# =============================================================
# func.sdc  Functional mode constraints
# =============================================================

set constraints [file dirname [info script]]

# -------------------------------------------------------------
# Clocks
# -------------------------------------------------------------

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

# Functional mode: test_mode and scan_en are low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The clock muxes pass the functional clocks. Their selects are held at
# the cells as well, so that the clock paths do not rest on how synthesis
# builds test_mode & scan_en.
set_case_analysis 0 [get_pins u_occ_core.u_mux.u_cell/S]
set_case_analysis 0 [get_pins u_occ_smp.u_mux.u_cell/S]
set_case_analysis 0 [get_pins u_cfg_clk_mux.u_cell/S]

source [file join $constraints common.sdc]

# -------------------------------------------------------------
# Interfaces, crossings and test ports
# -------------------------------------------------------------

source [file join $constraints interfaces.sdc]
source [file join $constraints crossings.sdc]
