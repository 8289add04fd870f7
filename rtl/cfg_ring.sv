// =============================================================
// cfg_ring.sv  Register ring, shadow and clk_cfg handshakes
// =============================================================

module cfg_ring #(
    parameter logic [92:0] CORE_DEFAULTS = '0,
    parameter logic [29:0] SMP_DEFAULTS  = '0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_rst_n,
    input  logic        smp_rst_n,
    input  logic        cfg_sdi,
    input  logic        cfg_shift,
    input  logic        cfg_update,
    input  logic        cfg_capture,
    output logic        cfg_sdo,
    output logic        core_req,
    input  logic        core_ack,
    output logic [92:0] core_shadow,
    output logic        smp_req,
    input  logic        smp_ack,
    output logic [29:0] smp_shadow,
    input  logic        core_sts_req,
    output logic        core_sts_ack,
    input  logic [44:0] core_sts,
    input  logic        smp_sts_req,
    output logic        smp_sts_ack,
    input  logic [15:0] smp_sts
);

    // -------------------------------------------------------------
    // Synchronizers
    // -------------------------------------------------------------

    logic cfg_running;
    logic core_alive;
    logic smp_alive;
    logic core_ack_synced;
    logic smp_ack_synced;
    logic core_sts_synced;
    logic smp_sts_synced;

    // Samples this domain's own reset without being reset by it, so that
    // the shadow is cleared only two cycles after the requests fell.
    sync_cell u_running_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (cfg_running)
    );

    sync_cell u_core_alive_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_rst_n),
        .q     (core_alive)
    );

    sync_cell u_smp_alive_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (smp_rst_n),
        .q     (smp_alive)
    );

    sync_cell u_core_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_ack),
        .q     (core_ack_synced)
    );

    sync_cell u_smp_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (smp_ack),
        .q     (smp_ack_synced)
    );

    sync_cell u_core_sts_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (core_sts_req),
        .q     (core_sts_synced)
    );

    sync_cell u_smp_sts_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (smp_sts_req),
        .q     (smp_sts_synced)
    );

    // -------------------------------------------------------------
    // Ring and status copies
    // -------------------------------------------------------------

    logic [127:0] ring;
    logic [44:0]  core_status;
    logic [15:0]  smp_status;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring <= '0;
        end else if (cfg_capture) begin
            ring <= {67'd0, smp_status, core_status};
        end else if (cfg_shift) begin
            ring <= {cfg_sdi, ring[127:1]};
        end
    end

    assign cfg_sdo = ring[0];

    // copy on the rising request only
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_status  <= '0;
            smp_status   <= '0;
            core_sts_ack <= 1'b0;
            smp_sts_ack  <= 1'b0;
        end else begin
            if (core_sts_synced && !core_sts_ack) begin
                core_status <= core_sts;
            end
            if (smp_sts_synced && !smp_sts_ack) begin
                smp_status <= smp_sts;
            end
            core_sts_ack <= core_sts_synced;
            smp_sts_ack  <= smp_sts_synced;
        end
    end

    // -------------------------------------------------------------
    // Staging and shadow
    // -------------------------------------------------------------

    logic [92:0] core_staging;
    logic [29:0] smp_staging;
    logic        pending;
    logic        busy;
    logic        load;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_staging <= CORE_DEFAULTS;
            smp_staging  <= SMP_DEFAULTS;
        end else if (cfg_update) begin
            core_staging <= ring[124:32];
            smp_staging  <= ring[29:0];
        end
    end

    assign load = pending && cfg_running && !busy;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending <= 1'b0;
        end else if (cfg_update) begin
            pending <= 1'b1;
        end else if (load) begin
            pending <= 1'b0;
        end
    end

    // No reset: the shadow must hold still for two cycles after the
    // requests fall, so it is cleared only once cfg_running is low.
    always_ff @(posedge clk) begin
        if (!cfg_running) begin
            core_shadow <= CORE_DEFAULTS;
            smp_shadow  <= SMP_DEFAULTS;
        end else if (load) begin
            core_shadow <= core_staging;
            smp_shadow  <= smp_staging;
        end
    end

    // -------------------------------------------------------------
    // Request per domain
    // -------------------------------------------------------------

    // A domain in reset has no open handshake and wants the shadow once
    // it is out again, which makes the reload request.
    logic core_want;
    logic smp_want;
    logic core_raise;
    logic smp_raise;

    assign busy = (core_alive && (core_want || core_req || core_ack_synced))
               || (smp_alive && (smp_want || smp_req || smp_ack_synced));

    assign core_raise = core_alive && core_want && !core_req && !core_ack_synced && cfg_running;
    assign smp_raise  = smp_alive && smp_want && !smp_req && !smp_ack_synced && cfg_running;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_want <= 1'b0;
            core_req  <= 1'b0;
        end else if (!core_alive) begin
            core_want <= 1'b1;
            core_req  <= 1'b0;
        end else if (load) begin
            core_want <= 1'b1;
        end else if (core_raise) begin
            core_want <= 1'b0;
            core_req  <= 1'b1;
        end else if (core_req && core_ack_synced) begin
            core_req  <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            smp_want <= 1'b0;
            smp_req  <= 1'b0;
        end else if (!smp_alive) begin
            smp_want <= 1'b1;
            smp_req  <= 1'b0;
        end else if (load) begin
            smp_want <= 1'b1;
        end else if (smp_raise) begin
            smp_want <= 1'b0;
            smp_req  <= 1'b1;
        end else if (smp_req && smp_ack_synced) begin
            smp_req  <= 1'b0;
        end
    end

endmodule
