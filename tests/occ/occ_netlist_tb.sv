// =============================================================
// occ_netlist_tb.sv  Clock controller pulses on the block netlist
// =============================================================

`timescale 1ns / 1ps

module occ_netlist_tb;

    localparam realtime CORE_PERIOD = 12.195;
    localparam realtime SMP_PERIOD  = 16.276;
    localparam realtime CFG_PERIOD  = 100.0;
    localparam realtime SCAN_PERIOD = 50.0;

    // full width is at least 45% of the period, in each phase
    localparam real     FULL_WIDTH  = 0.45;

    // Cells add at most a unit delay to a clock path, and the combinational
    // ones none, so an output edge lies within this of its source edge.
    localparam realtime EDGE_MATCH  = 1.5;

    // scan_clk low around each scan_en edge, over one period of either OCC
    localparam realtime QUIET       = 2.0 * SMP_PERIOD;
    localparam realtime CAPTURE     = 16.0 * SMP_PERIOD;
    localparam int      SHIFT_CLOCKS = 4;

    // -------------------------------------------------------------
    // Design
    // -------------------------------------------------------------

    logic       clk_core = 1'b0;
    logic       clk_smp = 1'b0;
    logic       clk_cfg = 1'b0;
    logic       scan_clk = 1'b0;
    logic       test_mode = 1'b1;
    logic       scan_en = 1'b1;
    logic [1:0] test_dom_sel = 2'b00;
    wire  [7:0] scan_out;
    wire        res_valid;
    wire [11:0] res_i;
    wire [11:0] res_q;
    wire        sts_ssb_lock;
    wire        sts_ssb_event;
    wire [19:0] sts_ssb_pos;
    wire        sts_loop_valid;
    wire  [6:0] sts_loop_delay;
    wire        sts_tdd_dl;
    wire        sts_tdd_switch;
    wire        sts_slot_start;
    wire        sts_corr_valid;
    wire        sts_corr_xcorr;
    wire [13:0] sts_corr_mag;
    wire        cfg_sdo;

    tsunami_lct dut (
        .clk_core       (clk_core),
        .clk_smp        (clk_smp),
        .clk_cfg        (clk_cfg),
        .scan_clk       (scan_clk),
        .rst_core_n     (1'b1),
        .rst_smp_n      (1'b1),
        .rst_cfg_n      (1'b1),
        .test_mode      (test_mode),
        .test_dom_sel   (test_dom_sel),
        .scan_en        (scan_en),
        .scan_in        (8'h00),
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

    // controller outputs, at the mux cells of the netlist
    wire core_out = dut.\u_occ_core.u_mux.u_cell .X;
    wire smp_out  = dut.\u_occ_smp.u_mux.u_cell .X;
    wire cfg_out  = dut.\u_cfg_clk_mux.u_cell .X;

    // -------------------------------------------------------------
    // Clocks
    // -------------------------------------------------------------

    // The functional clocks run throughout, as from their PLLs. clk_cfg
    // and scan_clk come from the tester and move only when it pulses them.
    always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
    always #(SMP_PERIOD / 2.0) clk_smp = !clk_smp;

    bit armed = 1'b0;

    clock_monitor #(.NAME("clk_core_g"), .MIN_WIDTH(FULL_WIDTH * CORE_PERIOD)) u_core_monitor (
        .clock (core_out),
        .armed (armed)
    );

    clock_monitor #(.NAME("clk_smp_g"), .MIN_WIDTH(FULL_WIDTH * SMP_PERIOD)) u_smp_monitor (
        .clock (smp_out),
        .armed (armed)
    );

    clock_monitor #(.NAME("clk_cfg_g"), .MIN_WIDTH(FULL_WIDTH * SCAN_PERIOD)) u_cfg_monitor (
        .clock (cfg_out),
        .armed (armed)
    );

    // sources
    clock_monitor #(.NAME("clk_core")) u_core_source (
        .clock (clk_core),
        .armed (1'b1)
    );

    clock_monitor #(.NAME("clk_smp")) u_smp_source (
        .clock (clk_smp),
        .armed (1'b1)
    );

    clock_monitor #(.NAME("clk_cfg")) u_cfg_source (
        .clock (clk_cfg),
        .armed (1'b1)
    );

    clock_monitor #(.NAME("scan_clk")) u_scan_source (
        .clock (scan_clk),
        .armed (1'b1)
    );

    // -------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------

    int errors = 0;

    function automatic void error(string text);
        errors++;
        $display("- %0.3f ns: %s", $realtime, text);
    endfunction

    function automatic int monitor_faults();
        return u_core_monitor.faults + u_smp_monitor.faults + u_cfg_monitor.faults;
    endfunction

    function automatic bit near(realtime a, realtime b);
        return (a - b) <= EDGE_MATCH && (b - a) <= EDGE_MATCH;
    endfunction

    // Every output pulse of the window must repeat a source pulse, edge
    // for edge, and there must be as many as the source gave.
    function automatic void expect_copy(string name, int output_count, input realtime out_rise[$],
                                        input realtime out_fall[$], input int source_count,
                                        input realtime source_rise[$], input realtime source_fall[$],
                                        input string source);
        if (output_count != source_count) begin
            error($sformatf("%s gave %0d pulses, %s gave %0d", name, output_count, source,
                            source_count));
            return;
        end
        for (int i = 0; i < output_count; i++) begin
            if (!near(out_rise[i], source_rise[i]) || !near(out_fall[i], source_fall[i]))
                error($sformatf("%s pulse %0.3f-%0.3f ns does not follow %s at %0.3f-%0.3f ns",
                                name, out_rise[i], out_fall[i], source, source_rise[i],
                                source_fall[i]));
        end
    endfunction

    task automatic check_shift(realtime from, realtime to);
        realtime scan_rise[$];
        realtime scan_fall[$];
        realtime out_rise[$];
        realtime out_fall[$];
        int      scan_count;
        int      count;
        u_scan_source.pulses_between(from, to, scan_count, scan_rise, scan_fall);
        u_core_monitor.pulses_between(from, to, count, out_rise, out_fall);
        expect_copy("clk_core_g in shift", count, out_rise, out_fall, scan_count, scan_rise,
                    scan_fall, "scan_clk");
        u_smp_monitor.pulses_between(from, to, count, out_rise, out_fall);
        expect_copy("clk_smp_g in shift", count, out_rise, out_fall, scan_count, scan_rise,
                    scan_fall, "scan_clk");
        u_cfg_monitor.pulses_between(from, to, count, out_rise, out_fall);
        expect_copy("clk_cfg_g in shift", count, out_rise, out_fall, scan_count, scan_rise,
                    scan_fall, "scan_clk");
        if (scan_count != SHIFT_CLOCKS)
            error($sformatf("bench gave %0d scan_clk pulses", scan_count));
    endtask

    // The selected controller gives two pulses at the 3rd and 4th rising
    // edges after the fall of scan_en, or at the 4th and 5th.
    task automatic check_fired(string name, int count, input realtime out_rise[$],
                                        input realtime out_fall[$], input realtime fall_time,
                                        input realtime to, input realtime period,
                                        input int source);
        realtime edge_rise[$];
        realtime edge_fall[$];
        int      edges;
        int      first;
        if (source == 0)
            u_core_source.pulses_between(fall_time, to, edges, edge_rise, edge_fall);
        else
            u_smp_source.pulses_between(fall_time, to, edges, edge_rise, edge_fall);
        if (count != 2) begin
            error($sformatf("%s gave %0d pulses in capture, not 2", name, count));
            return;
        end
        first = -1;
        for (int i = 0; i < edges; i++) begin
            if (near(out_rise[0], edge_rise[i]))
                first = i;
        end
        if (first != 2 && first != 3) begin
            error($sformatf("%s first pulse at %0.3f ns is not at the 3rd or 4th edge after %0.3f ns",
                            name, out_rise[0], fall_time));
            return;
        end
        for (int i = 0; i < 2; i++) begin
            if (!near(out_rise[i], edge_rise[first + i]) || !near(out_fall[i], edge_fall[first + i]))
                error($sformatf("%s pulse %0d at %0.3f-%0.3f ns is not the clock pulse at %0.3f-%0.3f ns",
                                name, i, out_rise[i], out_fall[i], edge_rise[first + i],
                                edge_fall[first + i]));
            if (out_fall[i] - out_rise[i] < FULL_WIDTH * period)
                error($sformatf("%s pulse %0d is %0.3f ns high", name, i, out_fall[i] - out_rise[i]));
        end
        if (out_rise[1] - out_fall[0] < FULL_WIDTH * period)
            error($sformatf("%s is low for %0.3f ns between its pulses", name,
                            out_rise[1] - out_fall[0]));
    endtask

    task automatic check_capture(logic [1:0] select, realtime from, realtime fall_time,
                                          realtime to);
        realtime out_rise[$];
        realtime out_fall[$];
        realtime cfg_rise[$];
        realtime cfg_fall[$];
        int      count;
        int      cfg_count;
        u_core_monitor.pulses_between(from, to, count, out_rise, out_fall);
        if (select == 2'b01)
            check_fired("clk_core_g", count, out_rise, out_fall, fall_time, to, CORE_PERIOD, 0);
        else if (count != 0)
            error($sformatf("clk_core_g gave %0d pulses in capture, not 0", count));
        u_smp_monitor.pulses_between(from, to, count, out_rise, out_fall);
        if (select == 2'b10)
            check_fired("clk_smp_g", count, out_rise, out_fall, fall_time, to, SMP_PERIOD, 1);
        else if (count != 0)
            error($sformatf("clk_smp_g gave %0d pulses in capture, not 0", count));
        u_cfg_source.pulses_between(from, to, cfg_count, cfg_rise, cfg_fall);
        u_cfg_monitor.pulses_between(from, to, count, out_rise, out_fall);
        expect_copy("clk_cfg_g in capture", count, out_rise, out_fall, cfg_count, cfg_rise,
                    cfg_fall, "clk_cfg");
    endtask

    // -------------------------------------------------------------
    // Tester
    // -------------------------------------------------------------

    // Windows follow each other without a gap, so that every output pulse
    // is counted in one of them.
    realtime mark = 0.0;

    task automatic shift();
        repeat (SHIFT_CLOCKS) begin
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
            #(SCAN_PERIOD / 2.0);
        end
        #(QUIET);
        check_shift(mark, $realtime);
        mark = $realtime;
    endtask

    // waits for the given fraction of a period past a rising edge
    task automatic align(int source, real fraction);
        if (source == 0) begin
            @(posedge clk_core);
            #(fraction * CORE_PERIOD);
        end else begin
            @(posedge clk_smp);
            #(fraction * SMP_PERIOD);
        end
    endtask

    // In a capture of neither controller the ring takes tester pulses of
    // clk_cfg.
    task automatic capture(logic [1:0] select, int source, real fraction);
        realtime fall_time;
        align(source, fraction);
        scan_en = 1'b0;
        fall_time = $realtime;
        if (select == 2'b00) begin
            #(QUIET);
            repeat (2) begin
                clk_cfg = 1'b1;
                #(CFG_PERIOD / 2.0);
                clk_cfg = 1'b0;
                #(CFG_PERIOD / 2.0);
            end
        end
        #(CAPTURE);
        align(source, fraction);
        scan_en = 1'b1;
        #(QUIET);
        check_capture(select, mark, fall_time, $realtime);
        mark = $realtime;
    endtask

    string   clock_name[2] = '{"clk_core", "clk_smp"};
    real     high_fraction[3] = '{0.05, 0.25, 0.45};
    real     low_fraction[3] = '{0.55, 0.75, 0.95};
    int      scenarios = 0;
    int      failed = 0;

    task automatic scenario(logic [1:0] select, int source, bit high_phase);
        int      errors_before;
        int      faults_before;
        string   name;
        errors_before = errors;
        faults_before = monitor_faults();
        name = $sformatf("test_dom_sel %b, scan_en falls with %s %s", select, clock_name[source],
                         high_phase ? "high" : "low");
        test_dom_sel = select;
        for (int pattern = 0; pattern < 3; pattern++) begin
            shift();
            capture(select, source, high_phase ? high_fraction[pattern] : low_fraction[pattern]);
        end
        shift();
        scenarios++;
        if (errors == errors_before && monitor_faults() == faults_before) begin
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    // In func mode every output repeats its functional clock.
    task automatic functional();
        realtime from;
        realtime to;
        realtime out_rise[$];
        realtime out_fall[$];
        realtime source_rise[$];
        realtime source_fall[$];
        int      count;
        int      source_count;
        int      errors_before;
        int      faults_before;
        armed = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        fork
            repeat (8) begin
                clk_cfg = 1'b1;
                #(CFG_PERIOD / 2.0);
                clk_cfg = 1'b0;
                #(CFG_PERIOD / 2.0);
            end
        join_none
        #(4.0 * SMP_PERIOD);
        align(1, 0.75);
        armed = 1'b1;
        errors_before = errors;
        faults_before = monitor_faults();
        from = $realtime;
        #(5.0 * CFG_PERIOD);
        to = $realtime;
        u_core_monitor.pulses_between(from, to, count, out_rise, out_fall);
        u_core_source.pulses_between(from, to, source_count, source_rise, source_fall);
        expect_copy("clk_core_g in func", count, out_rise, out_fall, source_count, source_rise,
                    source_fall, "clk_core");
        u_smp_monitor.pulses_between(from, to, count, out_rise, out_fall);
        u_smp_source.pulses_between(from, to, source_count, source_rise, source_fall);
        expect_copy("clk_smp_g in func", count, out_rise, out_fall, source_count, source_rise,
                    source_fall, "clk_smp");
        u_cfg_monitor.pulses_between(from, to, count, out_rise, out_fall);
        u_cfg_source.pulses_between(from, to, source_count, source_rise, source_fall);
        expect_copy("clk_cfg_g in func", count, out_rise, out_fall, source_count, source_rise,
                    source_fall, "clk_cfg");
        scenarios++;
        if (errors == errors_before && monitor_faults() == faults_before) begin
            $display("PASS func mode, every output follows its clock");
        end else begin
            failed++;
            $display("FAIL func mode, every output follows its clock");
        end
    endtask

    // -------------------------------------------------------------
    // Scenarios
    // -------------------------------------------------------------

    initial begin
        // scan_en holds both controllers in reset from the start, so the
        // monitors start ahead of the first shift.
        #(QUIET);
        armed = 1'b1;
        mark = $realtime;

        for (int phase = 1; phase >= 0; phase--) begin
            scenario(2'b01, 0, phase);
            scenario(2'b10, 1, phase);
            scenario(2'b00, 0, phase);
            scenario(2'b00, 1, phase);
            scenario(2'b11, 0, phase);
            scenario(2'b11, 1, phase);
        end

        functional();

        if (failed == 0) begin
            $display("OCC NETLIST PASS, %0d scenarios", scenarios);
            $finish;
        end else begin
            $display("OCC NETLIST FAIL, %0d of %0d scenarios", failed, scenarios);
            $fatal(1, "controller scenarios failed");
        end
    end

endmodule
