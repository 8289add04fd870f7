// =============================================================
// clock_mux.sv  Two-input clock multiplexer cell
// =============================================================

module clock_mux (
    input  logic a0,
    input  logic a1,
    input  logic sel,
    output logic y
);

    sky130_fd_sc_hd__mux2_4 u_cell (
        .A0 (a0),
        .A1 (a1),
        .S  (sel),
        .X  (y)
    );

endmodule
