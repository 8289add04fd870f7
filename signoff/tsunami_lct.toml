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
# Crossings
# -------------------------------------------------------------

# Test modes first: there test_mode bypasses the reset synchronizers, and
# the tester holds the functional inputs, test_dom_sel and the resets
# still while the clocks pulse.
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

[[crossing]]
scheme = "synchroniser"
from   = ["scan_en"]
to     = ["u_occ_core.u_sync.stage", "u_occ_smp.u_sync.stage"]
modes  = ["capture"]
reason = "the scan_en fall reaches each OCC pulse counter through a two-flop synchronizer of its functional clock"

[[crossing]]
scheme = "other"
from   = ["scan_en"]
modes  = ["capture"]
reason = "scan_en reaches every scan enable, clock gate test enable and OCC counter reset while the OCC gates are closed; the gates open only two synchronizer stages after its fall, and the constraints bound it below that"

# Sample FIFO
[[crossing]]
scheme = "synchroniser"
from   = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
stages = 3
reason = "Gray FIFO pointers, each bit through three flops of the other clock"

[[crossing]]
scheme = "qualified"
from   = ["u_fifo.storage"]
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
from   = ["u_cfg_core.sts_hold", "u_cfg_smp.sts_hold"]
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

# -------------------------------------------------------------
# Power
# -------------------------------------------------------------

