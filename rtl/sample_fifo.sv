// =============================================================
// sample_fifo.sv  Eight-word Gray-pointer FIFO, clk_smp to clk_core
// =============================================================

module sample_fifo (
    input  logic        scan_en,
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wr_clear,
    input  logic        wr_valid,
    input  logic [15:0] wr_data,
    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        rd_clear,
    output logic        rd_valid,
    output logic [15:0] rd_data,
    input  logic        rd_en
);

    function automatic logic [3:0] to_gray(input logic [3:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    // storage, no reset
    logic [15:0] words [8];

    logic [3:0] wr_binary;
    logic [3:0] wr_gray;
    logic [3:0] rd_binary;
    logic [3:0] rd_gray;

    // -------------------------------------------------------------
    // Write side
    // -------------------------------------------------------------

    logic [3:0] rd_gray_synced;
    logic       full;
    logic       push;

    for (genvar b = 0; b < 4; b++) begin : rd_pointer_sync
        sync_cell #(.STAGES(3)) u_bit (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (rd_gray[b]),
            .q     (rd_gray_synced[b])
        );
    end

    assign full = (wr_gray == {~rd_gray_synced[3:2], rd_gray_synced[1:0]});
    assign push = wr_valid && !full && !wr_clear;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= 4'd0;
            wr_gray   <= 4'd0;
        end else if (wr_clear) begin
            wr_binary <= 4'd0;
            wr_gray   <= 4'd0;
        end else if (push) begin
            wr_binary <= wr_binary + 4'd1;
            wr_gray   <= to_gray(wr_binary + 4'd1);
        end
    end

    // one clock gate a word
    for (genvar word = 0; word < 8; word++) begin : g_word
        logic        word_clk;
        logic [15:0] storage;

        clock_gate u_gate (
            .clk  (wr_clk),
            .en   (push && (wr_binary[2:0] == 3'(word))),
            .te   (scan_en),
            .gclk (word_clk)
        );

        always_ff @(posedge word_clk) begin
            storage <= wr_data;
        end

        assign words[word] = storage;
    end

    // -------------------------------------------------------------
    // Read side
    // -------------------------------------------------------------

    logic [3:0] wr_gray_synced;
    logic       available;
    logic       load;

    for (genvar b = 0; b < 4; b++) begin : wr_pointer_sync
        sync_cell #(.STAGES(3)) u_bit (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray[b]),
            .q     (wr_gray_synced[b])
        );
    end

    // Words leave through an output register, whose load follows the
    // synchronized write pointer.
    assign available = (wr_gray_synced != rd_gray);
    assign load      = available && (!rd_valid || rd_en) && !rd_clear;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= 4'd0;
            rd_gray   <= 4'd0;
            rd_valid  <= 1'b0;
        end else if (rd_clear) begin
            rd_binary <= 4'd0;
            rd_gray   <= 4'd0;
            rd_valid  <= 1'b0;
        end else if (load) begin
            rd_binary <= rd_binary + 4'd1;
            rd_gray   <= to_gray(rd_binary + 4'd1);
            rd_valid  <= 1'b1;
        end else if (rd_en) begin
            rd_valid  <= 1'b0;
        end
    end

    logic rd_data_clk;

    clock_gate u_rd_data_gate (
        .clk  (rd_clk),
        .en   (load),
        .te   (scan_en),
        .gclk (rd_data_clk)
    );

    always_ff @(posedge rd_data_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_data <= 16'd0;
        end else begin
            rd_data <= words[rd_binary[2:0]];
        end
    end

endmodule
