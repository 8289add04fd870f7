# =============================================================
# interfaces.sdc  Functional port budgets of the four interfaces
# =============================================================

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
