// =============================================================
// bank_capture.sv  dout0 capture register of one bank
// =============================================================

module bank_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        csb,
  input  logic        web,
  input  logic [31:0] dout,
  output logic [31:0] data
);

  logic read_latched;
  logic data_clk;

  // dout0 is undefined after a cycle without a read, so only a read clocks
  // the data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_latched <= 1'b0;
    end else begin
      read_latched <= ~csb & web;
    end
  end

  clock_gate u_data_gate (
    .clk  (clk),
    .en   (read_latched),
    .te   (scan_en),
    .gclk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= dout;
  end

endmodule
