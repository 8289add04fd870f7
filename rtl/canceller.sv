// =============================================================
// canceller.sv  Complex FIR with sign-error LMS
// =============================================================

module canceller #(
    parameter int CANCEL_TAPS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        sample_strobe,
    input  logic        sample_present,
    input  logic [11:0] sample_rx_i,
    input  logic [11:0] sample_rx_q,
    input  logic [11:0] sample_cp_i,
    input  logic [11:0] sample_cp_q,
    input  logic [11:0] delayed_i,
    input  logic [11:0] delayed_q,

    input  logic        adapt_en,
    input  logic        adapt_force,
    input  logic [3:0]  lms_mu,
    input  logic        dl_sync,

    output logic        res_valid,
    output logic [11:0] res_i,
    output logic [11:0] res_q,
    output logic [15:0] res_sat_count,

    output logic        rot_valid,
    output logic [11:0] rot_res_i,
    output logic [11:0] rot_res_q,
    output logic [11:0] rot_cp_i,
    output logic [11:0] rot_cp_q
);

    localparam int HALF       = CANCEL_TAPS / 2;
    localparam int LINE       = CANCEL_TAPS + 2;
    localparam int PRODUCT_W  = 28;
    localparam int TAP_W      = 29;
    localparam int SUM_W      = 33;
    localparam int RESIDUE_W  = SUM_W - 14;

    // -------------------------------------------------------------
    // Phase
    // -------------------------------------------------------------

    logic second_cycle;
    logic present_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_cycle <= 1'b0;
            present_hold <= 1'b0;
        end else begin
            second_cycle <= sample_strobe;
            present_hold <= sample_present;
        end
    end

    // -------------------------------------------------------------
    // Tap line
    // -------------------------------------------------------------

    // Entry i holds c[m + 1 - i] during the cycles of sample m. The
    // multipliers read entries 0 to CANCEL_TAPS - 2 and the update reads
    // entries 2 to CANCEL_TAPS + 1, three samples older. Each entry has a
    // clock gate of its own, which drives one leaf of the tree.
    logic signed [11:0] line_i [LINE];
    logic signed [11:0] line_q [LINE];

    for (genvar entry = 0; entry < LINE; entry++) begin : g_line
        logic               entry_clk;
        logic signed [11:0] source_i;
        logic signed [11:0] source_q;
        logic signed [11:0] entry_i;
        logic signed [11:0] entry_q;

        if (entry == 0) begin : g_first
            assign source_i = delayed_i;
            assign source_q = delayed_q;
        end else begin : g_next
            assign source_i = line_i[entry-1];
            assign source_q = line_q[entry-1];
        end

        clock_gate u_gate (
            .clk  (clk),
            .en   (second_cycle),
            .te   (scan_en),
            .gclk (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry_i <= '0;
                entry_q <= '0;
            end else begin
                entry_i <= source_i;
                entry_q <= source_q;
            end
        end

        assign line_i[entry] = entry_i;
        assign line_q[entry] = entry_q;
    end

    // -------------------------------------------------------------
    // Coefficients
    // -------------------------------------------------------------

    logic signed [23:0] coef_i [CANCEL_TAPS];
    logic signed [23:0] coef_q [CANCEL_TAPS];
    logic signed [23:0] coef_next_i [CANCEL_TAPS];
    logic signed [23:0] coef_next_q [CANCEL_TAPS];

    logic error_negative_i;
    logic error_negative_q;
    logic residue_new;
    logic adapt_now;
    logic coef_clk;

    // One update a sample, in the first cycle of e[n] on the residue registers
    assign adapt_now = residue_new & adapt_en & (adapt_force | dl_sync);

    clock_gate u_coef_gate (
        .clk  (clk),
        .en   (adapt_now),
        .te   (scan_en),
        .gclk (coef_clk)
    );

    for (genvar k = 0; k < CANCEL_TAPS; k++) begin : g_update
        logic signed [13:0] copy_i;
        logic signed [13:0] copy_q;
        logic signed [13:0] delta_i;
        logic signed [13:0] delta_q;
        logic signed [23:0] step_i;
        logic signed [23:0] step_q;
        logic signed [24:0] total_i;
        logic signed [24:0] total_q;

        assign copy_i = 14'(line_i[k+2]);
        assign copy_q = 14'(line_q[k+2]);

        // conj(c) times the error signs
        assign delta_i = (error_negative_i ? -copy_i : copy_i) + (error_negative_q ? -copy_q : copy_q);
        assign delta_q = (error_negative_q ? -copy_i : copy_i) - (error_negative_i ? -copy_q : copy_q);

        assign step_i = signed'({delta_i, 10'd0}) >>> lms_mu;
        assign step_q = signed'({delta_q, 10'd0}) >>> lms_mu;

        assign total_i = 25'(coef_i[k]) + 25'(step_i);
        assign total_q = 25'(coef_q[k]) + 25'(step_q);

        // sat24
        assign coef_next_i[k] = (total_i[24] != total_i[23]) ? {total_i[24], {23{!total_i[24]}}} : total_i[23:0];
        assign coef_next_q[k] = (total_q[24] != total_q[23]) ? {total_q[24], {23{!total_q[24]}}} : total_q[23:0];
    end

    always_ff @(posedge coef_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < CANCEL_TAPS; k++) begin
                coef_i[k] <= '0;
                coef_q[k] <= '0;
            end
        end else begin
            for (int k = 0; k < CANCEL_TAPS; k++) begin
                coef_i[k] <= coef_next_i[k];
                coef_q[k] <= coef_next_q[k];
            end
        end
    end

    // -------------------------------------------------------------
    // Multipliers
    // -------------------------------------------------------------

    // Multiplier j takes tap j + HALF in the second cycle of a sample
    // and tap j in the first cycle of the next. The older half goes
    // first, because the newest copy enters the tap line only at the end
    // of the older half's stage 1.
    logic signed [TAP_W-1:0] tap_product_i [HALF];
    logic signed [TAP_W-1:0] tap_product_q [HALF];

    for (genvar j = 0; j < HALF; j++) begin : g_multiplier
        logic signed [11:0]          operand_c_i;
        logic signed [11:0]          operand_c_q;
        logic signed [15:0]          operand_w_i;
        logic signed [15:0]          operand_w_q;
        logic signed [PRODUCT_W-1:0] product_ii;
        logic signed [PRODUCT_W-1:0] product_qq;
        logic signed [PRODUCT_W-1:0] product_iq;
        logic signed [PRODUCT_W-1:0] product_qi;
        logic                        older_half;

        // Each multiplier has its own copy of the phase, because one
        // register driving every operand select sets the critical path.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                older_half <= 1'b0;
            end else begin
                older_half <= sample_strobe;
            end
        end

        assign operand_c_i = older_half ? line_i[j+HALF-1] : line_i[j];
        assign operand_c_q = older_half ? line_q[j+HALF-1] : line_q[j];
        assign operand_w_i = older_half ? coef_i[j+HALF][23:8] : coef_i[j][23:8];
        assign operand_w_q = older_half ? coef_q[j+HALF][23:8] : coef_q[j][23:8];

        // Stage 1
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                product_ii <= '0;
                product_qq <= '0;
                product_iq <= '0;
                product_qi <= '0;
            end else begin
                product_ii <= operand_c_i * operand_w_i;
                product_qq <= operand_c_q * operand_w_q;
                product_iq <= operand_c_i * operand_w_q;
                product_qi <= operand_c_q * operand_w_i;
            end
        end

        // Stage 2
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                tap_product_i[j] <= '0;
                tap_product_q[j] <= '0;
            end else begin
                tap_product_i[j] <= TAP_W'(product_ii) - TAP_W'(product_qq);
                tap_product_q[j] <= TAP_W'(product_iq) + TAP_W'(product_qi);
            end
        end
    end

    // -------------------------------------------------------------
    // Tap sums and subtraction
    // -------------------------------------------------------------

    // The partial sum of the older half is taken in the second cycle.
    // In the first cycle of the next sample the newer half is added and
    // the sum is taken from rx as rx - (sum >>> 14) =
    // (rx * 2^14 + 2^14 - 1 - sum) >>> 14, as one sum.
    logic signed [SUM_W-1:0]     partial_i;
    logic signed [SUM_W-1:0]     partial_q;
    logic signed [SUM_W-1:0]     partial_next_i;
    logic signed [SUM_W-1:0]     partial_next_q;
    logic signed [SUM_W-1:0]     difference_i;
    logic signed [SUM_W-1:0]     difference_q;
    logic signed [RESIDUE_W-1:0] residue_wide_i;
    logic signed [RESIDUE_W-1:0] residue_wide_q;

    always_comb begin
        partial_next_i = '0;
        partial_next_q = '0;
        for (int j = 0; j < HALF; j++) begin
            partial_next_i = partial_next_i + SUM_W'(tap_product_i[j]);
            partial_next_q = partial_next_q + SUM_W'(tap_product_q[j]);
        end
    end

    always_comb begin
        difference_i = {(SUM_W-14)'(signed'(sample_rx_i)), 14'h3fff} - partial_i;
        difference_q = {(SUM_W-14)'(signed'(sample_rx_q)), 14'h3fff} - partial_q;
        for (int j = 0; j < HALF; j++) begin
            difference_i = difference_i - SUM_W'(tap_product_i[j]);
            difference_q = difference_q - SUM_W'(tap_product_q[j]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_i      <= '0;
            partial_q      <= '0;
            residue_wide_i <= '0;
            residue_wide_q <= '0;
        end else begin
            partial_i      <= partial_next_i;
            partial_q      <= partial_next_q;
            residue_wide_i <= difference_i[SUM_W-1:14];
            residue_wide_q <= difference_q[SUM_W-1:14];
        end
    end

    // -------------------------------------------------------------
    // Residue
    // -------------------------------------------------------------

    logic        clamp_i;
    logic        clamp_q;
    logic [11:0] residue_i;
    logic [11:0] residue_q;

    assign clamp_i = (residue_wide_i[RESIDUE_W-1:11] != '0) && (residue_wide_i[RESIDUE_W-1:11] != '1);
    assign clamp_q = (residue_wide_q[RESIDUE_W-1:11] != '0) && (residue_wide_q[RESIDUE_W-1:11] != '1);

    assign residue_i = clamp_i ? {residue_wide_i[RESIDUE_W-1], {11{!residue_wide_i[RESIDUE_W-1]}}} : residue_wide_i[11:0];
    assign residue_q = clamp_q ? {residue_wide_q[RESIDUE_W-1], {11{!residue_wide_q[RESIDUE_W-1]}}} : residue_wide_q[11:0];

    // The error signs feed the coefficient update in the canceller, while
    // the residue registers stand at the north edge, so the signs keep
    // their enable on the free clock.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid        <= 1'b0;
            residue_new      <= 1'b0;
            rot_valid        <= 1'b0;
            error_negative_i <= 1'b0;
            error_negative_q <= 1'b0;
        end else begin
            res_valid   <= present_hold;
            residue_new <= second_cycle;
            rot_valid   <= second_cycle;
            if (second_cycle) begin
                error_negative_i <= residue_i[11];
                error_negative_q <= residue_q[11];
            end
        end
    end

    // residue registers, three clock gates of one leaf each
    logic [2:0] residue_clk;

    for (genvar index = 0; index < 3; index++) begin : g_residue_gate
        clock_gate u_gate (
            .clk  (clk),
            .en   (second_cycle),
            .te   (scan_en),
            .gclk (residue_clk[index])
        );
    end

    always_ff @(posedge residue_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            res_i <= '0;
            res_q <= '0;
        end else begin
            res_i <= residue_i;
            res_q <= residue_q;
        end
    end

    always_ff @(posedge residue_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            rot_res_i <= '0;
            rot_res_q <= '0;
        end else begin
            rot_res_i <= residue_i;
            rot_res_q <= residue_q;
        end
    end

    always_ff @(posedge residue_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            rot_cp_i <= '0;
            rot_cp_q <= '0;
        end else begin
            rot_cp_i <= sample_cp_i;
            rot_cp_q <= sample_cp_q;
        end
    end

    // Clamped residues
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_sat_count <= '0;
        end else if (present_hold && (clamp_i || clamp_q) && (res_sat_count != '1)) begin
            res_sat_count <= res_sat_count + 16'd1;
        end
    end

endmodule
