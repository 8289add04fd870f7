// =============================================================
// sweep_phase.sv  Slot cycle of PSS outputs and sweep starts
// =============================================================

// The engine and the estimator are wired as in the top, and every other
// input is free, dp_clear included. clock_steps.v is bound in for the clock
// and the reset. scan_en is held low, so every gate follows its enable.
module sweep_phase (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic         dp_clear,
  input  logic         search_en,
  input  logic [1:0]   pss_nid2,
  input  logic [127:0] res_bank_data,
  input  logic [127:0] cp_bank_data,
  input  logic         res_write_pending,
  input  logic [45:0]  words_written,
  input  logic         hist_full,
  input  logic [19:0]  ssb_period,
  input  logic [12:0]  pss_threshold,
  input  logic [2:0]   lock_count,
  input  logic [2:0]   miss_limit,
  input  logic [16:0]  frame_offset,
  input  logic [16:0]  tdd_period,
  input  logic [16:0]  tdd_dl_len,
  input  logic         cfg_arrived,
  input  logic         sample_taken
);

  logic [3:0]  slot_cycle;
  logic        search_start;
  logic [47:0] search_origin;
  logic        positions_ready;
  logic        pss_valid;
  logic [12:0] pss_magnitude;
  logic [15:0] pss_sample;
  logic        sweep_start;
  logic [15:0] sweep_sample;
  logic        sweep_stop;
  logic        loop_done;
  logic [6:0]  loop_lag;
  logic [12:0] loop_magnitude;

  corr_engine u_corr (
    .clk (clk), .rst_n (rst_core_n), .scan_en (1'b0), .dp_clear (dp_clear), .search_en (search_en),
    .pss_nid2 (pss_nid2), .slot_cycle (slot_cycle),
    .res_read (), .res_read_word (), .cp_read (), .cp_read_word (),
    .res_bank_data (res_bank_data), .cp_bank_data (cp_bank_data),
    .res_write_pending (res_write_pending), .words_written (words_written), .hist_full (hist_full),
    .search_start (search_start), .search_origin (search_origin), .positions_ready (positions_ready),
    .pss_valid (pss_valid), .pss_magnitude (pss_magnitude), .pss_sample (pss_sample),
    .sweep_start (sweep_start), .sweep_sample (sweep_sample), .sweep_stop (sweep_stop),
    .loop_done (loop_done), .loop_lag (loop_lag), .loop_magnitude (loop_magnitude),
    .sts_corr_valid (), .sts_corr_xcorr (), .sts_corr_mag ()
  );

  timing_est u_est (
    .clk (clk), .rst_n (rst_core_n), .scan_en (1'b0), .dp_clear (dp_clear), .search_en (search_en),
    .ssb_period (ssb_period), .pss_threshold (pss_threshold), .lock_count (lock_count),
    .miss_limit (miss_limit), .frame_offset (frame_offset), .tdd_period (tdd_period),
    .tdd_dl_len (tdd_dl_len), .cfg_arrived (cfg_arrived), .sample_taken (sample_taken),
    .search_start (search_start), .search_origin (search_origin), .positions_ready (positions_ready),
    .pss_valid (pss_valid), .pss_magnitude (pss_magnitude), .pss_sample (pss_sample),
    .sweep_start (sweep_start), .sweep_sample (sweep_sample), .sweep_stop (sweep_stop),
    .loop_done (loop_done), .loop_lag (loop_lag), .loop_magnitude (loop_magnitude),
    .sts_ssb_lock (), .sts_ssb_event (), .sts_ssb_pos (), .sts_loop_valid (), .sts_loop_delay (),
    .sts_tdd_dl (), .sts_tdd_switch (), .sts_slot_start (), .loop_mag (), .est_state ()
  );

  // PSS output in slot cycle 2, sweep start in slot cycle 4
  always_comb begin
    if (pss_valid) assert (slot_cycle == 4'd2);
    if (sweep_start) assert (slot_cycle == 4'd4);
  end

endmodule

bind sweep_phase clock_steps u_steps (.*);
