# =============================================================
# grade.sdc  clk_core's period and the figures that follow from it
# =============================================================

# One layout is sold in two grades of clk_core: 82 MHz (12.195 ns) and
# 100 MHz (10.0 ns). Each mode takes the period from CLK_CORE_PERIOD, a
# variable of the mode in each grade's sign-off configuration and an
# environment variable of the layout flow and of the project's checks.
# Without it the constraints stop, so that no grade is timed by default.
if {![info exists CLK_CORE_PERIOD]} {
    if {[info exists ::env(CLK_CORE_PERIOD)]} {
        set CLK_CORE_PERIOD $::env(CLK_CORE_PERIOD)
    } else {
        error "grade.sdc: no clk_core period; set CLK_CORE_PERIOD to 12.195 or 10.0"
    }
}
set core_period [format %.3f $CLK_CORE_PERIOD]

# Setup uncertainty: 3% of the period (0.366 ns at 82 MHz, 0.300 ns at
# 100 MHz), as the specification gives it for each grade.
set core_setup_uncertainty [format %.3f [expr {0.03 * $core_period}]]

# Bound of the paths whose capture must come within one clk_core cycle of
# every register: the Gray pointers and words between clk_smp and
# clk_core, the reset releases and test_dom_sel. 82% of the period leaves
# 18% for the skew of the two trees and the capture's setup time: 10.0 ns
# at 82 MHz, 8.2 ns at 100 MHz.
set core_cycle_bound [format %.1f [expr {0.82 * $core_period}]]

# Bound of held data that must settle within one clk_core period: the
# configuration and status words between clk_cfg and the fast domains,
# and scan_en ahead of the first capture pulse. The period less 0.2 ns:
# 12.0 ns at 82 MHz, 9.8 ns at 100 MHz.
set core_settle_bound [format %.1f [expr {$core_period - 0.2}]]
