# =============================================================
# tsunami_lct_100mhz.toml  Sign-off configuration of tsunami_lct, 100 MHz clk_core grade
# =============================================================

# The grid feed points stand in a file of their own, which the power grid
# script writes for the present outline. What both grades share stands in
# signoff/tsunami_lct.common.toml.
include = ["signoff/tsunami_lct_100mhz.limits.toml", "signoff/tsunami_lct.power.toml", "signoff/tsunami_lct.common.toml"]
design  = "designs/tsunami_lct_100mhz.json"

# -------------------------------------------------------------
# Modes
# -------------------------------------------------------------

# clk_core's period reaches every mode SDC through constraints/grade.sdc.
# The design file gives the bench clk_core's 10.0 ns.
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CLK_CORE_PERIOD = "10.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CLK_CORE_PERIOD = "10.0" }

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]
vars = { CLK_CORE_PERIOD = "10.0" }
