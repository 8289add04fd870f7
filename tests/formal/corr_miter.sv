// =============================================================
// corr_miter.sv  Correlation engine against a mutated copy
// =============================================================

// The reset synchronizer, the other domain's reset synchronizer and the
// datapath clear are the top's own cells, so that reset and clear keep the
// order they have in the design. search_start is judged through the
// timing estimator's two loads of it, the period register and the origin
// remainder, as the top has them. Every other input is free. With
// PERIOD_ON_USE the period registers are compared only once the original's
// origin is known, since the estimator reads its period register only
// after positions_ready.
module corr_miter #(
  parameter bit PERIOD_ON_USE = 1'b0
) (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         rst_smp_n,
  input  logic         test_mode,
  input  logic         search_en,
  input  logic [1:0]   pss_nid2,
  input  logic [127:0] res_bank_data,
  input  logic [127:0] cp_bank_data,
  input  logic         res_write_pending,
  input  logic [45:0]  words_written,
  input  logic         hist_full,
  input  logic         positions_ready,
  input  logic         sweep_start,
  input  logic [15:0]  sweep_sample,
  input  logic         sweep_stop,
  input  logic [19:0]  ssb_period,
  output logic         differ
);

  logic rst_core_sn;
  logic smp_running_core;
  logic dp_clear;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_core_sn)
  );

  sync_cell u_smp_rst_in_core (
    .clk   (clk),
    .rst_n (rst_core_sn),
    .d     (rst_smp_n),
    .q     (smp_running_core)
  );

  assign dp_clear = !smp_running_core;

  // outputs of each copy, in port order
  localparam int WIDTH = 4 + 1 + 10 + 1 + 10 + 1 + 48 + 1 + 13 + 16 + 1 + 7 + 13 + 1 + 1 + 14;

  logic [WIDTH-1:0] original;
  logic [WIDTH-1:0] mutated;

  corr_engine u_original (
    .clk (clk), .rst_n (rst_core_sn), .scan_en (1'b0), .dp_clear (dp_clear), .search_en (search_en),
    .pss_nid2 (pss_nid2),
    .slot_cycle (original[3:0]), .res_read (original[4]), .res_read_word (original[14:5]),
    .cp_read (original[15]), .cp_read_word (original[25:16]),
    .res_bank_data (res_bank_data), .cp_bank_data (cp_bank_data),
    .res_write_pending (res_write_pending), .words_written (words_written), .hist_full (hist_full),
    .search_start (original[26]), .search_origin (original[74:27]), .positions_ready (positions_ready),
    .pss_valid (original[75]), .pss_magnitude (original[88:76]), .pss_sample (original[104:89]),
    .sweep_start (sweep_start), .sweep_sample (sweep_sample), .sweep_stop (sweep_stop),
    .loop_done (original[105]), .loop_lag (original[112:106]), .loop_magnitude (original[125:113]),
    .sts_corr_valid (original[126]), .sts_corr_xcorr (original[127]), .sts_corr_mag (original[141:128])
  );

  corr_engine_mutant u_mutated (
    .clk (clk), .rst_n (rst_core_sn), .scan_en (1'b0), .dp_clear (dp_clear), .search_en (search_en),
    .pss_nid2 (pss_nid2),
    .slot_cycle (mutated[3:0]), .res_read (mutated[4]), .res_read_word (mutated[14:5]),
    .cp_read (mutated[15]), .cp_read_word (mutated[25:16]),
    .res_bank_data (res_bank_data), .cp_bank_data (cp_bank_data),
    .res_write_pending (res_write_pending), .words_written (words_written), .hist_full (hist_full),
    .search_start (mutated[26]), .search_origin (mutated[74:27]), .positions_ready (positions_ready),
    .pss_valid (mutated[75]), .pss_magnitude (mutated[88:76]), .pss_sample (mutated[104:89]),
    .sweep_start (sweep_start), .sweep_sample (sweep_sample), .sweep_stop (sweep_stop),
    .loop_done (mutated[105]), .loop_lag (mutated[112:106]), .loop_magnitude (mutated[125:113]),
    .sts_corr_valid (mutated[126]), .sts_corr_xcorr (mutated[127]), .sts_corr_mag (mutated[141:128])
  );

  // search_start loads, with the estimator's clear
  logic        clear;
  logic [19:0] original_period;
  logic [19:0] mutated_period;
  logic [20:0] original_origin;
  logic [20:0] mutated_origin;

  assign clear = dp_clear | ~search_en;

  always_ff @(posedge clk or negedge rst_core_sn) begin
    if (!rst_core_sn) begin
      original_period <= 20'd0;
      mutated_period <= 20'd0;
    end else begin
      if (original[26]) original_period <= ssb_period - 20'd1;
      if (mutated[26]) mutated_period <= ssb_period - 20'd1;
    end
  end

  remainder #(.DIVIDEND_BITS (48), .DIVISOR_BITS (20), .COUNT_BITS (6), .GATE_CLOCK (1'b1)) u_original_origin (
    .clk (clk), .rst_n (rst_core_sn), .scan_en (1'b0), .clear (clear), .start (original[26]),
    .dividend (original[74:27]), .divisor (ssb_period),
    .loading (), .done (original_origin[0]), .result (original_origin[20:1])
  );

  remainder #(.DIVIDEND_BITS (48), .DIVISOR_BITS (20), .COUNT_BITS (6), .GATE_CLOCK (1'b1)) u_mutated_origin (
    .clk (clk), .rst_n (rst_core_sn), .scan_en (1'b0), .clear (clear), .start (mutated[26]),
    .dividend (mutated[74:27]), .divisor (ssb_period),
    .loading (), .done (mutated_origin[0]), .result (mutated_origin[20:1])
  );

  // positions_ready of the estimator
  logic origin_known;

  always_ff @(posedge clk or negedge rst_core_sn) begin
    if (!rst_core_sn) begin
      origin_known <= 1'b0;
    end else if (clear) begin
      origin_known <= 1'b0;
    end else if (original_origin[0]) begin
      origin_known <= 1'b1;
    end
  end

  assign differ = ({original[141:27], original[25:0]} != {mutated[141:27], mutated[25:0]})
                | ((origin_known | ~PERIOD_ON_USE) & (original_period != mutated_period))
                | (original_origin != mutated_origin);

  always_comb assert (!differ);

endmodule
