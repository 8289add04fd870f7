// =============================================================
// cfg_port.sv  Domain side of the ring handshakes
// =============================================================

module cfg_port #(
    parameter int               WIDTH    = 30,
    parameter logic [WIDTH-1:0] DEFAULTS = '0,
    parameter int               SWIDTH   = 16,
    parameter bit               CFG_GATE = 1'b1
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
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
    logic cfg_load;

    assign cfg_load = req_synced && !cfg_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack     <= 1'b0;
            cfg_arrived <= 1'b0;
        end else begin
            cfg_ack     <= req_synced;
            cfg_arrived <= cfg_load;
        end
    end

    // One clock gate for every 32 configuration bits or fewer. Without
    // CFG_GATE the copy keeps its enable, for a domain whose configuration
    // fields are used, and placed, all over it.
    localparam int CFG_PARTS = (WIDTH + 31) / 32;

    if (CFG_GATE) begin : g_gated
        for (genvar part = 0; part < CFG_PARTS; part++) begin : g_cfg
            localparam int LOW  = part * WIDTH / CFG_PARTS;
            localparam int HIGH = (part + 1) * WIDTH / CFG_PARTS;

            logic                part_clk;
            logic [HIGH-LOW-1:0] value;

            clock_gate u_gate (
                .clk  (clk),
                .en   (cfg_load),
                .te   (scan_en),
                .gclk (part_clk)
            );

            always_ff @(posedge part_clk or negedge rst_n) begin
                if (!rst_n) begin
                    value <= DEFAULTS[HIGH-1:LOW];
                end else begin
                    value <= shadow[HIGH-1:LOW];
                end
            end

            assign cfg[HIGH-1:LOW] = value;
        end
    end else begin : g_free
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                cfg <= DEFAULTS;
            end else if (cfg_load) begin
                cfg <= shadow;
            end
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
    // Its bits come from across the domain, so it takes one clock gate for
    // every 24 bits or fewer.
    localparam int STS_PARTS = (SWIDTH + 23) / 24;

    for (genvar part = 0; part < STS_PARTS; part++) begin : g_sts
        localparam int LOW  = part * SWIDTH / STS_PARTS;
        localparam int HIGH = (part + 1) * SWIDTH / STS_PARTS;

        logic                part_clk;
        logic [HIGH-LOW-1:0] hold;

        clock_gate u_gate (
            .clk  (clk),
            .en   (sts_take),
            .te   (scan_en),
            .gclk (part_clk)
        );

        always_ff @(posedge part_clk) begin
            hold <= status[HIGH-1:LOW];
        end

        assign sts_hold[HIGH-1:LOW] = hold;
    end

endmodule