# The grid is fed at its strap ends on all four die edges, where the chip
# grid continues. The points follow the power grid script (flow/pdn.tcl)
# for the present outline and must be renewed from its output when the
# outline moves.
[power]
sources.vccd1 = [
  ["met4", 110.740, 1.000],
  ["met4", 110.740, 1010.840],
  ["met4", 1250.620, 1.000],
  ["met4", 1250.620, 1010.840],
  ["met4", 1277.760, 1.000],
  ["met4", 1277.760, 1010.840],
  ["met4", 137.880, 1.000],
  ["met4", 137.880, 1010.840],
  ["met4", 165.020, 1.000],
  ["met4", 165.020, 1010.840],
  ["met4", 1793.420, 1.000],
  ["met4", 1793.420, 1010.840],
  ["met4", 1820.560, 1.000],
  ["met4", 1820.560, 1010.840],
  ["met4", 192.160, 1.000],
  ["met4", 192.160, 1010.840],
  ["met4", 2336.220, 1.000],
  ["met4", 2336.220, 1010.840],
  ["met4", 2363.360, 1.000],
  ["met4", 2363.360, 1010.840],
  ["met4", 2390.500, 1.000],
  ["met4", 2390.500, 1010.840],
  ["met4", 2417.640, 1.000],
  ["met4", 2417.640, 1010.840],
  ["met4", 2444.780, 1.000],
  ["met4", 2444.780, 1010.840],
  ["met4", 2471.920, 1.000],
  ["met4", 2471.920, 1010.840],
  ["met4", 2499.060, 1.000],
  ["met4", 2499.060, 1010.840],
  ["met4", 2526.200, 1.000],
  ["met4", 2526.200, 1010.840],
  ["met4", 2553.340, 1.000],
  ["met4", 2553.340, 1010.840],
  ["met4", 2580.480, 1.000],
  ["met4", 2580.480, 1010.840],
  ["met4", 2607.620, 1.000],
  ["met4", 2607.620, 1010.840],
  ["met4", 2634.760, 1.000],
  ["met4", 2634.760, 1010.840],
  ["met4", 2661.900, 1.000],
  ["met4", 2661.900, 1010.840],
  ["met4", 2689.040, 1.000],
  ["met4", 2689.040, 1010.840],
  ["met4", 2716.180, 1.000],
  ["met4", 2716.180, 1010.840],
  ["met4", 2743.320, 1.000],
  ["met4", 2743.320, 1010.840],
  ["met4", 2770.460, 1.000],
  ["met4", 2770.460, 1010.840],
  ["met4", 2797.600, 1.000],
  ["met4", 2797.600, 1010.840],
  ["met4", 2824.740, 1.000],
  ["met4", 2824.740, 1010.840],
  ["met4", 2851.880, 1.000],
  ["met4", 2851.880, 1010.840],
  ["met4", 2879.020, 1.000],
  ["met4", 2879.020, 1010.840],
  ["met4", 2906.160, 1.000],
  ["met4", 2906.160, 1010.840],
  ["met4", 29.320, 1.000],
  ["met4", 29.320, 1010.840],
  ["met4", 2933.300, 1.000],
  ["met4", 2933.300, 1010.840],
  ["met4", 2960.440, 1.000],
  ["met4", 2960.440, 1010.840],
  ["met4", 2987.580, 1.000],
  ["met4", 2987.580, 1010.840],
  ["met4", 3014.720, 1.000],
  ["met4", 3014.720, 1010.840],
  ["met4", 3041.860, 1.000],
  ["met4", 3041.860, 1010.840],
  ["met4", 3069.000, 1.000],
  ["met4", 3069.000, 1010.840],
  ["met4", 3096.140, 1.000],
  ["met4", 3096.140, 1010.840],
  ["met4", 3123.280, 1.000],
  ["met4", 3123.280, 1010.840],
  ["met4", 3150.420, 1.000],
  ["met4", 3150.420, 1010.840],
  ["met4", 3177.560, 1.000],
  ["met4", 3177.560, 1010.840],
  ["met4", 3204.700, 1.000],
  ["met4", 3204.700, 1010.840],
  ["met4", 3231.840, 1.000],
  ["met4", 3231.840, 1010.840],
  ["met4", 3258.980, 1.000],
  ["met4", 3258.980, 1010.840],
  ["met4", 3286.120, 1.000],
  ["met4", 3286.120, 1010.840],
  ["met4", 3313.260, 1.000],
  ["met4", 3313.260, 1010.840],
  ["met4", 3340.400, 1.000],
  ["met4", 3340.400, 1010.840],
  ["met4", 3367.540, 1.000],
  ["met4", 3367.540, 1010.840],
  ["met4", 3394.680, 1.000],
  ["met4", 3394.680, 1010.840],
  ["met4", 3421.820, 1.000],
  ["met4", 3421.820, 1010.840],
  ["met4", 3448.960, 1.000],
  ["met4", 3448.960, 1010.840],
  ["met4", 3476.100, 1.000],
  ["met4", 3476.100, 1010.840],
  ["met4", 3503.240, 1.000],
  ["met4", 3503.240, 1010.840],
  ["met4", 3530.380, 1.000],
  ["met4", 3530.380, 1010.840],
  ["met4", 3557.520, 1.000],
  ["met4", 3557.520, 1010.840],
  ["met4", 3584.660, 1.000],
  ["met4", 3584.660, 1010.840],
  ["met4", 3611.800, 1.000],
  ["met4", 3611.800, 1010.840],
  ["met4", 3638.940, 1.000],
  ["met4", 3638.940, 1010.840],
  ["met4", 3666.080, 1.000],
  ["met4", 3666.080, 1010.840],
  ["met4", 3693.220, 1.000],
  ["met4", 3693.220, 1010.840],
  ["met4", 3720.360, 1.000],
  ["met4", 3720.360, 1010.840],
  ["met4", 3747.500, 1.000],
  ["met4", 3747.500, 1010.840],
  ["met4", 3774.640, 1.000],
  ["met4", 3801.780, 1.000],
  ["met4", 3828.920, 1.000],
  ["met4", 3856.060, 1.000],
  ["met4", 3883.200, 1.000],
  ["met4", 3910.340, 1.000],
  ["met4", 3937.480, 1.000],
  ["met4", 3964.620, 1.000],
  ["met4", 3991.760, 1.000],
  ["met4", 4018.900, 1.000],
  ["met4", 4046.040, 1.000],
  ["met4", 4073.180, 1.000],
  ["met4", 4100.320, 1.000],
  ["met4", 4127.460, 1.000],
  ["met4", 4154.600, 1.000],
  ["met4", 4181.740, 1.000],
  ["met4", 4208.880, 1.000],
  ["met4", 4236.020, 1.000],
  ["met4", 56.460, 1.000],
  ["met4", 56.460, 1010.840],
  ["met4", 707.820, 1.000],
  ["met4", 707.820, 1010.840],
  ["met4", 734.960, 1.000],
  ["met4", 734.960, 1010.840],
  ["met4", 83.600, 1.000],
  ["met4", 83.600, 1010.840],
  ["met5", 1.000, 112.880],
  ["met5", 1.000, 140.080],
  ["met5", 1.000, 167.280],
  ["met5", 1.000, 194.480],
  ["met5", 1.000, 221.680],
  ["met5", 1.000, 248.880],
  ["met5", 1.000, 276.080],
  ["met5", 1.000, 303.280],
  ["met5", 1.000, 31.280],
  ["met5", 1.000, 330.480],
  ["met5", 1.000, 357.680],
  ["met5", 1.000, 384.880],
  ["met5", 1.000, 412.080],
  ["met5", 1.000, 439.280],
  ["met5", 1.000, 466.480],
  ["met5", 1.000, 493.680],
  ["met5", 1.000, 520.880],
  ["met5", 1.000, 548.080],
  ["met5", 1.000, 575.280],
  ["met5", 1.000, 58.480],
  ["met5", 1.000, 602.480],
  ["met5", 1.000, 629.680],
  ["met5", 1.000, 656.880],
  ["met5", 1.000, 684.080],
  ["met5", 1.000, 711.280],
  ["met5", 1.000, 738.480],
  ["met5", 1.000, 765.680],
  ["met5", 1.000, 792.880],
  ["met5", 1.000, 820.080],
  ["met5", 1.000, 847.280],
  ["met5", 1.000, 85.680],
  ["met5", 1.000, 874.480],
  ["met5", 1.000, 901.680],
  ["met5", 1.000, 928.880],
  ["met5", 1.000, 956.080],
  ["met5", 1.000, 983.280],
  ["met5", 4250.780, 112.880],
  ["met5", 4250.780, 140.080],
  ["met5", 4250.780, 167.280],
  ["met5", 4250.780, 194.480],
  ["met5", 4250.780, 221.680],
  ["met5", 4250.780, 248.880],
  ["met5", 4250.780, 276.080],
  ["met5", 4250.780, 303.280],
  ["met5", 4250.780, 31.280],
  ["met5", 4250.780, 330.480],
  ["met5", 4250.780, 357.680],
  ["met5", 4250.780, 384.880],
  ["met5", 4250.780, 412.080],
  ["met5", 4250.780, 439.280],
  ["met5", 4250.780, 466.480],
  ["met5", 4250.780, 493.680],
  ["met5", 4250.780, 520.880],
  ["met5", 4250.780, 548.080],
  ["met5", 4250.780, 575.280],
  ["met5", 4250.780, 58.480],
  ["met5", 4250.780, 602.480],
  ["met5", 4250.780, 629.680],
  ["met5", 4250.780, 656.880],
  ["met5", 4250.780, 684.080],
  ["met5", 4250.780, 711.280],
  ["met5", 4250.780, 738.480],
  ["met5", 4250.780, 765.680],
  ["met5", 4250.780, 792.880],
  ["met5", 4250.780, 820.080],
  ["met5", 4250.780, 847.280],
  ["met5", 4250.780, 85.680],
  ["met5", 4250.780, 874.480],
  ["met5", 4250.780, 901.680],
  ["met5", 4250.780, 928.880],
  ["met5", 4250.780, 956.080],
  ["met5", 4250.780, 983.280]
]
sources.vssd1 = [
  ["met4", 1237.050, 1.000],
  ["met4", 1237.050, 1010.840],
  ["met4", 124.310, 1.000],
  ["met4", 124.310, 1010.840],
  ["met4", 1264.190, 1.000],
  ["met4", 1264.190, 1010.840],
  ["met4", 151.450, 1.000],
  ["met4", 151.450, 1010.840],
  ["met4", 15.750, 1.000],
  ["met4", 15.750, 1010.840],
  ["met4", 1779.850, 1.000],
  ["met4", 1779.850, 1010.840],
  ["met4", 178.590, 1.000],
  ["met4", 178.590, 1010.840],
  ["met4", 1806.990, 1.000],
  ["met4", 1806.990, 1010.840],
  ["met4", 205.730, 1.000],
  ["met4", 205.730, 1010.840],
  ["met4", 2322.650, 1.000],
  ["met4", 2322.650, 1010.840],
  ["met4", 2349.790, 1.000],
  ["met4", 2349.790, 1010.840],
  ["met4", 2376.930, 1.000],
  ["met4", 2376.930, 1010.840],
  ["met4", 2404.070, 1.000],
  ["met4", 2404.070, 1010.840],
  ["met4", 2431.210, 1.000],
  ["met4", 2431.210, 1010.840],
  ["met4", 2458.350, 1.000],
  ["met4", 2458.350, 1010.840],
  ["met4", 2485.490, 1.000],
  ["met4", 2485.490, 1010.840],
  ["met4", 2512.630, 1.000],
  ["met4", 2512.630, 1010.840],
  ["met4", 2539.770, 1.000],
  ["met4", 2539.770, 1010.840],
  ["met4", 2566.910, 1.000],
  ["met4", 2566.910, 1010.840],
  ["met4", 2594.050, 1.000],
  ["met4", 2594.050, 1010.840],
  ["met4", 2621.190, 1.000],
  ["met4", 2621.190, 1010.840],
  ["met4", 2648.330, 1.000],
  ["met4", 2648.330, 1010.840],
  ["met4", 2675.470, 1.000],
  ["met4", 2675.470, 1010.840],
  ["met4", 2702.610, 1.000],
  ["met4", 2702.610, 1010.840],
  ["met4", 2729.750, 1.000],
  ["met4", 2729.750, 1010.840],
  ["met4", 2756.890, 1.000],
  ["met4", 2756.890, 1010.840],
  ["met4", 2784.030, 1.000],
  ["met4", 2784.030, 1010.840],
  ["met4", 2811.170, 1.000],
  ["met4", 2811.170, 1010.840],
  ["met4", 2838.310, 1.000],
  ["met4", 2838.310, 1010.840],
  ["met4", 2865.450, 1.000],
  ["met4", 2865.450, 1010.840],
  ["met4", 2892.590, 1.000],
  ["met4", 2892.590, 1010.840],
  ["met4", 2919.730, 1.000],
  ["met4", 2919.730, 1010.840],
  ["met4", 2946.870, 1.000],
  ["met4", 2946.870, 1010.840],
  ["met4", 2974.010, 1.000],
  ["met4", 2974.010, 1010.840],
  ["met4", 3001.150, 1.000],
  ["met4", 3001.150, 1010.840],
  ["met4", 3028.290, 1.000],
  ["met4", 3028.290, 1010.840],
  ["met4", 3055.430, 1.000],
  ["met4", 3055.430, 1010.840],
  ["met4", 3082.570, 1.000],
  ["met4", 3082.570, 1010.840],
  ["met4", 3109.710, 1.000],
  ["met4", 3109.710, 1010.840],
  ["met4", 3136.850, 1.000],
  ["met4", 3136.850, 1010.840],
  ["met4", 3163.990, 1.000],
  ["met4", 3163.990, 1010.840],
  ["met4", 3191.130, 1.000],
  ["met4", 3191.130, 1010.840],
  ["met4", 3218.270, 1.000],
  ["met4", 3218.270, 1010.840],
  ["met4", 3245.410, 1.000],
  ["met4", 3245.410, 1010.840],
  ["met4", 3272.550, 1.000],
  ["met4", 3272.550, 1010.840],
  ["met4", 3299.690, 1.000],
  ["met4", 3299.690, 1010.840],
  ["met4", 3326.830, 1.000],
  ["met4", 3326.830, 1010.840],
  ["met4", 3353.970, 1.000],
  ["met4", 3353.970, 1010.840],
  ["met4", 3381.110, 1.000],
  ["met4", 3381.110, 1010.840],
  ["met4", 3408.250, 1.000],
  ["met4", 3408.250, 1010.840],
  ["met4", 3435.390, 1.000],
  ["met4", 3435.390, 1010.840],
  ["met4", 3462.530, 1.000],
  ["met4", 3462.530, 1010.840],
  ["met4", 3489.670, 1.000],
  ["met4", 3489.670, 1010.840],
  ["met4", 3516.810, 1.000],
  ["met4", 3516.810, 1010.840],
  ["met4", 3543.950, 1.000],
  ["met4", 3543.950, 1010.840],
  ["met4", 3571.090, 1.000],
  ["met4", 3571.090, 1010.840],
  ["met4", 3598.230, 1.000],
  ["met4", 3598.230, 1010.840],
  ["met4", 3625.370, 1.000],
  ["met4", 3625.370, 1010.840],
  ["met4", 3652.510, 1.000],
  ["met4", 3652.510, 1010.840],
  ["met4", 3679.650, 1.000],
  ["met4", 3679.650, 1010.840],
  ["met4", 3706.790, 1.000],
  ["met4", 3706.790, 1010.840],
  ["met4", 3733.930, 1.000],
  ["met4", 3733.930, 1010.840],
  ["met4", 3761.070, 1.000],
  ["met4", 3788.210, 1.000],
  ["met4", 3815.350, 1.000],
  ["met4", 3842.490, 1.000],
  ["met4", 3869.630, 1.000],
  ["met4", 3896.770, 1.000],
  ["met4", 3923.910, 1.000],
  ["met4", 3951.050, 1.000],
  ["met4", 3978.190, 1.000],
  ["met4", 4005.330, 1.000],
  ["met4", 4032.470, 1.000],
  ["met4", 4059.610, 1.000],
  ["met4", 4086.750, 1.000],
  ["met4", 4113.890, 1.000],
  ["met4", 4141.030, 1.000],
  ["met4", 4168.170, 1.000],
  ["met4", 4195.310, 1.000],
  ["met4", 4222.450, 1.000],
  ["met4", 42.890, 1.000],
  ["met4", 42.890, 1010.840],
  ["met4", 694.250, 1.000],
  ["met4", 694.250, 1010.840],
  ["met4", 70.030, 1.000],
  ["met4", 70.030, 1010.840],
  ["met4", 721.390, 1.000],
  ["met4", 721.390, 1010.840],
  ["met4", 97.170, 1.000],
  ["met4", 97.170, 1010.840],
  ["met5", 1.000, 126.480],
  ["met5", 1.000, 153.680],
  ["met5", 1.000, 17.680],
  ["met5", 1.000, 180.880],
  ["met5", 1.000, 208.080],
  ["met5", 1.000, 235.280],
  ["met5", 1.000, 262.480],
  ["met5", 1.000, 289.680],
  ["met5", 1.000, 316.880],
  ["met5", 1.000, 344.080],
  ["met5", 1.000, 371.280],
  ["met5", 1.000, 398.480],
  ["met5", 1.000, 425.680],
  ["met5", 1.000, 44.880],
  ["met5", 1.000, 452.880],
  ["met5", 1.000, 480.080],
  ["met5", 1.000, 507.280],
  ["met5", 1.000, 534.480],
  ["met5", 1.000, 561.680],
  ["met5", 1.000, 588.880],
  ["met5", 1.000, 616.080],
  ["met5", 1.000, 643.280],
  ["met5", 1.000, 670.480],
  ["met5", 1.000, 697.680],
  ["met5", 1.000, 72.080],
  ["met5", 1.000, 724.880],
  ["met5", 1.000, 752.080],
  ["met5", 1.000, 779.280],
  ["met5", 1.000, 806.480],
  ["met5", 1.000, 833.680],
  ["met5", 1.000, 860.880],
  ["met5", 1.000, 888.080],
  ["met5", 1.000, 915.280],
  ["met5", 1.000, 942.480],
  ["met5", 1.000, 969.680],
  ["met5", 1.000, 99.280],
  ["met5", 1.000, 996.880],
  ["met5", 4250.780, 126.480],
  ["met5", 4250.780, 153.680],
  ["met5", 4250.780, 17.680],
  ["met5", 4250.780, 180.880],
  ["met5", 4250.780, 208.080],
  ["met5", 4250.780, 235.280],
  ["met5", 4250.780, 262.480],
  ["met5", 4250.780, 289.680],
  ["met5", 4250.780, 316.880],
  ["met5", 4250.780, 344.080],
  ["met5", 4250.780, 371.280],
  ["met5", 4250.780, 398.480],
  ["met5", 4250.780, 425.680],
  ["met5", 4250.780, 44.880],
  ["met5", 4250.780, 452.880],
  ["met5", 4250.780, 480.080],
  ["met5", 4250.780, 507.280],
  ["met5", 4250.780, 534.480],
  ["met5", 4250.780, 561.680],
  ["met5", 4250.780, 588.880],
  ["met5", 4250.780, 616.080],
  ["met5", 4250.780, 643.280],
  ["met5", 4250.780, 670.480],
  ["met5", 4250.780, 697.680],
  ["met5", 4250.780, 72.080],
  ["met5", 4250.780, 724.880],
  ["met5", 4250.780, 752.080],
  ["met5", 4250.780, 779.280],
  ["met5", 4250.780, 806.480],
  ["met5", 4250.780, 833.680],
  ["met5", 4250.780, 860.880],
  ["met5", 4250.780, 888.080],
  ["met5", 4250.780, 915.280],
  ["met5", 4250.780, 942.480],
  ["met5", 4250.780, 969.680],
  ["met5", 4250.780, 99.280],
  ["met5", 4250.780, 996.880]
]
