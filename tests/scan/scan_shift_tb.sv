// =============================================================
// scan_shift_tb.sv  Shift through every scan chain of the netlist
// =============================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    // chains, lengths, ports and the scan cells in order, from the chain map
    `include "chain_map.svh"

    localparam realtime SCAN_PERIOD = 50.0;
    localparam realtime CORE_PERIOD = 12.195;
    localparam realtime SMP_PERIOD  = 16.276;

    // tester timing of the scan pins
    localparam realtime INPUT_DELAY = 10.0;
    localparam realtime SAMPLE_LEAD = 5.0;

    // bits compared behind the longest chain
    localparam int      EXTRA       = 256;

    // -------------------------------------------------------------
    // Design
    // -------------------------------------------------------------

    logic        clk_core = 1'b0;
    logic        clk_smp = 1'b0;
    logic        scan_clk = 1'b0;
    logic [SCAN_WIDTH-1:0] scan_in = '0;
    wire  [SCAN_WIDTH-1:0] scan_out;
    wire         res_valid;
    wire  [11:0] res_i;
    wire  [11:0] res_q;
    wire         sts_ssb_lock;
    wire         sts_ssb_event;
    wire  [19:0] sts_ssb_pos;
    wire         sts_loop_valid;
    wire  [6:0]  sts_loop_delay;
    wire         sts_tdd_dl;
    wire         sts_tdd_switch;
    wire         sts_slot_start;
    wire         sts_corr_valid;
    wire         sts_corr_xcorr;
    wire  [13:0] sts_corr_mag;
    wire         cfg_sdo;

    // Shift mode throughout. Resets stay released, because in test mode
    // they reach the flops straight from the pins.
    tsunami_lct dut (
        .clk_core       (clk_core),
        .clk_smp        (clk_smp),
        .clk_cfg        (1'b0),
        .scan_clk       (scan_clk),
        .rst_core_n     (1'b1),
        .rst_smp_n      (1'b1),
        .rst_cfg_n      (1'b1),
        .test_mode      (1'b1),
        .test_dom_sel   (2'b00),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .rx_i           (12'd0),
        .rx_q           (12'd0),
        .cp_i           (12'd0),
        .cp_q           (12'd0),
        .smp_valid      (1'b0),
        .res_valid      (res_valid),
        .res_i          (res_i),
        .res_q          (res_q),
        .sts_ssb_lock   (sts_ssb_lock),
        .sts_ssb_event  (sts_ssb_event),
        .sts_ssb_pos    (sts_ssb_pos),
        .sts_loop_valid (sts_loop_valid),
        .sts_loop_delay (sts_loop_delay),
        .sts_tdd_dl     (sts_tdd_dl),
        .sts_tdd_switch (sts_tdd_switch),
        .sts_slot_start (sts_slot_start),
        .sts_corr_valid (sts_corr_valid),
        .sts_corr_xcorr (sts_corr_xcorr),
        .sts_corr_mag   (sts_corr_mag),
        .cfg_sdi        (1'b0),
        .cfg_shift      (1'b0),
        .cfg_update     (1'b0),
        .cfg_capture    (1'b0),
        .cfg_sdo        (cfg_sdo)
    );

    // The OCC gates stay closed in shift, so the functional clocks may run.
    always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
    always #(SMP_PERIOD / 2.0) clk_smp = !clk_smp;

    // -------------------------------------------------------------
    // Shift
    // -------------------------------------------------------------

    localparam int CYCLES = CHAIN_LONGEST + EXTRA;

    // One xorshift generator per chain, so every simulator sends the
    // same bits.
    logic [31:0] state[CHAIN_COUNT];
    bit          sent[CHAIN_COUNT][CYCLES];
    logic        seen[CHAIN_COUNT][CYCLES];

    function automatic bit next_bit(int chain);
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        return state[chain][0];
    endfunction

    // The bit in front of rising edge k has gone through k - length edges,
    // so scan_out shows the bit sent ahead of edge k - length.
    function automatic int returned_bits(int chain, int length, int cycles);
        int count;
        count = 0;
        for (int k = length; k < cycles; k++) begin
            if (seen[chain][k] === sent[chain][k - length])
                count++;
        end
        return count;
    endfunction

    // Once a chain is full, the cell at place j from scan_in holds the bit
    // sent ahead of edge k - 1 - j in front of every rising edge k. Cells
    // that ever differ are out of map order.
    bit [CHAIN_CELLS-1:0] misplaced = '0;

    task automatic check_cells(int chain, int k);
        for (int j = 0; j < chain_length(chain); j++) begin
            if (cell_q[chain_start(chain) + j] !== sent[chain][k - 1 - j])
                misplaced[chain_start(chain) + j] = 1'b1;
        end
    endtask

    function automatic int ordered_cells(int chain);
        int count;
        count = 0;
        for (int j = 0; j < chain_length(chain); j++) begin
            if (!misplaced[chain_start(chain) + j])
                count++;
        end
        return count;
    endfunction

    function automatic int first_misplaced(int chain);
        for (int j = 0; j < chain_length(chain); j++) begin
            if (misplaced[chain_start(chain) + j])
                return j;
        end
        return -1;
    endfunction

    int errors = 0;

    initial begin
        int cycles;
        int good;
        int in_place;
        int best_length;
        int score;
        int first_bad;
        int length;

        for (int chain = 0; chain < CHAIN_COUNT; chain++)
            state[chain] = 32'h1234_5679 * (chain + 1);
        cycles = CYCLES;

        // scan_in changes after the falling edge, scan_out is sampled
        // ahead of the rising edge
        #(SCAN_PERIOD / 2.0);
        for (int k = 0; k < cycles; k++) begin
            #(INPUT_DELAY);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                sent[chain][k] = next_bit(chain);
                scan_in[chain_input(chain)] = sent[chain][k];
            end
            #(SCAN_PERIOD / 2.0 - INPUT_DELAY - SAMPLE_LEAD);
            for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
                seen[chain][k] = scan_out[chain_output(chain)];
                if (k >= chain_length(chain))
                    check_cells(chain, k);
            end
            #(SAMPLE_LEAD);
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
        end

        // -------------------------------------------------------------
        // Compare
        // -------------------------------------------------------------

        for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
            length = chain_length(chain);
            good = returned_bits(chain, length, cycles);
            in_place = ordered_cells(chain);
            if (good == cycles - length && in_place == length) begin
                $display("PASS chain %0d %s, %0d flops, %0d bits back in order, every cell in map order",
                         chain, chain_clock(chain), length, good);
                continue;
            end
            errors++;
            first_bad = -1;
            for (int k = cycles - 1; k >= length; k--) begin
                if (seen[chain][k] !== sent[chain][k - length])
                    first_bad = k;
            end
            $display("FAIL chain %0d %s, %0d flops, %0d of %0d bits back, %0d of %0d cells in map order",
                     chain, chain_clock(chain), length, good, cycles - length, in_place, length);
            if (first_bad >= 0)
                $display("- chain %0d first wrong bit at edge %0d (%b)", chain, first_bad,
                         seen[chain][first_bad]);
            if (first_misplaced(chain) >= 0)
                $display("- chain %0d cell %0d of the map is the first that is out of map order",
                         chain, first_misplaced(chain) + 1);
            best_length = -1;
            for (int trial = 1; trial < cycles - EXTRA / 2 && best_length < 0; trial++) begin
                score = returned_bits(chain, trial, trial + EXTRA / 2);
                if (score == EXTRA / 2)
                    best_length = trial;
            end
            if (best_length > 0)
                $display("- chain %0d returns its input after %0d edges", chain, best_length);
            else
                $display("- chain %0d returns its input after no length", chain);
        end

        if (errors == 0) begin
            $display("SCAN SHIFT PASS, %0d chains", CHAIN_COUNT);
            $finish;
        end else begin
            $display("SCAN SHIFT FAIL, %0d of %0d chains", errors, CHAIN_COUNT);
            $fatal(1, "scan chains failed");
        end
    end

endmodule
