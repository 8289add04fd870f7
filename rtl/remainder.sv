// =============================================================
// remainder.sv  Sequential remainder, one dividend bit a cycle
// =============================================================

module remainder #(
  parameter int DIVIDEND_BITS = 17,
  parameter int DIVISOR_BITS  = 17,
  parameter int COUNT_BITS    = 5,
  parameter bit GATE_CLOCK    = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     clear,
  input  logic                     start,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0]  divisor,
  output logic                     loading,
  output logic                     done,
  output logic [DIVISOR_BITS-1:0]  result
);

  logic [DIVIDEND_BITS-1:0] shifter;
  logic [DIVISOR_BITS-1:0]  divisor_held;
  logic [COUNT_BITS-1:0]    count;
  logic                     busy;
  logic [DIVISOR_BITS:0]    trial;
  logic [DIVISOR_BITS:0]    difference;

  assign loading = ~busy & start & ~clear;
  assign trial = {result, shifter[DIVIDEND_BITS-1]};
  assign difference = trial - {1'b0, divisor_held};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (clear) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (busy) begin
      if (count == 1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
      end
    end
  end

  // datapath
  // With GATE_CLOCK, clock gates take the place of the load enables of the
  // shifter, of the result and count, and of the divisor. A divider that
  // starts again at once, as the TDD phase does, keeps the enables.
  logic       step_load;
  logic [1:0] step_clk;
  logic       divisor_clk;

  assign step_load = ~clear & (busy | start);

  if (GATE_CLOCK) begin : g_gated
    for (genvar index = 0; index < 2; index++) begin : g_step_gate
      clock_gate u_gate (
        .clk  (clk),
        .en   (step_load),
        .te   (scan_en),
        .gclk (step_clk[index])
      );
    end

    clock_gate u_divisor_gate (
      .clk  (clk),
      .en   (loading),
      .te   (scan_en),
      .gclk (divisor_clk)
    );
  end else begin : g_free
    assign step_clk = {clk, clk};
    assign divisor_clk = clk;
  end

  always_ff @(posedge step_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      shifter <= '0;
    end else if (GATE_CLOCK || step_load) begin
      shifter <= busy ? shifter << 1 : dividend;
    end
  end

  always_ff @(posedge step_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      result <= '0;
    end else if (GATE_CLOCK || step_load) begin
      if (busy) begin
        result <= difference[DIVISOR_BITS] ? trial[DIVISOR_BITS-1:0] : difference[DIVISOR_BITS-1:0];
        count <= count - 1'b1;
      end else begin
        result <= '0;
        count <= COUNT_BITS'(DIVIDEND_BITS);
      end
    end
  end

  always_ff @(posedge divisor_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor_held <= '0;
    end else if (GATE_CLOCK || loading) begin
      divisor_held <= divisor;
    end
  end

endmodule
