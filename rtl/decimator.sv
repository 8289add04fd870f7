// =============================================================
// decimator.sv  CIC decimators by 8 and 4-bit quantizers
// =============================================================

module decimator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [4:0]  quant_shift,
    input  logic        rotated_valid,
    input  logic        rotated_copy,
    input  logic [12:0] rotated_i,
    input  logic [12:0] rotated_q,
    output logic        fifo_wr_valid,
    output logic [15:0] fifo_wr_data
);

    // Residue and copy share the adders: each state pair swaps on every
    // step, so the front register always holds the stream that comes
    // next. This relies on the rotator's strict residue, copy order.

    // integrators, one adder each
    // Each stage adds the previous value of the stage before it, so the
    // third holds a3 two samples late.
    logic [21:0] input_i;
    logic [21:0] input_q;
    logic [21:0] front1_i;
    logic [21:0] front2_i;
    logic [21:0] front3_i;
    logic [21:0] back1_i;
    logic [21:0] back2_i;
    logic [21:0] back3_i;
    logic [21:0] front1_q;
    logic [21:0] front2_q;
    logic [21:0] front3_q;
    logic [21:0] back1_q;
    logic [21:0] back2_q;
    logic [21:0] back3_q;
    logic [21:0] integral3_i;
    logic [21:0] integral3_q;

    assign input_i = {{9{rotated_i[12]}}, rotated_i};
    assign input_q = {{9{rotated_q[12]}}, rotated_q};

    assign integral3_i = front3_i + front2_i;
    assign integral3_q = front3_q + front2_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front1_i <= '0;
            front2_i <= '0;
            front3_i <= '0;
            back1_i  <= '0;
            back2_i  <= '0;
            back3_i  <= '0;
            front1_q <= '0;
            front2_q <= '0;
            front3_q <= '0;
            back1_q  <= '0;
            back2_q  <= '0;
            back3_q  <= '0;
        end else if (rotated_valid) begin
            front1_i <= back1_i;
            front2_i <= back2_i;
            front3_i <= back3_i;
            back1_i  <= front1_i + input_i;
            back2_i  <= front2_i + front1_i;
            back3_i  <= integral3_i;
            front1_q <= back1_q;
            front2_q <= back2_q;
            front3_q <= back3_q;
            back1_q  <= front1_q + input_q;
            back2_q  <= front2_q + front1_q;
            back3_q  <= integral3_q;
        end
    end

    // decimation phase
    // a3[8m+7] comes out of the third stage at sample 8m+9.
    logic [2:0] sample_count;
    logic       filled;
    logic       copy_due;
    logic       take_residue;
    logic       take_copy;

    assign take_residue = rotated_valid && !rotated_copy && filled && (sample_count == 3'd1);
    assign take_copy    = rotated_valid && rotated_copy && copy_due;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 3'd0;
            filled       <= 1'b0;
            copy_due     <= 1'b0;
        end else begin
            if (rotated_valid && !rotated_copy) begin
                sample_count <= sample_count + 3'd1;
                if (sample_count == 3'd7) begin
                    filled <= 1'b1;
                end
            end
            if (take_residue) begin
                copy_due <= 1'b1;
            end else if (take_copy) begin
                copy_due <= 1'b0;
            end
        end
    end

    // decimated integrator output
    logic [21:0] decimated_i;
    logic [21:0] decimated_q;
    logic        comb1_valid;
    logic        comb1_copy;

    logic decimate;

    assign decimate = take_residue || take_copy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comb1_valid <= 1'b0;
            comb1_copy  <= 1'b0;
        end else begin
            comb1_valid <= decimate;
            comb1_copy  <= take_copy;
        end
    end

    // Each register of the decimated rate has a clock gate of its own,
    // which drives one leaf of the tree.
    logic [1:0] decimated_clk;

    for (genvar index = 0; index < 2; index++) begin : g_decimated_gate
        clock_gate u_gate (
            .clk  (clk),
            .en   (decimate),
            .te   (scan_en),
            .gclk (decimated_clk[index])
        );
    end

    always_ff @(posedge decimated_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            decimated_i <= '0;
        end else begin
            decimated_i <= integral3_i;
        end
    end

    always_ff @(posedge decimated_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            decimated_q <= '0;
        end else begin
            decimated_q <= integral3_q;
        end
    end

    // combs, one a cycle, swapped like the integrators
    logic [21:0] delay1_front_i;
    logic [21:0] delay1_back_i;
    logic [21:0] delay1_front_q;
    logic [21:0] delay1_back_q;
    logic [21:0] comb1_i;
    logic [21:0] comb1_q;
    logic        comb2_valid;
    logic        comb2_copy;

    logic [5:0] stage1_clk;

    for (genvar index = 0; index < 6; index++) begin : g_stage1_gate
        clock_gate u_gate (
            .clk  (clk),
            .en   (comb1_valid),
            .te   (scan_en),
            .gclk (stage1_clk[index])
        );
    end

    always_ff @(posedge stage1_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            delay1_front_i <= '0;
        end else begin
            delay1_front_i <= delay1_back_i;
        end
    end

    always_ff @(posedge stage1_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            delay1_back_i <= '0;
        end else begin
            delay1_back_i <= decimated_i;
        end
    end

    always_ff @(posedge stage1_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            delay1_front_q <= '0;
        end else begin
            delay1_front_q <= delay1_back_q;
        end
    end

    always_ff @(posedge stage1_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            delay1_back_q <= '0;
        end else begin
            delay1_back_q <= decimated_q;
        end
    end

    always_ff @(posedge stage1_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            comb1_i <= '0;
        end else begin
            comb1_i <= decimated_i - delay1_front_i;
        end
    end

    always_ff @(posedge stage1_clk[5] or negedge rst_n) begin
        if (!rst_n) begin
            comb1_q <= '0;
        end else begin
            comb1_q <= decimated_q - delay1_front_q;
        end
    end

    logic [21:0] delay2_front_i;
    logic [21:0] delay2_back_i;
    logic [21:0] delay2_front_q;
    logic [21:0] delay2_back_q;
    logic [21:0] comb2_i;
    logic [21:0] comb2_q;
    logic        comb3_valid;
    logic        comb3_copy;

    logic [5:0] stage2_clk;

    for (genvar index = 0; index < 6; index++) begin : g_stage2_gate
        clock_gate u_gate (
            .clk  (clk),
            .en   (comb2_valid),
            .te   (scan_en),
            .gclk (stage2_clk[index])
        );
    end

    always_ff @(posedge stage2_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            delay2_front_i <= '0;
        end else begin
            delay2_front_i <= delay2_back_i;
        end
    end

    always_ff @(posedge stage2_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            delay2_back_i <= '0;
        end else begin
            delay2_back_i <= comb1_i;
        end
    end

    always_ff @(posedge stage2_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            delay2_front_q <= '0;
        end else begin
            delay2_front_q <= delay2_back_q;
        end
    end

    always_ff @(posedge stage2_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            delay2_back_q <= '0;
        end else begin
            delay2_back_q <= comb1_q;
        end
    end

    always_ff @(posedge stage2_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            comb2_i <= '0;
        end else begin
            comb2_i <= comb1_i - delay2_front_i;
        end
    end

    always_ff @(posedge stage2_clk[5] or negedge rst_n) begin
        if (!rst_n) begin
            comb2_q <= '0;
        end else begin
            comb2_q <= comb1_q - delay2_front_q;
        end
    end

    logic [21:0] delay3_front_i;
    logic [21:0] delay3_back_i;
    logic [21:0] delay3_front_q;
    logic [21:0] delay3_back_q;
    logic [21:0] filtered_i;
    logic [21:0] filtered_q;

    logic [5:0] stage3_clk;

    for (genvar index = 0; index < 6; index++) begin : g_stage3_gate
        clock_gate u_gate (
            .clk  (clk),
            .en   (comb3_valid),
            .te   (scan_en),
            .gclk (stage3_clk[index])
        );
    end

    always_ff @(posedge stage3_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            delay3_front_i <= '0;
        end else begin
            delay3_front_i <= delay3_back_i;
        end
    end

    always_ff @(posedge stage3_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            delay3_back_i <= '0;
        end else begin
            delay3_back_i <= comb2_i;
        end
    end

    always_ff @(posedge stage3_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            delay3_front_q <= '0;
        end else begin
            delay3_front_q <= delay3_back_q;
        end
    end

    always_ff @(posedge stage3_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            delay3_back_q <= '0;
        end else begin
            delay3_back_q <= comb2_q;
        end
    end

    always_ff @(posedge stage3_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            filtered_i <= '0;
        end else begin
            filtered_i <= comb2_i - delay3_front_i;
        end
    end

    always_ff @(posedge stage3_clk[5] or negedge rst_n) begin
        if (!rst_n) begin
            filtered_q <= '0;
        end else begin
            filtered_q <= comb2_q - delay3_front_q;
        end
    end

    logic       quant_valid;
    logic       quant_copy;
    logic [4:0] shift_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comb2_valid <= 1'b0;
            comb2_copy  <= 1'b0;
            comb3_valid <= 1'b0;
            comb3_copy  <= 1'b0;
        end else begin
            comb2_valid <= comb1_valid;
            comb2_copy  <= comb1_copy;
            comb3_valid <= comb2_valid;
            comb3_copy  <= comb2_copy;
        end
    end

    // One shift for both halves of a word, taken with the residue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quant_valid <= 1'b0;
            quant_copy  <= 1'b0;
            shift_hold  <= 5'd0;
        end else begin
            quant_valid <= comb3_valid;
            quant_copy  <= comb3_copy;
            if (comb3_valid && !comb3_copy) begin
                shift_hold <= quant_shift;
            end
        end
    end

    // quantizers
    logic signed [21:0] shifted_i;
    logic signed [21:0] shifted_q;
    logic        [3:0]  level_i;
    logic        [3:0]  level_q;

    assign shifted_i = $signed(filtered_i) >>> shift_hold;
    assign shifted_q = $signed(filtered_q) >>> shift_hold;

    always_comb begin
        if (shifted_i > 22'sd7) begin
            level_i = 4'd7;
        end else if (shifted_i < -22'sd8) begin
            level_i = 4'd8;
        end else begin
            level_i = shifted_i[3:0];
        end
    end

    always_comb begin
        if (shifted_q > 22'sd7) begin
            level_q = 4'd7;
        end else if (shifted_q < -22'sd8) begin
            level_q = 4'd8;
        end else begin
            level_q = shifted_q[3:0];
        end
    end

    // word {cp_q, cp_i, res_q, res_i}
    logic [3:0] residue_i;
    logic [3:0] residue_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            residue_i     <= 4'd0;
            residue_q     <= 4'd0;
            fifo_wr_data  <= 16'd0;
            fifo_wr_valid <= 1'b0;
        end else begin
            if (quant_valid && !quant_copy) begin
                residue_i <= level_i;
                residue_q <= level_q;
            end
            if (quant_valid && quant_copy) begin
                fifo_wr_data <= {level_q, level_i, residue_q, residue_i};
            end
            fifo_wr_valid <= quant_valid && quant_copy;
        end
    end

endmodule
