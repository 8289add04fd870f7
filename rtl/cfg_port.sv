// =============================================================
// cfg_port.sv  Domain side of the ring handshakes
// =============================================================

module cfg_port #(
    parameter int               WIDTH    = 30,
    parameter logic [WIDTH-1:0] DEFAULTS = '0,
    parameter int               SWIDTH   = 16
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              cfg_req,
    input  logic [WIDTH-1:0]  shadow,
    output logic              cfg_ack,
    output logic [WIDTH-1:0]  cfg,
    output logic              cfg_arrived,
    input  logic [SWIDTH-1:0] status,
    output logic              sts_req,
    output logic [SWIDTH-1:0] sts_hold,
    input  logic              sts_ack
);

    // -------------------------------------------------------------
    // Configuration
    // -------------------------------------------------------------

    logic req_synced;

    sync_cell u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_req),
        .q     (req_synced)
    );

    // copy on the rising request only
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg         <= DEFAULTS;
            cfg_ack     <= 1'b0;
            cfg_arrived <= 1'b0;
        end else begin
            if (req_synced && !cfg_ack) begin
                cfg <= shadow;
            end
            cfg_ack     <= req_synced;
            cfg_arrived <= req_synced && !cfg_ack;
        end
    end

    // -------------------------------------------------------------
    // Status
    // -------------------------------------------------------------

    logic ack_synced;
    logic sts_loaded;
    logic sts_running;
    logic sts_take;

    sync_cell u_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (sts_ack),
        .q     (ack_synced)
    );

    assign sts_take = sts_running && !sts_req && !ack_synced && !sts_loaded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sts_running <= 1'b0;
            sts_loaded  <= 1'b0;
            sts_req     <= 1'b0;
        end else if (!sts_running) begin
            sts_running <= 1'b1;
        end else if (sts_take) begin
            sts_loaded  <= 1'b1;
        end else if (sts_loaded && !sts_req) begin
            sts_req     <= 1'b1;
        end else if (sts_req && ack_synced) begin
            sts_loaded  <= 1'b0;
            sts_req     <= 1'b0;
        end
    end

    // The snapshot has no reset and is held through a reset of this
    // domain, so that it never changes while the ring may be taking it.
    always_ff @(posedge clk) begin
        if (sts_take) begin
            sts_hold <= status;
        end
    end

endmodule
