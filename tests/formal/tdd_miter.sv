// =============================================================
// tdd_miter.sv  TDD remainder against a mutated copy
// =============================================================

// Reset and clear come from the top's own cells, as in the design; start is
// tied high as in the timing estimator, timer and period are free.
module tdd_miter (
  input  logic        clk,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic        test_mode,
  input  logic [16:0] timer,
  input  logic [16:0] pattern_period,
  output logic        differ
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

  logic [18:0] original;
  logic [18:0] mutated;

  remainder #(.DIVIDEND_BITS (17), .DIVISOR_BITS (17), .COUNT_BITS (5)) u_original (
    .clk (clk), .rst_n (rst_core_sn), .scan_en (1'b0), .clear (dp_clear), .start (1'b1),
    .dividend (timer), .divisor (pattern_period),
    .loading (original[0]), .done (original[1]), .result (original[18:2])
  );

  remainder_mutant #(.DIVIDEND_BITS (17), .DIVISOR_BITS (17), .COUNT_BITS (5)) u_mutated (
    .clk (clk), .rst_n (rst_core_sn), .scan_en (1'b0), .clear (dp_clear), .start (1'b1),
    .dividend (timer), .divisor (pattern_period),
    .loading (mutated[0]), .done (mutated[1]), .result (mutated[18:2])
  );

  assign differ = (original != mutated);

  always_comb assert (!differ);

endmodule
