// =============================================================
// clock_gate_cell.sv  Gate cell model for the formal tools
// =============================================================

// The PDK's model of the cell is built on a UDP latch, which yosys cannot
// read. This one has the same function: GATE or SCE passes while CLK is
// low and is held while CLK is high.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
