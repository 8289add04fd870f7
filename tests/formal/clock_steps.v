// =============================================================
// clock_steps.v  Stepped clock for the miters
// =============================================================

// Read with the formal reader of yosys, since the slang reader has no
// global clock. clk falls and rises in alternate steps, starting low, and
// rst_core_n and test_mode may change only while clk is low, so that every
// reset spans an edge as it does with one edge a step.
module clock_steps (
  input clk,
  input rst_core_n,
  input test_mode
);

  reg phase = 1'b0;
  reg rst_core_n_past;
  reg test_mode_past;

  always @($global_clock) begin
    phase <= !phase;
    rst_core_n_past <= rst_core_n;
    test_mode_past <= test_mode;
  end

  always @* begin
    assume (clk == phase);
    if (clk) begin
      assume (rst_core_n == rst_core_n_past);
      assume (test_mode == test_mode_past);
    end
  end

endmodule
