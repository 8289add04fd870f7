// =============================================================
// freq_shift.sv  Phase counter and shared complex rotator
// =============================================================

module freq_shift (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [10:0] freq_k,
    input  logic        rot_valid,
    input  logic [11:0] rot_res_i,
    input  logic [11:0] rot_res_q,
    input  logic [11:0] rot_cp_i,
    input  logic [11:0] rot_cp_q,
    output logic        rotated_valid,
    output logic        rotated_copy,
    output logic [12:0] rotated_i,
    output logic [12:0] rotated_q
);

    // phase of the next sample
    logic [10:0] phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 11'd0;
        end else if (rot_valid) begin
            phase <= phase + freq_k;
        end
    end

    logic signed [9:0] table_cosine;
    logic signed [9:0] table_sine;

    rotator_table u_table (
        .theta  (phase[10:4]),
        .cosine (table_cosine),
        .sine   (table_sine)
    );

    // operand stage, residue then copy
    logic signed [11:0] operand_i;
    logic signed [11:0] operand_q;
    logic signed [9:0]  cosine;
    logic signed [9:0]  sine;
    logic        [11:0] copy_hold_i;
    logic        [11:0] copy_hold_q;
    logic               copy_due;
    logic               operand_valid;
    logic               operand_copy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_i     <= '0;
            operand_q     <= '0;
            cosine        <= '0;
            sine          <= '0;
            copy_hold_i   <= '0;
            copy_hold_q   <= '0;
            copy_due      <= 1'b0;
            operand_valid <= 1'b0;
            operand_copy  <= 1'b0;
        end else if (rot_valid) begin
            operand_i     <= rot_res_i;
            operand_q     <= rot_res_q;
            cosine        <= table_cosine;
            sine          <= table_sine;
            copy_hold_i   <= rot_cp_i;
            copy_hold_q   <= rot_cp_q;
            copy_due      <= 1'b1;
            operand_valid <= 1'b1;
            operand_copy  <= 1'b0;
        end else if (copy_due) begin
            operand_i     <= copy_hold_i;
            operand_q     <= copy_hold_q;
            copy_due      <= 1'b0;
            operand_valid <= 1'b1;
            operand_copy  <= 1'b1;
        end else begin
            operand_valid <= 1'b0;
        end
    end

    // product stage
    logic signed [21:0] product_ic;
    logic signed [21:0] product_qs;
    logic signed [21:0] product_qc;
    logic signed [21:0] product_is;
    logic               product_valid;
    logic               product_copy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_ic    <= '0;
            product_qs    <= '0;
            product_qc    <= '0;
            product_is    <= '0;
            product_valid <= 1'b0;
            product_copy  <= 1'b0;
        end else begin
            product_ic    <= operand_i * cosine;
            product_qs    <= operand_q * sine;
            product_qc    <= operand_q * cosine;
            product_is    <= operand_i * sine;
            product_valid <= operand_valid;
            product_copy  <= operand_copy;
        end
    end

    // sum stage, x times exp(-j theta)
    // |cosine| + |sine| stays below 723, so the sums fit 22 bits
    logic signed [21:0] sum_i;
    logic signed [21:0] sum_q;

    assign sum_i = product_ic + product_qs;
    assign sum_q = product_qc - product_is;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_i     <= '0;
            rotated_q     <= '0;
            rotated_valid <= 1'b0;
            rotated_copy  <= 1'b0;
        end else begin
            rotated_i     <= sum_i[21:9];
            rotated_q     <= sum_q[21:9];
            rotated_valid <= product_valid;
            rotated_copy  <= product_copy;
        end
    end

endmodule
