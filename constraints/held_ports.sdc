# =============================================================
# held_ports.sdc  Functional ports in the test modes
# =============================================================

# The tester holds the functional inputs still through shift and capture,
# so they are only bounded and their hold checks cut.
set held_inputs [get_ports {rx_* cp_* smp_valid cfg_sdi cfg_shift cfg_update cfg_capture}]
set_max_delay 10.0 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs

# The tester strobes no functional output in the test modes, so these are
# only bounded and their hold checks cut.
set ignored_outputs [get_ports {res_* sts_* cfg_sdo}]
set_max_delay 10.0 -ignore_clock_latency -to $ignored_outputs
set_false_path -hold -to $ignored_outputs
