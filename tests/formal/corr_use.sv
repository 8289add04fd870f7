// =============================================================
// corr_use.sv  Period register lemmas for mutant 32 in test mode
// =============================================================

// A test-mode reset between two edges leaves the mutant's search_start set,
// and the next edge loads its period register alone. The reset has cleared
// the synchronizer of rst_smp_n, so dp_clear holds the clear and the origin
// remainder stays idle until a search start loads both period registers.
module corr_use (
  input logic        origin_known,
  input logic        dp_clear,
  input logic [19:0] original_period,
  input logic [19:0] mutated_period
);

  always_comb begin
    if (u_original.search_start != u_mutated.search_start) assert (!origin_known && dp_clear);
    if (original_period != mutated_period)
      assert (!origin_known && !u_original_origin.busy && !u_original_origin.done);
  end

endmodule

bind corr_miter corr_use u_use (.*);
