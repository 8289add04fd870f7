// =============================================================
// sram_macro_model.v  Quiet simulation model of the 256x32 SRAM
// =============================================================

// The kit's own model prints every access, which halves the testbench's
// speed. This one keeps its timing: inputs registered at the rising edge,
// dout unknown 1 time unit later, writes and reads at the falling edge,
// read data 3 time units after it.

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
    vccd1,
    vssd1,
`endif
    clk0,
    csb0,
    web0,
    wmask0,
    addr0,
    din0,
    dout0,
    clk1,
    csb1,
    addr1,
    dout1
);

`ifdef USE_POWER_PINS
    inout         vccd1;
    inout         vssd1;
`endif
    input         clk0;
    input         csb0;
    input         web0;
    input  [3:0]  wmask0;
    input  [7:0]  addr0;
    input  [31:0] din0;
    output [31:0] dout0;
    input         clk1;
    input         csb1;
    input  [7:0]  addr1;
    output [31:0] dout1;

    reg    [31:0] memory [0:255];
    reg           csb0_held;
    reg           web0_held;
    reg    [3:0]  wmask0_held;
    reg    [7:0]  addr0_held;
    reg    [31:0] din0_held;
    reg    [31:0] dout0;
    reg    [31:0] read0;
    reg           csb1_held;
    reg    [7:0]  addr1_held;
    reg    [31:0] dout1;
    reg    [31:0] read1;

    // Every delay is a time step of the whole design in simulation, so
    // dout is made unknown only when a read has left data on it. An
    // unknown dout would take the same unknown value again.
    reg           dout0_data = 1'b1;
    reg           dout1_data = 1'b1;

    // Port 0 inputs
    always @(posedge clk0) begin
        csb0_held = csb0;
        web0_held = web0;
        wmask0_held = wmask0;
        addr0_held = addr0;
        din0_held = din0;
        if (dout0_data) begin
            #1 dout0 = 32'bx;
            dout0_data = 1'b0;
        end
    end

    // Port 0 write and read. The read waits in this process, which no
    // falling edge can reach again within 3 time units, rather than in a
    // new process for each access.
    always @(negedge clk0) begin
        if (!csb0_held && !web0_held) begin
            if (wmask0_held[0])
                memory[addr0_held][7:0] = din0_held[7:0];
            if (wmask0_held[1])
                memory[addr0_held][15:8] = din0_held[15:8];
            if (wmask0_held[2])
                memory[addr0_held][23:16] = din0_held[23:16];
            if (wmask0_held[3])
                memory[addr0_held][31:24] = din0_held[31:24];
        end
        if (!csb0_held && web0_held) begin
            read0 = memory[addr0_held];
            #3 dout0 <= read0;
            dout0_data = 1'b1;
        end
    end

    // Port 1 inputs
    always @(posedge clk1) begin
        csb1_held = csb1;
        addr1_held = addr1;
        if (dout1_data) begin
            #1 dout1 = 32'bx;
            dout1_data = 1'b0;
        end
    end

    // Port 1 read
    always @(negedge clk1) begin
        if (!csb1_held) begin
            read1 = memory[addr1_held];
            #3 dout1 <= read1;
            dout1_data = 1'b1;
        end
    end

endmodule
