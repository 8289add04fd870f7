// =============================================================
// occ_timed_tb.sv  Controller pulses on the routed, delay-annotated netlist
// =============================================================

`timescale 1ns / 1ps

module occ_timed_tb;

    // clk_core's period is that of the grade under test, given as
    // CORE_PERIOD_NS on the simulator's command line.
    localparam realtime CORE_PERIOD  = `CORE_PERIOD_NS;
    localparam realtime SMP_PERIOD   = 16.276;
    localparam realtime CFG_PERIOD   = 100.0;
    localparam realtime SCAN_PERIOD  = 50.0;

    // The tester keeps to the least that the protocol allows: scan_clk low
    // for one functional period around each scan_en edge, and scan_en low
    // for eight in capture, both in periods of clk_smp, the slower clock.
    localparam realtime INPUT_DELAY  = 10.0;
    localparam realtime QUIET        = SMP_PERIOD;
    localparam realtime CAPTURE      = 8.0 * SMP_PERIOD;
    localparam int      SHIFT_CLOCKS = 4;

    // A high or low time passes within 3% of its source clock's period of
    // half that period, the setup uncertainty that the constraints reserve.
    // The routed tree's unequal rise and fall delays use part of it.
    localparam real     UNCERTAINTY  = 0.03;

    // -------------------------------------------------------------
    // Design
    // -------------------------------------------------------------

    logic       clk_core = 1'b0;
    logic       clk_smp = 1'b0;
    logic       clk_cfg = 1'b0;
    logic       scan_clk = 1'b0;
    logic       scan_en = 1'b1;
    logic [1:0] test_dom_sel = 2'b00;
    logic [7:0] scan_in = 8'h00;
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
        .test_mode      (1'b1),
        .test_dom_sel   (test_dom_sel),
        .scan_en        (scan_en),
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

    // controller outputs
    wire core_out = dut.\u_occ_core.u_mux.u_cell .X;
    wire smp_out  = dut.\u_occ_smp.u_mux.u_cell .X;
    wire cfg_out  = dut.\u_cfg_clk_mux.u_cell .X;

    // latest sink of each domain and first synchronizer flop of each
    // controller
    `include "occ_probes.svh"

    // -------------------------------------------------------------
    // Clocks and monitors
    // -------------------------------------------------------------

    // Edges fall on whole multiples of the half period, without the
    // rounding of each half period to the time precision adding up, so
    // that the tester can place scan_en against them.
    realtime core_edge = 0.0;
    realtime smp_edge = 0.0;

    always begin
        core_edge += CORE_PERIOD / 2.0;
        #(core_edge - $realtime);
        clk_core = !clk_core;
    end

    always begin
        smp_edge += SMP_PERIOD / 2.0;
        #(smp_edge - $realtime);
        clk_smp = !clk_smp;
    end

    bit armed = 1'b0;

    clock_monitor #(.NAME("clk_core_g"), .MIN_WIDTH(CORE_PERIOD * (0.5 - UNCERTAINTY))) u_core_out (
        .clock (core_out),
        .armed (armed)
    );

    clock_monitor #(.NAME("core sink"), .MIN_WIDTH(CORE_PERIOD * (0.5 - UNCERTAINTY))) u_core_sink (
        .clock (core_sink),
        .armed (armed)
    );

    clock_monitor #(.NAME("clk_smp_g"), .MIN_WIDTH(SMP_PERIOD * (0.5 - UNCERTAINTY))) u_smp_out (
        .clock (smp_out),
        .armed (armed)
    );

    clock_monitor #(.NAME("sample sink"), .MIN_WIDTH(SMP_PERIOD * (0.5 - UNCERTAINTY))) u_smp_sink (
        .clock (sample_sink),
        .armed (armed)
    );

    clock_monitor #(.NAME("clk_cfg_g"), .MIN_WIDTH(SCAN_PERIOD * (0.5 - UNCERTAINTY))) u_cfg_out (
        .clock (cfg_out),
        .armed (armed)
    );

    clock_monitor #(.NAME("cfg sink"), .MIN_WIDTH(SCAN_PERIOD * (0.5 - UNCERTAINTY))) u_cfg_sink (
        .clock (cfg_sink),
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

    // clock and reset release at each first synchronizer flop
    clock_monitor #(.NAME("core synchronizer clock")) u_core_sync_clock (
        .clock (core_sync_clock),
        .armed (armed)
    );

    clock_monitor #(.NAME("core synchronizer release")) u_core_sync_release (
        .clock (core_sync_release),
        .armed (armed)
    );

    clock_monitor #(.NAME("sample synchronizer clock")) u_smp_sync_clock (
        .clock (sample_sync_clock),
        .armed (armed)
    );

    clock_monitor #(.NAME("sample synchronizer release")) u_smp_sync_release (
        .clock (sample_sync_release),
        .armed (armed)
    );

    // -------------------------------------------------------------
    // Measurement points
    // -------------------------------------------------------------

    localparam int POINTS = 6;
    localparam int SHIFT = 0;
    localparam int CAPTURED = 1;

    // points 0-1 core, 2-3 sample, 4-5 cfg
    string point_name[POINTS];
    int    point_domain[POINTS] = '{0, 0, 1, 1, 2, 2};

    initial begin
        point_name[0] = "clk_core_g";
        point_name[1] = "core sink";
        point_name[2] = "clk_smp_g";
        point_name[3] = "sample sink";
        point_name[4] = "clk_cfg_g";
        point_name[5] = "cfg sink";
    end

    task automatic point_pulses(int point, realtime from, realtime to, output int count,
                                output realtime rises[$], output realtime falls[$]);
        case (point)
            0: u_core_out.pulses_between(from, to, count, rises, falls);
            1: u_core_sink.pulses_between(from, to, count, rises, falls);
            2: u_smp_out.pulses_between(from, to, count, rises, falls);
            3: u_smp_sink.pulses_between(from, to, count, rises, falls);
            4: u_cfg_out.pulses_between(from, to, count, rises, falls);
            default: u_cfg_sink.pulses_between(from, to, count, rises, falls);
        endcase
    endtask

    task automatic domain_source(int domain, realtime from, realtime to, output int count,
                                 output realtime rises[$], output realtime falls[$]);
        case (domain)
            0: u_core_source.pulses_between(from, to, count, rises, falls);
            1: u_smp_source.pulses_between(from, to, count, rises, falls);
            default: u_cfg_source.pulses_between(from, to, count, rises, falls);
        endcase
    endtask

    task automatic synchronizer(int domain, realtime from, realtime to, output int count,
                                output realtime rises[$], output realtime falls[$]);
        if (domain == 0)
            u_core_sync_clock.pulses_between(from, to, count, rises, falls);
        else
            u_smp_sync_clock.pulses_between(from, to, count, rises, falls);
    endtask

    task automatic release_time(int domain, realtime from, realtime to, output realtime found);
        realtime rises[$];
        realtime falls[$];
        int      count;
        if (domain == 0)
            u_core_sync_release.pulses_between(from, to, count, rises, falls);
        else
            u_smp_sync_release.pulses_between(from, to, count, rises, falls);
        found = count == 1 ? rises[0] : -1.0;
    endtask

    function automatic int monitor_faults();
        return u_core_out.faults + u_core_sink.faults + u_smp_out.faults + u_smp_sink.faults +
               u_cfg_out.faults + u_cfg_sink.faults;
    endfunction

    // -------------------------------------------------------------
    // Figures
    // -------------------------------------------------------------

    int      pulses[POINTS][2];
    int      fired_at[2][5];
    string   fired_note = "";
    realtime high_min[POINTS][2];
    realtime high_max[POINTS][2];
    realtime low_min[POINTS][2];
    realtime low_max[POINTS][2];
    realtime rise_delay_min[POINTS][2];
    realtime rise_delay_max[POINTS][2];
    realtime fall_delay_min[POINTS][2];
    realtime fall_delay_max[POINTS][2];

    initial begin
        for (int p = 0; p < POINTS; p++) begin
            for (int k = 0; k < 2; k++) begin
                pulses[p][k] = 0;
                high_min[p][k] = 1.0e9;
                high_max[p][k] = -1.0;
                low_min[p][k] = 1.0e9;
                low_max[p][k] = -1.0;
                rise_delay_min[p][k] = 1.0e9;
                rise_delay_max[p][k] = -1.0;
                fall_delay_min[p][k] = 1.0e9;
                fall_delay_max[p][k] = -1.0;
            end
        end
    end

    function automatic void record(int point, int kind, realtime high, realtime low,
                                   realtime rise_delay, realtime fall_delay);
        if (high >= 0.0) begin
            pulses[point][kind]++;
            if (high < high_min[point][kind]) high_min[point][kind] = high;
            if (high > high_max[point][kind]) high_max[point][kind] = high;
        end
        if (low >= 0.0) begin
            if (low < low_min[point][kind]) low_min[point][kind] = low;
            if (low > low_max[point][kind]) low_max[point][kind] = low;
        end
        if (rise_delay >= 0.0) begin
            if (rise_delay < rise_delay_min[point][kind]) rise_delay_min[point][kind] = rise_delay;
            if (rise_delay > rise_delay_max[point][kind]) rise_delay_max[point][kind] = rise_delay;
            if (fall_delay < fall_delay_min[point][kind]) fall_delay_min[point][kind] = fall_delay;
            if (fall_delay > fall_delay_max[point][kind]) fall_delay_max[point][kind] = fall_delay;
        end
    endfunction

    // -------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------

    int errors = 0;

    function automatic void error(string text);
        errors++;
        $display("- %0.3f ns: %s", $realtime, text);
    endfunction

    function automatic bit in_tolerance(realtime value, realtime period);
        return value >= period * (0.5 - UNCERTAINTY) && value <= period * (0.5 + UNCERTAINTY);
    endfunction

    // The pulses of a window at one point, each matched to the latest
    // source rise ahead of it: expected count, high and low times within
    // the tolerance of the source's half period, and the source edges
    // that they repeat.
    task automatic check_window(int point, int kind, string window, realtime from, realtime to,
                                int expected, realtime period, input realtime source_rise[$],
                                input realtime source_fall[$], output int first_edge);
        realtime rises[$];
        realtime falls[$];
        int      count;
        int      edge_index;
        realtime rise_delay;
        realtime fall_delay;
        realtime low;
        first_edge = -1;
        point_pulses(point, from, to, count, rises, falls);
        if (count != expected)
            error($sformatf("%s gave %0d pulses in %s, not %0d", point_name[point], count, window,
                            expected));
        for (int i = 0; i < count; i++) begin
            edge_index = -1;
            for (int j = 0; j < source_rise.size(); j++) begin
                if (source_rise[j] <= rises[i])
                    edge_index = j;
            end
            rise_delay = -1.0;
            fall_delay = -1.0;
            if (edge_index >= 0) begin
                rise_delay = rises[i] - source_rise[edge_index];
                fall_delay = falls[i] - source_fall[edge_index];
            end
            if (i == 0)
                first_edge = edge_index;
            low = i > 0 ? rises[i] - falls[i - 1] : -1.0;
            if (falls[i] < 0.0) begin
                error($sformatf("%s pulse at %0.3f ns in %s does not end", point_name[point],
                                rises[i], window));
                continue;
            end
            record(point, kind, falls[i] - rises[i], low, rise_delay, fall_delay);
            if (!in_tolerance(falls[i] - rises[i], period))
                error($sformatf("%s pulse at %0.3f ns in %s is %0.3f ns high, not %0.3f ns",
                                point_name[point], rises[i], window, falls[i] - rises[i],
                                period / 2.0));
            if (i > 0 && !in_tolerance(low, period))
                error($sformatf("%s is low for %0.3f ns at %0.3f ns in %s, not %0.3f ns",
                                point_name[point], low, falls[i - 1], window, period / 2.0));
            if (i > 0 && edge_index != first_edge + i)
                error($sformatf("%s pulse at %0.3f ns in %s does not follow the next source edge",
                                point_name[point], rises[i], window));
        end
    endtask

    task automatic check_shift(realtime from, realtime to);
        realtime scan_rise[$];
        realtime scan_fall[$];
        int      scan_count;
        int      first_edge;
        u_scan_source.pulses_between(from, to, scan_count, scan_rise, scan_fall);
        if (scan_count != SHIFT_CLOCKS)
            error($sformatf("bench gave %0d scan_clk pulses", scan_count));
        for (int point = 0; point < POINTS; point++)
            check_window(point, SHIFT, "shift", from, to, SHIFT_CLOCKS, SCAN_PERIOD,
                         scan_rise, scan_fall, first_edge);
    endtask

    // The selected controller fires at the 3rd or 4th rising edge at its
    // first synchronizer flop after the release of that flop's reset, and
    // on the next one. At the pins the count can differ, because the flop
    // sees the clock and scan_en later than the pins and by different
    // delays.
    task automatic check_fired(int point, int domain, realtime from, realtime to,
                               realtime pin_edge);
        realtime sync_rise[$];
        realtime sync_fall[$];
        realtime reset_end;
        int      count;
        int      edges;
        release_time(domain, from, to, reset_end);
        if (reset_end < 0.0) begin
            error($sformatf("%s: no single synchronizer release in the capture",
                            point_name[point]));
            return;
        end
        synchronizer(domain, reset_end, to, count, sync_rise, sync_fall);
        edges = 0;
        foreach (sync_rise[i]) begin
            if (sync_rise[i] < pin_edge)
                edges++;
        end
        // the pin edge itself, at the flop
        edges++;
        if (edges != 3 && edges != 4)
            error($sformatf("%s fired at rising edge %0d after its synchronizer left reset at %0.3f ns, not the 3rd or 4th",
                            point_name[point], edges, reset_end));
    endtask

    task automatic check_capture(logic [1:0] select, realtime fall_time, realtime from,
                                 realtime to);
        realtime source_rise[$];
        realtime source_fall[$];
        int      source_count;
        int      expected;
        int      first_edge;
        int      domain;
        realtime period;
        string   window;
        window = $sformatf("capture %b", select);
        fired_note = "";
        for (int point = 0; point < POINTS; point++) begin
            domain = point_domain[point];
            domain_source(domain, fall_time, to, source_count, source_rise, source_fall);
            expected = (domain == 0 && select == 2'b01) || (domain == 1 && select == 2'b10) ||
                       (domain == 2 && select == 2'b00) ? 2 : 0;
            period = domain == 0 ? CORE_PERIOD : domain == 1 ? SMP_PERIOD : CFG_PERIOD;
            check_window(point, CAPTURED, window, from, to, expected, period, source_rise,
                         source_fall, first_edge);
            if (expected == 2 && (point == 0 || point == 2) && first_edge >= 0) begin
                check_fired(point, domain, from, to, source_rise[first_edge]);
                if (first_edge < 5)
                    fired_at[domain][first_edge]++;
                fired_note = $sformatf(", first pulse at pin edge %0d", first_edge + 1);
            end
        end
    endtask

    // -------------------------------------------------------------
    // Tester
    // -------------------------------------------------------------

    realtime mark = 0.0;

    // Each scan_in word changes INPUT_DELAY after a falling scan_clk edge
    // and holds until the same time after the next one. The task returns
    // at the last falling edge.
    task automatic shift();
        for (int i = 0; i < SHIFT_CLOCKS; i++) begin
            scan_clk = 1'b1;
            #(SCAN_PERIOD / 2.0);
            scan_clk = 1'b0;
            fork
                #(INPUT_DELAY) scan_in = $urandom;
            join_none
            if (i < SHIFT_CLOCKS - 1)
                #(SCAN_PERIOD / 2.0);
        end
    endtask

    // next rising edge of a functional clock at or after a time
    function automatic realtime next_rise(int source, realtime after);
        realtime period;
        realtime edge_time;
        period = source == 0 ? CORE_PERIOD : SMP_PERIOD;
        edge_time = period / 2.0;
        while (edge_time < after)
            edge_time += period;
        return edge_time;
    endfunction

    // One pattern: shift, scan_en falls at a given phase of the reference
    // clock, capture, and scan_en rises at another phase. scan_clk stops
    // exactly QUIET ahead of the fall and starts again no sooner than QUIET
    // after the rise.
    task automatic pattern(logic [1:0] select, int source, real fall_phase, real rise_phase);
        realtime shift_time;
        realtime fall_time;
        realtime rise_time;
        realtime period;
        period = source == 0 ? CORE_PERIOD : SMP_PERIOD;
        test_dom_sel = select;
        shift_time = (SHIFT_CLOCKS - 0.5) * SCAN_PERIOD + QUIET;
        fall_time = next_rise(source, $realtime + shift_time) + fall_phase * period;
        #(fall_time - shift_time - $realtime);
        shift();
        #(fall_time - $realtime);
        scan_en = 1'b0;
        check_shift(mark, fall_time);

        // In a capture of neither controller the ring takes tester
        // pulses of clk_cfg.
        if (select == 2'b00) begin
            #(QUIET);
            repeat (2) begin
                clk_cfg = 1'b1;
                #(CFG_PERIOD / 2.0);
                clk_cfg = 1'b0;
                #(CFG_PERIOD / 2.0);
            end
        end
        rise_time = next_rise(source, fall_time + CAPTURE) + rise_phase * period;
        if (select == 2'b00 && rise_time < $realtime + QUIET)
            rise_time = next_rise(source, $realtime + QUIET) + rise_phase * period;
        #(rise_time - $realtime);
        scan_en = 1'b1;
        #(QUIET);
        check_capture(select, fall_time, fall_time, $realtime);
        mark = $realtime;
    endtask

    string clock_name[2] = '{"clk_core", "clk_smp"};
    int    patterns = 0;
    int    failed = 0;

    // scan_en falls at eight phases over the period, and in steps of 1% of
    // the period within 10% of the rising edge, where the synchronizer
    // takes the fall at one edge or the next
    real   phases[$];

    initial begin
        for (int i = 0; i < 8; i++)
            phases.push_back((i + 0.5) / 8.0);
        for (int i = -10; i < 10; i++)
            phases.push_back(i < 0 ? 1.0 + (i + 0.5) / 100.0 : (i + 0.5) / 100.0);
    end

    task automatic scenario(logic [1:0] select, int source);
        int    errors_before;
        int    faults_before;
        real   fall_phase;
        real   rise_phase;
        foreach (phases[phase]) begin
            errors_before = errors;
            faults_before = monitor_faults();
            fall_phase = phases[phase];
            rise_phase = 1.0 - fall_phase;
            pattern(select, source, fall_phase, rise_phase);
            patterns++;
            if (errors == errors_before && monitor_faults() == faults_before) begin
                $display("PASS test_dom_sel %b, scan_en falls at %0.3f and rises at %0.3f of %s%s",
                         select, fall_phase, rise_phase, clock_name[source], fired_note);
            end else begin
                failed++;
                $display("FAIL test_dom_sel %b, scan_en falls at %0.3f and rises at %0.3f of %s%s",
                         select, fall_phase, rise_phase, clock_name[source], fired_note);
            end
        end
    endtask

    // -------------------------------------------------------------
    // Run
    // -------------------------------------------------------------

    string kind_name[2] = '{"shift", "capture"};

    function automatic string pad(string text, int width);
        string padded;
        padded = text;
        while (padded.len() < width)
            padded = {padded, " "};
        return padded;
    endfunction

    initial begin
        // scan_en holds both controllers in reset from the start.
        #(QUIET);
        armed = 1'b1;
        mark = $realtime;

        scenario(2'b01, 0);
        scenario(2'b10, 1);
        scenario(2'b00, 0);
        scenario(2'b00, 1);
        scenario(2'b11, 0);
        scenario(2'b11, 1);

        // closing shift, back from the last capture
        begin
            int errors_before;
            int faults_before;
            errors_before = errors;
            faults_before = monitor_faults();
            shift();
            #(QUIET);
            check_shift(mark, $realtime);
            if (errors == errors_before && monitor_faults() == faults_before)
                $display("PASS shift after the last capture");
            else begin
                failed++;
                $display("FAIL shift after the last capture");
            end
        end

        $display("core sink   %s, latest by the clock tree report at %0.3f ns", core_sink_name,
                 core_sink_latency);
        $display("sample sink %s, latest by the clock tree report at %0.3f ns", sample_sink_name,
                 sample_sink_latency);
        $display("cfg sink    %s, latest by the clock tree report at %0.3f ns", cfg_sink_name,
                 cfg_sink_latency);
        for (int d = 0; d < 2; d++)
            $display("%s fired at rising edge 1, 2, 3, 4, 5 at the pin after scan_en fell in %0d, %0d, %0d, %0d, %0d captures",
                     point_name[2 * d], fired_at[d][0], fired_at[d][1], fired_at[d][2],
                     fired_at[d][3], fired_at[d][4]);
        $display("%s %s %6s %15s %15s %13s %13s", pad("point", 12), pad("window", 7), "pulses",
                 "high ns", "low ns", "rise delay ns", "fall delay ns");
        for (int p = 0; p < POINTS; p++) begin
            for (int k = 0; k < 2; k++) begin
                if (pulses[p][k] == 0)
                    $display("%s %s %6d", pad(point_name[p], 12), pad(kind_name[k], 7), 0);
                else
                    $display("%s %s %6d %7.3f-%7.3f %7.3f-%7.3f %6.3f-%6.3f %6.3f-%6.3f",
                             pad(point_name[p], 12), pad(kind_name[k], 7), pulses[p][k],
                             high_min[p][k], high_max[p][k], low_min[p][k], low_max[p][k],
                             rise_delay_min[p][k], rise_delay_max[p][k],
                             fall_delay_min[p][k], fall_delay_max[p][k]);
            end
        end

        if (failed == 0 && errors == 0 && monitor_faults() == 0) begin
            $display("OCC TIMED PASS, %0d patterns", patterns);
            $finish;
        end else begin
            $display("OCC TIMED FAIL, %0d of %0d patterns", failed, patterns);
            $fatal(1, "controller patterns failed");
        end
    end

endmodule
