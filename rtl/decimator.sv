// =============================================================
// decimator.sv  CIC decimators by 8 and 4-bit quantizers
// =============================================================

module decimator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [4:0]  quant_shift,
    input  logic        rotated_valid,
    input  logic        rotated_copy,
    input  logic [12:0] rotated_i,
    input  logic [12:0] rotated_q,
    output logic        fifo_wr_valid,
    output logic [15:0] fifo_wr_data
);

    // Residue and copy share the adders: each state pair swaps on every
    // rotated sample, so the front register always holds the stream that
    // arrives next. This relies on the rotator's strict residue, copy order.

    // integrators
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
    logic [21:0] integral1_i;
    logic [21:0] integral2_i;
    logic [21:0] integral3_i;
    logic [21:0] integral1_q;
    logic [21:0] integral2_q;
    logic [21:0] integral3_q;

    assign input_i = {{9{rotated_i[12]}}, rotated_i};
    assign input_q = {{9{rotated_q[12]}}, rotated_q};

    assign integral1_i = front1_i + input_i;
    assign integral2_i = front2_i + front1_i + input_i;
    assign integral3_i = front3_i + front2_i + front1_i + input_i;
    assign integral1_q = front1_q + input_q;
    assign integral2_q = front2_q + front1_q + input_q;
    assign integral3_q = front3_q + front2_q + front1_q + input_q;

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
            back1_i  <= integral1_i;
            back2_i  <= integral2_i;
            back3_i  <= integral3_i;
            front1_q <= back1_q;
            front2_q <= back2_q;
            front3_q <= back3_q;
            back1_q  <= integral1_q;
            back2_q  <= integral2_q;
            back3_q  <= integral3_q;
        end
    end

    // decimation phase
    logic [2:0] sample_count;
    logic       copy_due;
    logic       take_residue;
    logic       take_copy;

    assign take_residue = rotated_valid && !rotated_copy && (sample_count == 3'd7);
    assign take_copy    = rotated_valid && rotated_copy && copy_due;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count <= 3'd0;
            copy_due     <= 1'b0;
        end else begin
            if (rotated_valid && !rotated_copy) begin
                sample_count <= sample_count + 3'd1;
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
    logic        comb_valid;
    logic        comb_copy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decimated_i <= '0;
            decimated_q <= '0;
            comb_valid  <= 1'b0;
            comb_copy   <= 1'b0;
        end else begin
            if (take_residue || take_copy) begin
                decimated_i <= integral3_i;
                decimated_q <= integral3_q;
            end
            comb_valid <= take_residue || take_copy;
            comb_copy  <= take_copy;
        end
    end

    // combs, swapped like the integrators
    logic [21:0] comb_front0_i;
    logic [21:0] comb_front1_i;
    logic [21:0] comb_front2_i;
    logic [21:0] comb_back0_i;
    logic [21:0] comb_back1_i;
    logic [21:0] comb_back2_i;
    logic [21:0] comb_front0_q;
    logic [21:0] comb_front1_q;
    logic [21:0] comb_front2_q;
    logic [21:0] comb_back0_q;
    logic [21:0] comb_back1_q;
    logic [21:0] comb_back2_q;
    logic [21:0] difference1_i;
    logic [21:0] difference2_i;
    logic [21:0] difference3_i;
    logic [21:0] difference1_q;
    logic [21:0] difference2_q;
    logic [21:0] difference3_q;

    assign difference1_i = decimated_i - comb_front0_i;
    assign difference2_i = decimated_i - comb_front0_i - comb_front1_i;
    assign difference3_i = decimated_i - comb_front0_i - comb_front1_i - comb_front2_i;
    assign difference1_q = decimated_q - comb_front0_q;
    assign difference2_q = decimated_q - comb_front0_q - comb_front1_q;
    assign difference3_q = decimated_q - comb_front0_q - comb_front1_q - comb_front2_q;

    logic [21:0] filtered_i;
    logic [21:0] filtered_q;
    logic        quant_valid;
    logic        quant_copy;
    logic [4:0]  shift_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comb_front0_i <= '0;
            comb_front1_i <= '0;
            comb_front2_i <= '0;
            comb_back0_i  <= '0;
            comb_back1_i  <= '0;
            comb_back2_i  <= '0;
            comb_front0_q <= '0;
            comb_front1_q <= '0;
            comb_front2_q <= '0;
            comb_back0_q  <= '0;
            comb_back1_q  <= '0;
            comb_back2_q  <= '0;
            filtered_i    <= '0;
            filtered_q    <= '0;
        end else if (comb_valid) begin
            comb_front0_i <= comb_back0_i;
            comb_front1_i <= comb_back1_i;
            comb_front2_i <= comb_back2_i;
            comb_back0_i  <= decimated_i;
            comb_back1_i  <= difference1_i;
            comb_back2_i  <= difference2_i;
            comb_front0_q <= comb_back0_q;
            comb_front1_q <= comb_back1_q;
            comb_front2_q <= comb_back2_q;
            comb_back0_q  <= decimated_q;
            comb_back1_q  <= difference1_q;
            comb_back2_q  <= difference2_q;
            filtered_i    <= difference3_i;
            filtered_q    <= difference3_q;
        end
    end

    // One shift for both halves of a word, taken with the residue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quant_valid <= 1'b0;
            quant_copy  <= 1'b0;
            shift_hold  <= 5'd0;
        end else begin
            quant_valid <= comb_valid;
            quant_copy  <= comb_copy;
            if (comb_valid && !comb_copy) begin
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
