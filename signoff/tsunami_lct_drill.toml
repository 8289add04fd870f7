# =============================================================
# tsunami_lct_drill.toml  Sign-off of the metal-only ECO drill
# =============================================================

# The drill is build/drill, the release layout with the change of
# tests/eco/loop_valid.patch laid onto its spare cells. Its checks are
# frozen, equiv, slack, drc, lvs and antenna. Modes, timing, crossings and
# scan are those of signoff/tsunami_lct_100mhz.toml, the faster grade, to
# which the layout is built.
include = ["signoff/tsunami_lct_100mhz.limits.toml", "signoff/tsunami_lct.power.toml"]
design  = "designs/tsunami_lct_100mhz.json"

# As in the main configuration, for the equivalence proof of the full netlist
patience = 15

[files]
synth = "build/drill/synth/tsunami_lct.v"
def   = "build/drill/final/tsunami_lct.def"
gds   = "build/drill/final/tsunami_lct.gds"

# -------------------------------------------------------------
# Frozen layout
# -------------------------------------------------------------

[frozen]
start  = "build/drill/start/tsunami_lct.def"
keep   = ["base_layers", "placement", "pins", "pin_order", "outline"]
reason = "a metal-only change: the drill reconnects spare cells and routes the changed nets again"

# -------------------------------------------------------------
# Modes
# -------------------------------------------------------------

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

# -------------------------------------------------------------
# Macros
# -------------------------------------------------------------

# The kit's model prints every access; this one keeps its edges and delays
# and runs the testbench twice as fast.
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sram_macro_model.v"]

# -------------------------------------------------------------
# Timing
# -------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "Liberty limits these SRAM pins to 0.04 ns, the edge of its own tables, which no kit cell meets; the SDC holds them to 0.5 ns. Port 1 is tied off, so addr1 never switches"

# -------------------------------------------------------------
# Crossings
# -------------------------------------------------------------

# Test modes first: there test_mode bypasses the reset synchronizers, and
# the tester holds the functional inputs, test_dom_sel and the resets
# still while the clocks pulse. The search takes scan_en as 0, so its path
# into the OCC synchronizers is bounded by the capture constraints alone.
[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_smp_n", "rst_cfg_n"]
modes  = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives every register's reset from the pins and holds it while the clocks pulse"

[[crossing]]
scheme = "static"
from   = ["rx_*", "cp_*", "smp_valid", "cfg_sdi", "cfg_shift", "cfg_update", "cfg_capture"]
modes  = ["shift", "capture"]
reason = "the tester holds the functional inputs still through shift and capture"

# Sample FIFO
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
stages = 3
reason = "Gray FIFO pointers, each bit through three flops of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.g_word*"]
reason = "FIFO words, held until the synchronized write pointer shows them to the read side"

# Configuration and status handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.core_req", "u_ring.smp_req", "u_ring.core_sts_ack", "u_ring.smp_sts_ack"]
reason = "four-phase configuration requests and status acknowledges from clk_cfg into each fast domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_core.cfg_ack", "u_cfg_smp.cfg_ack", "u_cfg_core.sts_req", "u_cfg_smp.sts_req"]
reason = "four-phase configuration acknowledges and status requests from each fast domain into clk_cfg"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.core_shadow", "u_ring.smp_shadow"]
reason = "configuration shadow, held while a request is open and copied on the synchronized rising request"

[[crossing]]
scheme = "qualified"
from   = ["u_cfg_core.g_sts*", "u_cfg_smp.g_sts*"]
reason = "status snapshot, held while its request is open and copied on the synchronized rising request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rst_core.stage", "u_rst_smp.stage"]
reason = "reset state of each fast domain into clk_cfg, so that the ring drops a handshake with a domain in reset"

# Downlink state
[[crossing]]
scheme = "synchroniser"
from   = ["u_est.sts_tdd_dl"]
reason = "downlink state from clk_core into clk_smp through a two-flop synchronizer"

# Resets
[[crossing]]
scheme = "synchroniser"
from   = ["rst_smp_n", "rst_core_n"]
to     = ["u_smp_rst_in_core.stage", "u_core_rst_in_smp.stage"]
reason = "FIFO clear: each fast domain takes the other one's reset pin through a level synchronizer of both edges"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_smp_n", "rst_cfg_n"]
modes  = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer of its own domain"

[[crossing]]
scheme = "static"
from   = ["test_dom_sel"]
reason = "the tester sets the capture domain before scan_en falls and holds it through the pattern"

# -------------------------------------------------------------
# Scan
# -------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement; the RTL ties scan_out low"
