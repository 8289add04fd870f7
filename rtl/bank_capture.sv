// =============================================================
// bank_capture.sv  dout0 capture register of one bank
// =============================================================

module bank_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        csb,
  input  logic        web,
  input  logic [31:0] dout,
  output logic [31:0] data
);

  logic read_latched;

  // dout0 is undefined after a cycle without a read, so only a read loads it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_latched <= 1'b0;
    end else begin
      read_latched <= ~csb & web;
    end
  end

  always_ff @(posedge clk) begin
    if (read_latched) begin
      data <= dout;
    end
  end

endmodule
