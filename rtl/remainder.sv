// =============================================================
// remainder.sv  Sequential remainder, one dividend bit a cycle
// =============================================================

module remainder #(
  parameter int DIVIDEND_BITS = 17,
  parameter int DIVISOR_BITS  = 17,
  parameter int COUNT_BITS    = 5
) (
  input  logic                     clk,
  input  logic                     rst_n,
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
      count <= '0;
      shifter <= '0;
      divisor_held <= '0;
      result <= '0;
    end else if (clear) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (busy) begin
      shifter <= shifter << 1;
      result <= difference[DIVISOR_BITS] ? trial[DIVISOR_BITS-1:0] : difference[DIVISOR_BITS-1:0];
      count <= count - 1'b1;
      if (count == 1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        shifter <= dividend;
        divisor_held <= divisor;
        result <= '0;
        count <= COUNT_BITS'(DIVIDEND_BITS);
      end
    end
  end

endmodule
