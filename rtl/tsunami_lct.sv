// =============================================================
// tsunami_lct.sv  Leakage canceller and donor timing engine
// =============================================================

module tsunami_lct #(
    parameter int CANCEL_TAPS = 8
) (
    input  logic        clk_core,
    input  logic        clk_smp,
    input  logic        clk_cfg,
    input  logic        scan_clk,
    input  logic        rst_core_n,
    input  logic        rst_smp_n,
    input  logic        rst_cfg_n,
    input  logic        test_mode,
    input  logic [1:0]  test_dom_sel,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic [11:0] rx_i,
    input  logic [11:0] rx_q,
    input  logic [11:0] cp_i,
    input  logic [11:0] cp_q,
    input  logic        smp_valid,
    output logic        res_valid,
    output logic [11:0] res_i,
    output logic [11:0] res_q,

    output logic        sts_ssb_lock,
    output logic        sts_ssb_event,
    output logic [19:0] sts_ssb_pos,
    output logic        sts_loop_valid,
    output logic [6:0]  sts_loop_delay,
    output logic        sts_tdd_dl,
    output logic        sts_tdd_switch,
    output logic        sts_slot_start,
    output logic        sts_corr_valid,
    output logic        sts_corr_xcorr,
    output logic [13:0] sts_corr_mag,

    input  logic        cfg_sdi,
    input  logic        cfg_shift,
    input  logic        cfg_update,
    input  logic        cfg_capture,
    output logic        cfg_sdo
);

    // -------------------------------------------------------------
    // Configuration defaults
    // -------------------------------------------------------------

    // {quant_shift, freq_k, cp_delay, lms_mu, adapt_force, adapt_en}
    localparam logic [29:0] SMP_DEFAULTS = {5'd14, 11'd0, 8'd0, 4'd8, 1'b0, 1'b0};

    // {tdd_dl_len, tdd_period, frame_offset, miss_limit, lock_count,
    //  pss_threshold, ssb_period, pss_nid2, search_en}
    localparam logic [92:0] CORE_DEFAULTS = {17'd0, 17'd7680, 17'd0, 3'd3, 3'd3,
                                             13'd1024, 20'd76800, 2'd0, 1'b0};

    // chains are stitched in the layout
    assign scan_out = 8'h00;

    // -------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------

    logic clk_core_g;
    logic clk_smp_g;
    logic clk_cfg_g;

    occ u_occ_core (
        .clk_func  (clk_core),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .selected  (test_dom_sel == 2'b01),
        .clk_out   (clk_core_g)
    );

    occ u_occ_smp (
        .clk_func  (clk_smp),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .selected  (test_dom_sel == 2'b10),
        .clk_out   (clk_smp_g)
    );

    clock_mux u_cfg_clk_mux (
        .a0  (clk_cfg),
        .a1  (scan_clk),
        .sel (test_mode && scan_en),
        .y   (clk_cfg_g)
    );

    // -------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------

    logic rst_core_sn;
    logic rst_smp_sn;
    logic rst_cfg_sn;
    logic smp_running_core;
    logic core_running_smp;
    logic dp_clear;

    reset_sync u_rst_core (
        .clk       (clk_core_g),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .rst_n_out (rst_core_sn)
    );

    reset_sync u_rst_smp (
        .clk       (clk_smp_g),
        .rst_n_in  (rst_smp_n),
        .test_mode (test_mode),
        .rst_n_out (rst_smp_sn)
    );

    reset_sync u_rst_cfg (
        .clk       (clk_cfg_g),
        .rst_n_in  (rst_cfg_n),
        .test_mode (test_mode),
        .rst_n_out (rst_cfg_sn)
    );

    // other domain's reset pin, both edges synchronized
    sync_cell u_smp_rst_in_core (
        .clk   (clk_core_g),
        .rst_n (rst_core_sn),
        .d     (rst_smp_n),
        .q     (smp_running_core)
    );

    sync_cell u_core_rst_in_smp (
        .clk   (clk_smp_g),
        .rst_n (rst_smp_sn),
        .d     (rst_core_n),
        .q     (core_running_smp)
    );

    assign dp_clear = !smp_running_core;

    // -------------------------------------------------------------
    // Register ring
    // -------------------------------------------------------------

    logic        core_req;
    logic        core_ack;
    logic [92:0] core_shadow;
    logic        smp_req;
    logic        smp_ack;
    logic [29:0] smp_shadow;
    logic        core_sts_req;
    logic        core_sts_ack;
    logic [44:0] core_sts_hold;
    logic        smp_sts_req;
    logic        smp_sts_ack;
    logic [15:0] smp_sts_hold;

    cfg_ring #(
        .CORE_DEFAULTS (CORE_DEFAULTS),
        .SMP_DEFAULTS  (SMP_DEFAULTS)
    ) u_ring (
        .clk          (clk_cfg_g),
        .rst_n        (rst_cfg_sn),
        .core_rst_n   (rst_core_sn),
        .smp_rst_n    (rst_smp_sn),
        .cfg_sdi      (cfg_sdi),
        .cfg_shift    (cfg_shift),
        .cfg_update   (cfg_update),
        .cfg_capture  (cfg_capture),
        .cfg_sdo      (cfg_sdo),
        .core_req     (core_req),
        .core_ack     (core_ack),
        .core_shadow  (core_shadow),
        .smp_req      (smp_req),
        .smp_ack      (smp_ack),
        .smp_shadow   (smp_shadow),
        .core_sts_req (core_sts_req),
        .core_sts_ack (core_sts_ack),
        .core_sts     (core_sts_hold),
        .smp_sts_req  (smp_sts_req),
        .smp_sts_ack  (smp_sts_ack),
        .smp_sts      (smp_sts_hold)
    );

    // -------------------------------------------------------------
    // Sample domain
    // -------------------------------------------------------------

    logic [29:0] smp_cfg;
    logic [15:0] smp_status;
    logic        adapt_en;
    logic        adapt_force;
    logic [3:0]  lms_mu;
    logic [7:0]  cp_delay;
    logic [10:0] freq_k;
    logic [4:0]  quant_shift;

    cfg_port #(
        .WIDTH    (30),
        .DEFAULTS (SMP_DEFAULTS),
        .SWIDTH   (16),
        .CFG_GATE (1'b0)
    ) u_cfg_smp (
        .clk         (clk_smp_g),
        .rst_n       (rst_smp_sn),
        .scan_en     (scan_en),
        .cfg_req     (smp_req),
        .shadow      (smp_shadow),
        .cfg_ack     (smp_ack),
        .cfg         (smp_cfg),
        .cfg_arrived (),
        .status      (smp_status),
        .sts_req     (smp_sts_req),
        .sts_hold    (smp_sts_hold),
        .sts_ack     (smp_sts_ack)
    );

    assign adapt_en    = smp_cfg[0];
    assign adapt_force = smp_cfg[1];
    assign lms_mu      = smp_cfg[5:2];
    assign cp_delay    = smp_cfg[13:6];
    assign freq_k      = smp_cfg[24:14];
    assign quant_shift = smp_cfg[29:25];

    logic dl_sync;

    sync_cell u_dl_sync (
        .clk   (clk_smp_g),
        .rst_n (rst_smp_sn),
        .d     (sts_tdd_dl),
        .q     (dl_sync)
    );

    logic        sample_strobe;
    logic        sample_present;
    logic [11:0] sample_rx_i;
    logic [11:0] sample_rx_q;
    logic [11:0] sample_cp_i;
    logic [11:0] sample_cp_q;
    logic [11:0] delayed_i;
    logic [11:0] delayed_q;

    smp_frontend u_front (
        .clk            (clk_smp_g),
        .rst_n          (rst_smp_sn),
        .rx_i           (rx_i),
        .rx_q           (rx_q),
        .cp_i           (cp_i),
        .cp_q           (cp_q),
        .smp_valid      (smp_valid),
        .cp_delay       (cp_delay),
        .sample_strobe  (sample_strobe),
        .sample_present (sample_present),
        .sample_rx_i    (sample_rx_i),
        .sample_rx_q    (sample_rx_q),
        .sample_cp_i    (sample_cp_i),
        .sample_cp_q    (sample_cp_q),
        .delayed_i      (delayed_i),
        .delayed_q      (delayed_q)
    );

    logic        rot_valid;
    logic [11:0] rot_res_i;
    logic [11:0] rot_res_q;
    logic [11:0] rot_cp_i;
    logic [11:0] rot_cp_q;

    canceller #(
        .CANCEL_TAPS (CANCEL_TAPS)
    ) u_canc (
        .clk            (clk_smp_g),
        .rst_n          (rst_smp_sn),
        .scan_en        (scan_en),
        .sample_strobe  (sample_strobe),
        .sample_present (sample_present),
        .sample_rx_i    (sample_rx_i),
        .sample_rx_q    (sample_rx_q),
        .sample_cp_i    (sample_cp_i),
        .sample_cp_q    (sample_cp_q),
        .delayed_i      (delayed_i),
        .delayed_q      (delayed_q),
        .adapt_en       (adapt_en),
        .adapt_force    (adapt_force),
        .lms_mu         (lms_mu),
        .dl_sync        (dl_sync),
        .res_valid      (res_valid),
        .res_i          (res_i),
        .res_q          (res_q),
        .res_sat_count  (smp_status),
        .rot_valid      (rot_valid),
        .rot_res_i      (rot_res_i),
        .rot_res_q      (rot_res_q),
        .rot_cp_i       (rot_cp_i),
        .rot_cp_q       (rot_cp_q)
    );

    logic        rotated_valid;
    logic        rotated_copy;
    logic [12:0] rotated_i;
    logic [12:0] rotated_q;

    freq_shift u_shift (
        .clk           (clk_smp_g),
        .rst_n         (rst_smp_sn),
        .freq_k        (freq_k),
        .rot_valid     (rot_valid),
        .rot_res_i     (rot_res_i),
        .rot_res_q     (rot_res_q),
        .rot_cp_i      (rot_cp_i),
        .rot_cp_q      (rot_cp_q),
        .rotated_valid (rotated_valid),
        .rotated_copy  (rotated_copy),
        .rotated_i     (rotated_i),
        .rotated_q     (rotated_q)
    );

    logic        fifo_wr_valid;
    logic [15:0] fifo_wr_data;

    decimator u_dec (
        .clk           (clk_smp_g),
        .rst_n         (rst_smp_sn),
        .scan_en       (scan_en),
        .quant_shift   (quant_shift),
        .rotated_valid (rotated_valid),
        .rotated_copy  (rotated_copy),
        .rotated_i     (rotated_i),
        .rotated_q     (rotated_q),
        .fifo_wr_valid (fifo_wr_valid),
        .fifo_wr_data  (fifo_wr_data)
    );

    // -------------------------------------------------------------
    // Crossing
    // -------------------------------------------------------------

    logic        fifo_rd_valid;
    logic [15:0] fifo_rd_data;
    logic        fifo_rd_en;

    sample_fifo u_fifo (
        .scan_en  (scan_en),
        .wr_clk   (clk_smp_g),
        .wr_rst_n (rst_smp_sn),
        .wr_clear (!core_running_smp),
        .wr_valid (fifo_wr_valid),
        .wr_data  (fifo_wr_data),
        .rd_clk   (clk_core_g),
        .rd_rst_n (rst_core_sn),
        .rd_clear (dp_clear),
        .rd_valid (fifo_rd_valid),
        .rd_data  (fifo_rd_data),
        .rd_en    (fifo_rd_en)
    );

    // -------------------------------------------------------------
    // Core domain
    // -------------------------------------------------------------

    logic [92:0] core_cfg;
    logic [44:0] core_status;
    logic        core_cfg_arrived;
    logic        search_en;
    logic [1:0]  pss_nid2;
    logic [19:0] ssb_period;
    logic [12:0] pss_threshold;
    logic [2:0]  lock_count;
    logic [2:0]  miss_limit;
    logic [16:0] frame_offset;
    logic [16:0] tdd_period;
    logic [16:0] tdd_dl_len;

    cfg_port #(
        .WIDTH    (93),
        .DEFAULTS (CORE_DEFAULTS),
        .SWIDTH   (45)
    ) u_cfg_core (
        .clk         (clk_core_g),
        .rst_n       (rst_core_sn),
        .scan_en     (scan_en),
        .cfg_req     (core_req),
        .shadow      (core_shadow),
        .cfg_ack     (core_ack),
        .cfg         (core_cfg),
        .cfg_arrived (core_cfg_arrived),
        .status      (core_status),
        .sts_req     (core_sts_req),
        .sts_hold    (core_sts_hold),
        .sts_ack     (core_sts_ack)
    );

    assign search_en     = core_cfg[0];
    assign pss_nid2      = core_cfg[2:1];
    assign ssb_period    = core_cfg[22:3];
    assign pss_threshold = core_cfg[35:23];
    assign lock_count    = core_cfg[38:36];
    assign miss_limit    = core_cfg[41:39];
    assign frame_offset  = core_cfg[58:42];
    assign tdd_period    = core_cfg[75:59];
    assign tdd_dl_len    = core_cfg[92:76];

    logic [3:0]   slot_cycle;
    logic         res_read;
    logic [9:0]   res_read_word;
    logic         cp_read;
    logic [9:0]   cp_read_word;
    logic [127:0] res_bank_data;
    logic [127:0] cp_bank_data;
    logic         res_write_pending;
    logic         sample_taken;
    logic [45:0]  words_written;
    logic         hist_full;

    history u_hist (
        .clk               (clk_core_g),
        .rst_n             (rst_core_sn),
        .scan_en           (scan_en),
        .dp_clear          (dp_clear),
        .fifo_rd_valid     (fifo_rd_valid),
        .fifo_rd_data      (fifo_rd_data),
        .fifo_rd_en        (fifo_rd_en),
        .slot_cycle        (slot_cycle),
        .res_read          (res_read),
        .res_read_word     (res_read_word),
        .cp_read           (cp_read),
        .cp_read_word      (cp_read_word),
        .res_bank_data     (res_bank_data),
        .cp_bank_data      (cp_bank_data),
        .res_write_pending (res_write_pending),
        .sample_taken      (sample_taken),
        .words_written     (words_written),
        .hist_full         (hist_full)
    );

    logic        search_start;
    logic [47:0] search_origin;
    logic        positions_ready;
    logic        pss_valid;
    logic [12:0] pss_magnitude;
    logic [15:0] pss_sample;
    logic        sweep_start;
    logic [15:0] sweep_sample;
    logic        sweep_stop;
    logic        loop_done;
    logic [6:0]  loop_lag;
    logic [12:0] loop_magnitude;

    corr_engine u_corr (
        .clk               (clk_core_g),
        .rst_n             (rst_core_sn),
        .scan_en           (scan_en),
        .dp_clear          (dp_clear),
        .search_en         (search_en),
        .pss_nid2          (pss_nid2),
        .slot_cycle        (slot_cycle),
        .res_read          (res_read),
        .res_read_word     (res_read_word),
        .cp_read           (cp_read),
        .cp_read_word      (cp_read_word),
        .res_bank_data     (res_bank_data),
        .cp_bank_data      (cp_bank_data),
        .res_write_pending (res_write_pending),
        .words_written     (words_written),
        .hist_full         (hist_full),
        .search_start      (search_start),
        .search_origin     (search_origin),
        .positions_ready   (positions_ready),
        .pss_valid         (pss_valid),
        .pss_magnitude     (pss_magnitude),
        .pss_sample        (pss_sample),
        .sweep_start       (sweep_start),
        .sweep_sample      (sweep_sample),
        .sweep_stop        (sweep_stop),
        .loop_done         (loop_done),
        .loop_lag          (loop_lag),
        .loop_magnitude    (loop_magnitude),
        .sts_corr_valid    (sts_corr_valid),
        .sts_corr_xcorr    (sts_corr_xcorr),
        .sts_corr_mag      (sts_corr_mag)
    );

    logic [12:0] loop_mag;
    logic [1:0]  est_state;

    timing_est u_est (
        .clk             (clk_core_g),
        .rst_n           (rst_core_sn),
        .scan_en         (scan_en),
        .dp_clear        (dp_clear),
        .search_en       (search_en),
        .ssb_period      (ssb_period),
        .pss_threshold   (pss_threshold),
        .lock_count      (lock_count),
        .miss_limit      (miss_limit),
        .frame_offset    (frame_offset),
        .tdd_period      (tdd_period),
        .tdd_dl_len      (tdd_dl_len),
        .cfg_arrived     (core_cfg_arrived),
        .sample_taken    (sample_taken),
        .search_start    (search_start),
        .search_origin   (search_origin),
        .positions_ready (positions_ready),
        .pss_valid       (pss_valid),
        .pss_magnitude   (pss_magnitude),
        .pss_sample      (pss_sample),
        .sweep_start     (sweep_start),
        .sweep_sample    (sweep_sample),
        .sweep_stop      (sweep_stop),
        .loop_done       (loop_done),
        .loop_lag        (loop_lag),
        .loop_magnitude  (loop_magnitude),
        .sts_ssb_lock    (sts_ssb_lock),
        .sts_ssb_event   (sts_ssb_event),
        .sts_ssb_pos     (sts_ssb_pos),
        .sts_loop_valid  (sts_loop_valid),
        .sts_loop_delay  (sts_loop_delay),
        .sts_tdd_dl      (sts_tdd_dl),
        .sts_tdd_switch  (sts_tdd_switch),
        .sts_slot_start  (sts_slot_start),
        .loop_mag        (loop_mag),
        .est_state       (est_state)
    );

    // status map of the ring
    assign core_status = {hist_full, est_state, loop_mag, sts_loop_delay,
                          sts_loop_valid, sts_ssb_pos, sts_ssb_lock};

endmodule
