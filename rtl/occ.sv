// =============================================================
// occ.sv  On-chip clock controller of one domain
// =============================================================

module occ (
    input  logic clk_func,
    input  logic scan_clk,
    input  logic test_mode,
    input  logic scan_en,
    input  logic selected,
    output logic clk_out
);

    // scan_en fall into clk_func
    logic capture_start;

    sync_cell u_sync (
        .clk   (clk_func),
        .rst_n (!scan_en),
        .d     (!scan_en),
        .q     (capture_start)
    );

    // pulse counter
    logic [1:0] pulse_count;
    logic       pulse_open;

    assign pulse_open = capture_start && selected && !pulse_count[1];

    always_ff @(posedge clk_func or posedge scan_en) begin
        if (scan_en) begin
            pulse_count <= 2'd0;
        end else if (pulse_open) begin
            pulse_count <= pulse_count + 2'd1;
        end
    end

    // The enable is combinational. The gate's latch takes it only while
    // clk_func is low, so a glitch after the rising edge never reaches
    // the clock.
    logic gate_enable;
    logic gated_clock;

    assign gate_enable = !test_mode || pulse_open;

    occ_gate u_gate (
        .clk  (clk_func),
        .en   (gate_enable),
        .gclk (gated_clock)
    );

    clock_mux u_mux (
        .a0  (gated_clock),
        .a1  (scan_clk),
        .sel (test_mode && scan_en),
        .y   (clk_out)
    );

endmodule
