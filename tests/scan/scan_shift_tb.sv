// =============================================================
// scan_shift_tb.sv  Shift through every scan chain of the netlist
// =============================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int      CHAINS      = 8;
    localparam realtime SCAN_PERIOD = 50.0;
    localparam realtime CORE_PERIOD = 12.195;
    localparam realtime SMP_PERIOD  = 16.276;

    // tester timing of the scan pins
    localparam realtime INPUT_DELAY = 10.0;
    localparam realtime SAMPLE_LEAD = 5.0;

    // bits compared behind the longest chain
    localparam int      EXTRA       = 256;
    localparam int      MAX_CYCLES  = 4096;

    // -------------------------------------------------------------
    // Design
    // -------------------------------------------------------------

    logic        clk_core = 1'b0;
    logic        clk_smp = 1'b0;
    logic        scan_clk = 1'b0;
    logic [7:0]  scan_in = 8'h00;
    wire  [7:0]  scan_out;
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
    // Chain list
    // -------------------------------------------------------------

    int    chain_length[CHAINS];
    string chain_clock[CHAINS];
    bit    chain_listed[CHAINS];

    task automatic read_chains(string path);
        int    file;
        int    index;
        int    length;
        string line;
        string clock;
        string input_port;
        string output_port;
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "no chain list %s", path);
        while ($fgets(line, file)) begin
            if (line.substr(0, 5) == "chain ") begin
                if ($sscanf(line, "chain %d %s %d %s %s", index, clock, length, input_port,
                            output_port) != 5 || index < 0 || index >= CHAINS || length < 1 ||
                    chain_listed[index])
                    $fatal(1, "chain list line not understood: %s", line);
                if (input_port != $sformatf("scan_in[%0d]", index) ||
                    output_port != $sformatf("scan_out[%0d]", index))
                    $fatal(1, "chain %0d runs %s to %s", index, input_port, output_port);
                chain_length[index] = length;
                chain_clock[index] = clock;
                chain_listed[index] = 1'b1;
            end
        end
        $fclose(file);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!chain_listed[chain])
                $fatal(1, "chain %0d missing from %s", chain, path);
        end
    endtask

    // -------------------------------------------------------------
    // Shift
    // -------------------------------------------------------------

    // One xorshift generator per chain, so every simulator sends the
    // same bits.
    logic [31:0] state[CHAINS];
    bit          sent[CHAINS][MAX_CYCLES];
    logic        seen[CHAINS][MAX_CYCLES];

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

    int errors = 0;

    initial begin
        string path;
        int    cycles;
        int    longest;
        int    good;
        int    best_length;
        int    best;
        int    score;
        int    first_bad;

        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "no +chains=FILE");
        read_chains(path);
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (chain_length[chain] > longest)
                longest = chain_length[chain];
            state[chain] = 32'h1234_5679 * (chain + 1);
        end
        cycles = longest + EXTRA;
        if (cycles > MAX_CYCLES)
            $fatal(1, "chains of %0d flops exceed the bench", longest);

        // scan_in changes after the falling edge, scan_out is sampled
        // ahead of the rising edge
        #(SCAN_PERIOD / 2.0);
        for (int k = 0; k < cycles; k++) begin
            #(INPUT_DELAY);
            for (int chain = 0; chain < CHAINS; chain++) begin
                sent[chain][k] = next_bit(chain);
                scan_in[chain] = sent[chain][k];
            end
            #(SCAN_PERIOD / 2.0 - INPUT_DELAY - SAMPLE_LEAD);
            for (int chain = 0; chain < CHAINS; chain++)
                seen[chain][k] = scan_out[chain];
            #(SAMPLE_LEAD);
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
        end

        // -------------------------------------------------------------
        // Compare
        // -------------------------------------------------------------

        for (int chain = 0; chain < CHAINS; chain++) begin
            good = returned_bits(chain, chain_length[chain], cycles);
            if (good == cycles - chain_length[chain]) begin
                $display("PASS chain %0d %s, %0d flops, %0d bits back in order", chain,
                         chain_clock[chain], chain_length[chain], good);
            end else begin
                errors++;
                first_bad = -1;
                for (int k = cycles - 1; k >= chain_length[chain]; k--) begin
                    if (seen[chain][k] !== sent[chain][k - chain_length[chain]])
                        first_bad = k;
                end
                best = -1;
                best_length = -1;
                for (int length = 1; length < cycles - EXTRA / 2; length++) begin
                    score = returned_bits(chain, length, length + EXTRA / 2);
                    if (score == EXTRA / 2 && best < 0) begin
                        best = score;
                        best_length = length;
                    end
                end
                $display("FAIL chain %0d %s, %0d flops, %0d of %0d bits back, first wrong at edge %0d (%b)",
                         chain, chain_clock[chain], chain_length[chain], good,
                         cycles - chain_length[chain], first_bad, seen[chain][first_bad]);
                if (best_length > 0)
                    $display("- chain %0d returns its input after %0d edges", chain, best_length);
                else
                    $display("- chain %0d returns its input after no length", chain);
            end
        end

        if (errors == 0) begin
            $display("SCAN SHIFT PASS, %0d chains", CHAINS);
            $finish;
        end else begin
            $display("SCAN SHIFT FAIL, %0d of %0d chains", errors, CHAINS);
            $fatal(1, "scan chains failed");
        end
    end

endmodule
