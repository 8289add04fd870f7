// =============================================================
// bank_request.sv  Port 0 input registers beside one bank
// =============================================================

module bank_request (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [31:0] write_data,
  output logic        csb,
  output logic        web,
  output logic [7:0]  addr,
  output logic [31:0] din
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb <= 1'b1;
      web <= 1'b1;
    end else begin
      csb <= ~(read | write);
      web <= ~write;
    end
  end

  // the macro ignores both while csb is high
  always_ff @(posedge clk) begin
    addr <= row;
    din <= write_data;
  end

endmodule
