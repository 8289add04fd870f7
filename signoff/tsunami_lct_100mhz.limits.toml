# Tsunami-LCT block limits of the 100 MHz clk_core grade, from the specification.
# The same outline, cells, ports, other clocks and throughput as the 82 MHz limits; only clk_core is faster.

kind  = "block"
kit   = "sky130hd"
cells = 72000                       # ceiling: twice the planned 36,000 cells

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer        = "met4"           # signals on met1 to met4
top_supply_layer = "met5"           # grid on met4 and met5

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# Clocks
# The fast clocks are also defined in shift mode, where the clock controllers' counters run on them.
# The ring captures on clk_cfg in capture mode, so scan_clk is a shift clock only.

[[timing.clock]]
name           = "clk_core"
modes          = ["func", "shift", "capture"]
period_ns      = 10.0               # 100 MHz
uncertainty_ns = [0.05, 0.3]        # hold 50 ps, setup 3% of the period

[[timing.clock]]
name           = "clk_smp"
modes          = ["func", "shift", "capture"]
period_ns      = 16.276             # 61.44 MHz
uncertainty_ns = [0.05, 0.488]

[[timing.clock]]
name           = "clk_cfg"
modes          = ["func", "capture"]
period_ns      = 100.0              # 10 MHz
uncertainty_ns = [0.05, 3.0]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 50.0               # 20 MHz
uncertainty_ns = [0.05, 1.5]

# Ports
# The transceiver interface forwards clk_smp with the samples, so their budget counts from the clock pin.

[[timing.port]]
name     = ["rx_*", "cp_*", "smp_valid"]
modes    = ["func"]
input_ns = [1.0, 7.3]
against  = "pin"

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
output_ns = [0.0, 6.5]

[[timing.port]]
name      = ["sts_*"]
modes     = ["func"]
output_ns = [0.0, 5.5]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 50.0]
output_ns = [0.0, 50.0]

# Scan ports in shift mode. The chains of the three domains see scan_clk through roots of different delay,
# so the tester's budgets count from the scan_clk pin: scan_in changes 10 ns after the falling edge, and
# scan_out is strobed 5 ns before the rising edge.

[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [10.0, 10.0]
against  = "pin"

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [5.0, 5.0]
against   = "pin"

# Throughput and latency, from the workload run of the testbench

[[goal]]
figure = "bench_pss_cycles_per_output"
max    = 16

[[goal]]
figure = "bench_xcorr_cycles_per_output"
max    = 16

[[goal]]
figure = "bench_smp_cycles_per_residue"
max    = 2

[[goal]]
figure = "bench_rx_to_residue_cycles"
max    = 6

[[goal]]
figure = "bench_update_to_residue_cycles"
max    = 7

# Outline

[[goal]]
figure = "die_aspect_ratio"
value  = "die_width_um / die_height_um"
min    = 4.0

# Outline at 45% starting utilization, fixed at RTL freeze: die 4,378.74 x 1,074.06 um

[[goal]]
figure = "die_area_um2"
max    = 4710000
