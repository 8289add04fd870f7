# =============================================================
# crossings.sdc  Clock domain crossings and idle scan ports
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
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_core]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_smp]

# -------------------------------------------------------------
# clk_cfg and the fast domains
# -------------------------------------------------------------

# Configuration request and shadow into clk_core and clk_smp, their
# acknowledges and the status snapshots back into clk_cfg. The held data
# settles within one clk_core period, well ahead of the two synchronizer
# stages that its request or acknowledge takes.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_smp]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_smp]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_cfg]

# -------------------------------------------------------------
# Scan ports outside shift
# -------------------------------------------------------------

# The tester drives scan_in and reads scan_out only while it shifts. In
# this mode scan_in reaches only scan inputs that scan_en deselects, and
# scan_out carries the chain ends to no one, so both are bounded and their
# hold checks cut.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 10.0 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
