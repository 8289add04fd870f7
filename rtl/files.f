rtl/sram_256x32.sv
rtl/clock_gate.sv
rtl/occ_gate.sv
rtl/clock_mux.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/rotator_table.sv
rtl/pss_rom.sv
rtl/occ.sv
rtl/smp_frontend.sv
rtl/canceller.sv
rtl/freq_shift.sv
rtl/decimator.sv
rtl/sample_fifo.sv
rtl/bank_request.sv
rtl/bank_capture.sv
rtl/history.sv
rtl/remainder.sv
rtl/corr_engine.sv
rtl/timing_est.sv
rtl/cfg_port.sv
rtl/cfg_ring.sv
rtl/tsunami_lct.sv
