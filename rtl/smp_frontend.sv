// =============================================================
// smp_frontend.sv  Sample input, phase and copy delay line
// =============================================================

module smp_frontend (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [11:0] rx_i,
    input  logic [11:0] rx_q,
    input  logic [11:0] cp_i,
    input  logic [11:0] cp_q,
    input  logic        smp_valid,
    input  logic [7:0]  cp_delay,

    output logic        sample_strobe,
    output logic        sample_present,
    output logic [11:0] sample_rx_i,
    output logic [11:0] sample_rx_q,
    output logic [11:0] sample_cp_i,
    output logic [11:0] sample_cp_q,
    output logic [11:0] delayed_i,
    output logic [11:0] delayed_q
);

    // -------------------------------------------------------------
    // Input registers
    // -------------------------------------------------------------

    logic [11:0] pin_rx_i;
    logic [11:0] pin_rx_q;
    logic [11:0] pin_cp_i;
    logic [11:0] pin_cp_q;
    logic        pin_valid;

    // The data registers need no reset: they reach the datapath only
    // through the valid mask below.
    always_ff @(posedge clk) begin
        pin_rx_i <= rx_i;
        pin_rx_q <= rx_q;
        pin_cp_i <= cp_i;
        pin_cp_q <= cp_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_valid <= 1'b0;
        end else begin
            pin_valid <= smp_valid;
        end
    end

    // -------------------------------------------------------------
    // Sample phase
    // -------------------------------------------------------------

    logic locked;
    logic second_cycle;

    // Before the first smp_valid the strobe follows the pin register,
    // so that the first sample is taken in the cycle that sets the phase.
    assign sample_strobe  = locked ? !second_cycle : pin_valid;
    assign sample_present = sample_strobe & pin_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked       <= 1'b0;
            second_cycle <= 1'b0;
        end else begin
            locked       <= locked | pin_valid;
            second_cycle <= sample_strobe;
        end
    end

    // Zero samples
    logic [11:0] present_cp_i;
    logic [11:0] present_cp_q;

    assign sample_rx_i  = pin_valid ? pin_rx_i : 12'd0;
    assign sample_rx_q  = pin_valid ? pin_rx_q : 12'd0;
    assign present_cp_i = pin_valid ? pin_cp_i : 12'd0;
    assign present_cp_q = pin_valid ? pin_cp_q : 12'd0;

    // Undelayed copy, valid in the second cycle of the sample
    always_ff @(posedge clk) begin
        sample_cp_i <= present_cp_i;
        sample_cp_q <= present_cp_q;
    end

    // -------------------------------------------------------------
    // Delay line addressing
    // -------------------------------------------------------------

    logic [7:0] write_address;
    logic [7:0] read_address;
    logic       wrapped;
    logic       read_written;

    assign read_address = write_address - cp_delay;
    assign read_written = wrapped || (write_address >= cp_delay);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_address <= 8'd0;
            wrapped       <= 1'b0;
        end else if (second_cycle) begin
            write_address <= write_address + 8'd1;
            wrapped       <= wrapped | (&write_address);
        end
    end

    // -------------------------------------------------------------
    // Delay RAM
    // -------------------------------------------------------------

    // Write in the first cycle of each sample, read in the second.
    logic        ram_select_n;
    logic        ram_write_n;
    logic [7:0]  ram_address;
    logic [31:0] ram_write_data;
    logic [31:0] ram_read_data;

    assign ram_select_n   = !(sample_strobe | second_cycle);
    assign ram_write_n    = !sample_strobe;
    assign ram_address    = sample_strobe ? write_address : read_address;
    assign ram_write_data = {8'h00, present_cp_q, present_cp_i};

    sram_256x32 u_delay_ram (
        .clk   (clk),
        .csb   (ram_select_n),
        .web   (ram_write_n),
        .wmask (4'hf),
        .addr  (ram_address),
        .din   (ram_write_data),
        .dout  (ram_read_data)
    );

    // -------------------------------------------------------------
    // Read capture
    // -------------------------------------------------------------

    // dout follows the falling edge, so it is taken at the next rising
    // edge by plain registers beside the macro. An unwritten word may
    // be unknown, and is replaced by zero before it leaves.
    logic [23:0] capture;
    logic        read_issued;
    logic        capture_written;

    always_ff @(posedge clk) begin
        capture <= ram_read_data[23:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued     <= 1'b0;
            capture_written <= 1'b0;
        end else begin
            read_issued     <= second_cycle & read_written;
            capture_written <= read_issued;
        end
    end

    assign delayed_i = capture_written ? capture[11:0]  : 12'd0;
    assign delayed_q = capture_written ? capture[23:12] : 12'd0;

endmodule
