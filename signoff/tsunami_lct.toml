# =============================================================
# tsunami_lct.toml  Sign-off configuration of tsunami_lct
# =============================================================

include = "signoff/tsunami_lct.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/tsunami_lct.v"
def   = "build/place/tsunami_lct.def"

# -------------------------------------------------------------
# Modes
# -------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# -------------------------------------------------------------
# Macros
# -------------------------------------------------------------

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

# -------------------------------------------------------------
# Timing
# -------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name     = ["scan_in*"]
modes    = ["shift"]
input_ns = [10.0, 10.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["shift"]
output_ns = [5.0, 5.0]

[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/wmask0*"]
reason = "Liberty limits these SRAM pins to 0.04 ns, the edge of its own tables, which no kit cell meets; the SDC holds them to 0.5 ns"

# -------------------------------------------------------------
# Scan
# -------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL ties scan_out low"
