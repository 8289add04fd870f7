// =============================================================
// tsunami_lct_occ_tb.sv  Shift and capture clocks of the OCCs
// =============================================================

`timescale 1ns/1ps

module tsunami_lct_occ_tb;

  import lct_bench_pkg::*;

  // ===========================================================
  // Ports
  // ===========================================================

  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        scan_clk = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_smp_n = 1'b1;
  logic        rst_cfg_n = 1'b1;
  logic        test_mode = 1'b0;
  logic [1:0]  test_dom_sel = 2'b00;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;
  logic [11:0] rx_i = 12'h000;
  logic [11:0] rx_q = 12'h000;
  logic [11:0] cp_i = 12'h000;
  logic [11:0] cp_q = 12'h000;
  logic        smp_valid = 1'b0;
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
  logic        cfg_sdi = 1'b0;
  logic        cfg_shift = 1'b0;
  logic        cfg_update = 1'b0;
  logic        cfg_capture = 1'b0;
  wire         cfg_sdo;

  tsunami_lct dut (
    .clk_core       (clk_core),
    .clk_smp        (clk_smp),
    .clk_cfg        (clk_cfg),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_smp_n      (rst_smp_n),
    .rst_cfg_n      (rst_cfg_n),
    .test_mode      (test_mode),
    .test_dom_sel   (test_dom_sel),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rx_i           (rx_i),
    .rx_q           (rx_q),
    .cp_i           (cp_i),
    .cp_q           (cp_q),
    .smp_valid      (smp_valid),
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
    .cfg_sdi        (cfg_sdi),
    .cfg_shift      (cfg_shift),
    .cfg_update     (cfg_update),
    .cfg_capture    (cfg_capture),
    .cfg_sdo        (cfg_sdo)
  );

  // ===========================================================
  // Settings and failures
  // ===========================================================

  localparam real PERIOD_SMP_NS  = 16.276;
  localparam real PERIOD_CFG_NS  = 100.0;
  localparam real PERIOD_SCAN_NS = 50.0;
  localparam int  SLOT_CYCLES    = 16;

  int unsigned seed = 1;
  real         period_core_ns = 12.195;
  bit          clocks_ready = 1'b0;
  bit          cfg_clock_on = 1'b1;
  bit          reset_seen = 1'b0;
  bench_random rng;

  int    error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (first_error == "")
      first_error = message;
    if (error_count <= 12)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.3f ns: %s", $realtime, message);
  endfunction

  // ===========================================================
  // Clocks
  // ===========================================================

  realtime core_phase;
  realtime smp_phase;

  initial begin : core_clock
    wait (clocks_ready);
    #(core_phase);
    forever begin
      clk_core = 1'b1;
      #(period_core_ns / 2.0);
      clk_core = 1'b0;
      #(period_core_ns / 2.0);
    end
  end

  // smp_valid in every cycle, so each domain cycle of the sample
  // phase takes a sample
  initial begin : smp_clock
    wait (clocks_ready);
    #(smp_phase);
    forever begin
      clk_smp = 1'b1;
      #(1.0);
      smp_valid = 1'b1;
      rx_i = 12'(rng.next());
      rx_q = 12'(rng.next());
      cp_i = 12'(rng.next());
      cp_q = 12'(rng.next());
      #(PERIOD_SMP_NS / 2.0 - 1.0);
      clk_smp = 1'b0;
      #(PERIOD_SMP_NS / 2.0);
    end
  end

  // The tester gives clk_cfg no pulse in shift and capture.
  initial begin : cfg_clock
    wait (clocks_ready);
    forever begin
      if (cfg_clock_on)
        clk_cfg = 1'b1;
      #(PERIOD_CFG_NS / 2.0);
      clk_cfg = 1'b0;
      #(PERIOD_CFG_NS / 2.0);
    end
  end

  // ===========================================================
  // Domain cycles
  // ===========================================================

  // Edges that each domain must see: the functional clock in func
  // mode, scan_clk in shift, and in capture the 3rd and 4th edges of
  // the selected domain's clock after scan_en falls.
  int core_cycles = 0;
  int smp_cycles = 0;
  int core_capture_edges = 0;
  int smp_capture_edges = 0;
  bit capture_open = 1'b0;

  // PSS outputs and residues, in domain cycles
  int last_pss_cycle = -1;
  int pss_outputs = 0;
  int last_residue_cycle = -1;
  int residues = 0;
  int intervals_checked = 0;

  task automatic sample_core();
    #(2.0);
    if (!reset_seen || !rst_core_n || !rst_smp_n) begin
      last_pss_cycle = -1;
      return;
    end
    if (sts_corr_valid === 1'b1 && sts_corr_xcorr === 1'b0) begin
      if (last_pss_cycle >= 0 && (core_cycles - last_pss_cycle) % SLOT_CYCLES != 0)
        fail($sformatf("PSS outputs %0d clk_core domain cycles apart, not a multiple of the %0d-cycle slot",
                       core_cycles - last_pss_cycle, SLOT_CYCLES));
      else if (last_pss_cycle >= 0)
        intervals_checked++;
      last_pss_cycle = core_cycles;
      pss_outputs++;
    end
    if (sts_corr_valid !== 1'b0 && sts_corr_valid !== 1'b1)
      fail("sts_corr_valid unknown");
  endtask

  task automatic sample_smp();
    #(2.0);
    if (!reset_seen || !rst_core_n || !rst_smp_n) begin
      last_residue_cycle = -1;
      return;
    end
    if (res_valid === 1'b1) begin
      if (last_residue_cycle >= 0 && smp_cycles - last_residue_cycle != 2)
        fail($sformatf("residues %0d clk_smp domain cycles apart, expected 2", smp_cycles - last_residue_cycle));
      last_residue_cycle = smp_cycles;
      residues++;
    end
    if (res_valid !== 1'b0 && res_valid !== 1'b1)
      fail("res_valid unknown");
  endtask

  always @(posedge clk_core) begin
    bit counted;
    counted = 1'b0;
    if (!test_mode)
      counted = 1'b1;
    else if (capture_open) begin
      core_capture_edges++;
      counted = (test_dom_sel == 2'b01) && (core_capture_edges == 3 || core_capture_edges == 4);
    end
    if (counted) begin
      core_cycles++;
      sample_core();
    end
  end

  always @(posedge clk_smp) begin
    bit counted;
    counted = 1'b0;
    if (!test_mode)
      counted = 1'b1;
    else if (capture_open) begin
      smp_capture_edges++;
      counted = (test_dom_sel == 2'b10) && (smp_capture_edges == 3 || smp_capture_edges == 4);
    end
    if (counted) begin
      smp_cycles++;
      sample_smp();
    end
  end

  always @(posedge scan_clk) begin
    if (test_mode && scan_en) begin
      core_cycles++;
      smp_cycles++;
      fork
        sample_core();
        sample_smp();
      join
    end
  end

  // ===========================================================
  // Register ring
  // ===========================================================

  task automatic ring_cycle(input bit sdi, input bit shift, input bit update, input bit capture);
    @(negedge clk_cfg);
    cfg_sdi = sdi;
    cfg_shift = shift;
    cfg_update = update;
    cfg_capture = capture;
  endtask

  task automatic ring_write(input ring_config value);
    bit [127:0] bits;
    bits = value.pack();
    for (int i = 0; i < 128; i++)
      ring_cycle(bits[i], 1'b1, 1'b0, 1'b0);
    ring_cycle(1'b0, 1'b0, 1'b1, 1'b0);
    ring_cycle(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  // ===========================================================
  // Test mode
  // ===========================================================

  // Mode pins change 1 ns after a falling edge of clk_core, where no
  // edge of the counted clocks is near.
  task automatic at_core_low();
    @(negedge clk_core);
    #(1.0);
    while (clk_smp_near()) begin
      @(negedge clk_core);
      #(1.0);
    end
  endtask

  function automatic bit clk_smp_near();
    realtime into;
    into = $realtime - smp_phase;
    into = into - PERIOD_SMP_NS * $floor(into / PERIOD_SMP_NS);
    return into < 1.5 || into > PERIOD_SMP_NS - 1.5;
  endfunction

  task automatic shift(input int pulses);
    at_core_low();
    scan_en = 1'b1;
    #(PERIOD_SMP_NS + 4.0);
    repeat (pulses) begin
      scan_clk = 1'b1;
      #(PERIOD_SCAN_NS / 2.0);
      scan_clk = 1'b0;
      #(PERIOD_SCAN_NS / 2.0);
    end
    #(PERIOD_SMP_NS + 4.0);
  endtask

  task automatic capture(input bit [1:0] domain);
    test_dom_sel = domain;
    at_core_low();
    core_capture_edges = 0;
    smp_capture_edges = 0;
    capture_open = 1'b1;
    scan_en = 1'b0;
    repeat (12)
      @(posedge clk_smp);
    at_core_low();
    capture_open = 1'b0;
  endtask

  // One pattern set from func mode back to func mode. The domains
  // stop at test_mode, since no OCC has pulses left to give.
  task automatic patterns(input bit [1:0] domain[], input int pulses[]);
    int core_before;
    int pss_before;
    core_before = core_cycles;
    pss_before = pss_outputs;
    cfg_clock_on = 1'b0;
    test_dom_sel = 2'b00;
    at_core_low();
    test_mode = 1'b1;
    foreach (domain[j]) begin
      shift(pulses[j]);
      capture(domain[j]);
    end
    shift(pulses[domain.size()]);
    test_dom_sel = 2'b00;
    at_core_low();
    scan_en = 1'b0;
    #(PERIOD_SMP_NS + 4.0);
    at_core_low();
    test_mode = 1'b0;
    test_dom_sel = 2'b00;
    cfg_clock_on = 1'b1;
    note($sformatf("test mode: %0d clk_core domain cycles counted", core_cycles - core_before));

    // an output on each side of the set
    wait_core(8 * SLOT_CYCLES);
    if (pss_outputs < pss_before + 2)
      fail("no PSS output after the pattern set");
  endtask

  task automatic wait_core(input int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  // ===========================================================
  // Main
  // ===========================================================

  initial begin : main
    ring_config value;
    realtime limit;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_core_ns));
    rng = new(seed);
    core_phase = real'(rng.range(0, 12000)) / 1000.0;
    smp_phase = real'(rng.range(0, 16000)) / 1000.0;
    clocks_ready = 1'b1;
    note($sformatf("OCC bench seed %0d, clk_core %0.3f ns", seed, period_core_ns));

    // resets, then a search that never finds a candidate
    #(3.0 * PERIOD_CFG_NS);
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    rst_cfg_n = 1'b0;
    reset_seen = 1'b1;
    #(700.0);
    rst_cfg_n = 1'b1;
    repeat (3)
      @(posedge clk_cfg);
    value = new();
    value.search_en = 1;
    value.ssb_period = 1024;
    value.pss_threshold = 8191;
    ring_write(value);
    #(300.0);
    rst_smp_n = 1'b1;
    rst_core_n = 1'b1;

    // first window ready after about 140 history samples
    limit = $realtime + 60000.0;
    while (pss_outputs < 4 && $realtime < limit)
      wait_core(SLOT_CYCLES);
    if (pss_outputs < 4)
      fail("no PSS outputs before the patterns");

    patterns('{2'b01}, '{5, 0});
    patterns('{2'b10}, '{3, 0});
    patterns('{2'b00}, '{7, 0});
    patterns('{2'b11}, '{6, 0});
    patterns('{2'b01, 2'b01, 2'b10}, '{4, 9, 2, 1});
    patterns('{2'b01}, '{0, 0});

    wait_core(4 * SLOT_CYCLES);
    if (intervals_checked < 20)
      fail($sformatf("only %0d PSS intervals checked", intervals_checked));
    if (residues < 1000)
      fail($sformatf("only %0d residues", residues));
    note($sformatf("%0d PSS outputs, %0d intervals, %0d residues", pss_outputs, intervals_checked, residues));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  end

  initial begin : watchdog
    #(2.0e6);
    fail("watchdog");
    $display("BENCH FAIL %s", first_error);
    $finish;
  end

endmodule
