// =============================================================
// corr_parity.sv  Parity lemmas of the correlation adder tree
// =============================================================

// Lane i and lane q of a sample have equal parity, so the magnitude of
// every window is even. The adder tree has no reset, so the lemmas on pair
// and part wait until the registers have been loaded once (steps). Reset
// does not restart the accumulators either, as part_tag is held at zero,
// so their lemma holds only inside a window that began at its first
// segment.
module corr_parity (
  input logic                clk,
  input logic                rst_n,
  input logic                stop,
  input logic signed [6:0]   pair_i [8],
  input logic signed [6:0]   pair_q [8],
  input logic signed [8:0]   part_i [2],
  input logic signed [8:0]   part_q [2],
  input logic signed [12:0]  accumulator_i,
  input logic signed [12:0]  accumulator_q,
  input logic [11:0]         absolute_i,
  input logic [11:0]         absolute_q,
  input logic [12:0]         magnitude,
  input logic [3:0]          segment_tag,
  input logic [3:0]          pair_tag,
  input logic [3:0]          part_tag,
  input logic [1:0]          accumulator_tag,
  input logic [1:0]          absolute_tag,
  input logic [1:0]          magnitude_tag
);

  localparam int TAG_VALID = 3;
  localparam int TAG_FIRST = 1;

  logic [1:0] steps = 2'd0;

  always_ff @(posedge clk) begin
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
  end

  // reset at the first step, stopped until the clear is released
  always_comb begin
    if (steps == 2'd0) assert (~rst_n);
    if (steps != 2'd3) assert (stop);
  end

  // window order of the tags
  always_comb begin
    if (segment_tag[TAG_VALID] & ~segment_tag[TAG_FIRST]) assert (pair_tag[TAG_VALID]);
    if (pair_tag[TAG_VALID] & ~pair_tag[TAG_FIRST]) assert (part_tag[TAG_VALID]);
    if (steps != 2'd3) assert ((pair_tag == 4'd0) & (part_tag == 4'd0) & (accumulator_tag == 2'd0));
  end

  // equal parity of i and q
  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      if (steps >= 2'd1) assert (pair_i[pair][0] == pair_q[pair][0]);
    end
    for (int half = 0; half < 2; half++) begin
      if (steps >= 2'd2) assert (part_i[half][0] == part_q[half][0]);
    end
    if (part_tag[TAG_VALID] & ~part_tag[TAG_FIRST]) assert (accumulator_i[0] == accumulator_q[0]);
    if (accumulator_tag[1]) assert (accumulator_i[0] == accumulator_q[0]);
    if (absolute_tag[1]) assert (absolute_i[0] == absolute_q[0]);
    if (magnitude_tag[1]) assert (~magnitude[0]);
  end

endmodule

bind corr_engine corr_parity u_parity (.*);
