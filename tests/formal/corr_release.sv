// =============================================================
// corr_release.sv  Core reset release lemmas for mutant 32
// =============================================================

// The reset synchronizer leaves reset only at an edge of clk, after an edge
// in reset that cleared search_start through dp_clear. With a free clock the
// induction needs that stated, since any number of steps may pass between
// two edges. The test bypass releases the reset without an edge, so the
// second lemma holds in functional mode only.
module corr_release (
  input logic test_mode,
  input logic rst_core_sn
);

  always_comb begin
    assert (u_rst_core.stage != 2'b10);
    if (~test_mode & ~rst_core_sn & u_rst_core.stage[0]) assert (~u_mutated.search_start);
  end

endmodule

bind corr_miter corr_release u_release (.*);
