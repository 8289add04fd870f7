{
  "top": "tsunami_lct",
  "files": [
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/occ_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/rotator_table.sv",
    "rtl/pss_rom.sv",
    "rtl/occ.sv",
    "rtl/smp_frontend.sv",
    "rtl/canceller.sv",
    "rtl/freq_shift.sv",
    "rtl/decimator.sv",
    "rtl/sample_fifo.sv",
    "rtl/bank_request.sv",
    "rtl/bank_capture.sv",
    "rtl/history.sv",
    "rtl/remainder.sv",
    "rtl/corr_engine.sv",
    "rtl/timing_est.sv",
    "rtl/cfg_port.sv",
    "rtl/cfg_ring.sv",
    "rtl/tsunami_lct.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_smp",
      "period_ns": 16.276,
      "target_ns": 16.276
    },
    {
      "port": "clk_cfg",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "scan_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsunami_lct_tb",
    "files": [
      "tb/lct_bench_pkg.sv",
      "tb/tsunami_lct_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=1",
      "+test=crossings +seed=1",
      "+test=ring +seed=1",
      "+test=raster +seed=1",
      "+test=tdd +seed=1",
      "+test=tdd_changes +seed=1",
      "+test=lags +seed=1",
      "+test=search +seed=1",
      "+test=swap +seed=1",
      "+test=relock +seed=1",
      "+test=saturation +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsunami_lct.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
