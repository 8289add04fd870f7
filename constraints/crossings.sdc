# =============================================================
# crossings.sdc  Clock crossings, asynchronous inputs, idle scan
# =============================================================

# Every crossing below passes a synchronizer, or carries held data that a
# synchronized request or pointer qualifies. Each is bounded from launch to
# capture with the clock latencies left out, and its hold check is cut
# because the two clocks have no fixed phase.

# -------------------------------------------------------------
# clk_smp and clk_core
# -------------------------------------------------------------

# FIFO Gray write pointer and words into clk_core, FIFO Gray read pointer
# and the downlink state into clk_smp. The bound stays below a clk_core
# period less the skew of a domain, so that a Gray pointer changes by at
# most one step within a capture cycle.
set_max_delay $core_cycle_bound -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_max_delay $core_cycle_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# -------------------------------------------------------------
# clk_cfg and the fast domains
# -------------------------------------------------------------

# Configuration requests and shadow into clk_core and clk_smp, their
# acknowledges, the status snapshots and the domain reset states back into
# clk_cfg. The held data settles within one clk_core period, well ahead of
# the two synchronizer stages that its request or acknowledge takes.
set_max_delay $core_settle_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay $core_settle_bound -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_smp]
set_max_delay $core_settle_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_max_delay $core_settle_bound -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_cfg]

# -------------------------------------------------------------
# Resets and test_dom_sel
# -------------------------------------------------------------

# Each reset is given a clocked start in its own domain only so that the
# timer counts its endpoints as constrained. In func mode a reset pin
# reaches its own reset synchronizer and the level synchronizer of the FIFO
# clear in the other fast domain, in capture mode every register through
# the bypass. The bound replaces the clock relation and keeps a release
# within one clk_core period of every register, and the hold check is cut.
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_smp  [get_ports rst_smp_n]
set_input_delay 0.0 -clock clk_cfg  [get_ports rst_cfg_n]
set reset_inputs [get_ports {rst_core_n rst_smp_n rst_cfg_n}]
set_max_delay $core_cycle_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# test_dom_sel is set before scan_en falls and held through the pattern.
# It starts on clk_core for the same reason as the resets, is bounded, and
# its hold check is cut.
set_input_delay 0.0 -clock clk_core [get_ports test_dom_sel*]
set_max_delay $core_cycle_bound -ignore_clock_latency -from [get_ports test_dom_sel*]
set_false_path -hold -from [get_ports test_dom_sel*]

# -------------------------------------------------------------
# Scan outputs
# -------------------------------------------------------------

# The tester reads scan_out only while it shifts. Here the chain ends
# drive it to no one, so it is bounded and its hold check cut.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
