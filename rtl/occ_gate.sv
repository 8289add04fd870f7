// =============================================================
// occ_gate.sv  Latch clock gate without test enable
// =============================================================

module occ_gate (
    input  logic clk,
    input  logic en,
    output logic gclk
);

    sky130_fd_sc_hd__dlclkp_4 u_cell (
        .CLK  (clk),
        .GATE (en),
        .GCLK (gclk)
    );

endmodule
