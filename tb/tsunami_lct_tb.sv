// =============================================================
// tsunami_lct_tb.sv  Self-checking top-level testbench
// =============================================================

`timescale 1ns/1ps

module tsunami_lct_tb;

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
  // Run settings
  // ===========================================================

  localparam real     PERIOD_SMP_NS  = 16.276;
  localparam real     PERIOD_CFG_NS  = 100.0;
  localparam real     PERIOD_SCAN_NS = 50.0;
  localparam realtime RELOAD_NS      = 1200.0;
  localparam int      HISTORY_MAX    = 131072;
  localparam int      FRAME          = 76800;
  localparam real     WORD_NS        = 16.0 * PERIOD_SMP_NS;

  // A reload after a reset takes at most RELOAD_NS, but the delivery of
  // an update has no stated bound, so updates are given this long.
  localparam realtime SETTLE_NS      = 2500.0;

  string        test_name = "workload";
  int unsigned  seed = 1;
  real          period_core_ns = 12.195;
  bit           clocks_ready = 1'b0;
  realtime      watchdog_ns = 2.0e6;

  // Processes that sleep until a flag of the bench changes share this
  // event and test their flag again whenever it fires. The simulator
  // pays for each event and each waited expression at every time step.
  event         bench_wake;

  bench_random  rng;
  pss_reference pss;

  // ===========================================================
  // Failures and figures
  // ===========================================================

  string phase_name = "";
  bit    stopped_early = 1'b0;
  int    error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (first_error == "")
      first_error = message;
    if (error_count <= 12)
      $display("ERROR %0.3f ns: %s [%s]", $realtime, message, phase_name);
  endfunction

  function automatic void phase(string name);
    phase_name = name;
    $display("NOTE  %0.3f ns: phase %s", $realtime, name);
  endfunction

  function automatic void note(string message);
    $display("NOTE  %0.3f ns: %s", $realtime, message);
  endfunction

  // ===========================================================
  // Clocks
  // ===========================================================

  realtime core_high;
  realtime core_low;
  realtime core_phase;
  realtime smp_phase;
  realtime cfg_phase;
  realtime scan_phase;

  function automatic void split_period(real period_ns, output realtime high, output realtime low);
    longint total_ps;
    total_ps = longint'(period_ns * 1000.0 + 0.5);
    high = realtime'(total_ps / 2) / 1000.0;
    low = realtime'(total_ps - total_ps / 2) / 1000.0;
  endfunction

  // a held clk_core stays low and restarts with a full high phase
  bit core_clock_held = 1'b0;

  initial begin : core_clock
    while (!clocks_ready)
      @(bench_wake);
    #(core_phase);
    forever begin
      while (core_clock_held)
        @(bench_wake);
      clk_core = 1'b1;
      #(core_high);
      clk_core = 1'b0;
      #(core_low);
    end
  end

  int      smp_edge = 0;
  int      smp_reset_edges = 0;
  realtime edge_time[256];

  // clk_smp and clk_cfg are asynchronous to clk_core. Their periods
  // alternate between two values a little above and below the stated one,
  // in blocks of cycles, so that their phase against clk_core keeps moving
  // at any clk_core period, also one that divides the stated period.
  localparam real SMP_WANDER_NS     = 0.004;
  localparam int  SMP_WANDER_CYCLES = 2048;
  localparam real CFG_WANDER_NS     = 0.25;
  localparam int  CFG_WANDER_CYCLES = 128;

  function automatic real wander(int cycle, int block, real step);
    return ((cycle / block) % 2 == 0) ? step : -step;
  endfunction

  // The sample pins change 1.0 ns after each rising edge, inside
  // their hold and setup budget, from this same process.
  initial begin : smp_clock
    realtime high;
    realtime low;
    while (!clocks_ready)
      @(bench_wake);
    #(smp_phase);
    forever begin
      split_period(PERIOD_SMP_NS + wander(smp_edge, SMP_WANDER_CYCLES, SMP_WANDER_NS), high, low);
      clk_smp = 1'b1;
      smp_edge = smp_edge + 1;
      edge_time[smp_edge & 255] = $realtime;
      smp_reset_edges = rst_smp_n ? smp_reset_edges + 1 : 0;
      #(1.0);
      drive_sample();
      #(high - 1.0);
      clk_smp = 1'b0;
      #(low);
    end
  end

  // the tester gives clk_cfg no pulse in shift and capture
  bit cfg_clock_held = 1'b0;

  int      cfg_edge = 0;
  realtime cfg_rise_time = 0.0;

  initial begin : cfg_clock
    realtime high;
    realtime low;
    while (!clocks_ready)
      @(bench_wake);
    #(cfg_phase);
    forever begin
      split_period(PERIOD_CFG_NS + wander(cfg_edge, CFG_WANDER_CYCLES, CFG_WANDER_NS), high, low);
      cfg_edge++;
      cfg_rise_time = $realtime;
      clk_cfg = !cfg_clock_held;
      #(high);
      clk_cfg = 1'b0;
      #(low);
    end
  end

  // scan_clk runs at its shift rate in the runs of resets and crossings,
  // where it must reach no register in func mode. It costs simulation
  // time in every run, so the others hold it low. In test mode the
  // patterns drive it.
  bit   scan_clock_free = 1'b1;

  initial begin : scan_clock
    while (!clocks_ready)
      @(bench_wake);
    #(scan_phase);
    forever begin
      while (!scan_clock_free)
        @(bench_wake);
      scan_clk = 1'b1;
      #(PERIOD_SCAN_NS / 2.0);
      scan_clk = 1'b0;
      #(PERIOD_SCAN_NS / 2.0);
    end
  end

  // ===========================================================
  // Sample source
  // ===========================================================

  // scene
  int  source_period = 1024;
  int  source_ssb_count = 0;
  int  source_ssb_offset[4];
  int  source_ssb_nid2[4];
  real source_ssb_amplitude[4];
  real source_ssb_alternate[4];
  real source_noise = 30.0;
  int  source_raster = 0;
  int  source_loop = 40;
  real source_copy_gain = 1.5;
  real source_copy_noise = 20.0;
  int  source_leak_lag = 3;
  real source_leak_i[3];
  real source_leak_q[3];
  real source_rx_scale = 1.0;
  int  source_rx_step = 0;
  bit  source_random = 1'b0;
  int  source_random_bits = 12;

  longint source_once_history = -1;
  int     source_once_nid2 = 0;
  real    source_once_amplitude = 0.0;
  int     source_copy_period = 0;

  longint source_index = 0;
  int     copy_ring_i[1024];
  int     copy_ring_q[1024];

  function automatic int clamp12(real value);
    int rounded;
    rounded = (value >= 0.0) ? int'($floor(value + 0.5)) : -int'($floor(-value + 0.5));
    if (rounded > 2047)
      return 2047;
    if (rounded < -2048)
      return -2048;
    return rounded;
  endfunction

  // deterministic noise of an index, -1 .. 1
  function automatic real index_noise(longint index, int lane);
    bit [63:0] h;
    h = 64'(index) * 64'h9e37_79b9_7f4a_7c15 ^ 64'(seed) * 64'hc2b2_ae3d_27d4_eb4f ^ 64'(lane) * 64'h1656_67b1_9e37_79f9;
    h ^= h >> 29;
    h *= 64'hbf58_476d_1ce4_e5b9;
    h ^= h >> 32;
    return (real'(h[31:0]) / 2147483648.0) - 1.0;
  endfunction

  function automatic void donor_at(longint index, output real d_i, output real d_q);
    longint history;
    longint position;
    longint burst;
    real a_i;
    real a_q;
    real angle;
    d_i = 0.0;
    d_q = 0.0;
    if (index < 0)
      return;
    history = index / 8;
    position = history % source_period;
    burst = history / source_period;
    a_i = source_noise * index_noise(index, 0);
    a_q = source_noise * index_noise(index, 1);
    for (int j = 0; j < source_ssb_count; j++) begin
      longint offset;
      real amplitude;
      // an SSB moved near the end of the period wraps into the next one
      offset = ((position - source_ssb_offset[j]) % source_period + source_period) % source_period;
      if (offset < 128) begin
        amplitude = (burst % 2 == 1) ? source_ssb_alternate[j] : source_ssb_amplitude[j];
        a_i += amplitude * pss.wave_i[source_ssb_nid2[j]][offset];
        a_q += amplitude * pss.wave_q[source_ssb_nid2[j]][offset];
      end
    end
    if (source_once_history >= 0 && history >= source_once_history &&
        history < source_once_history + 128) begin
      a_i += source_once_amplitude * pss.wave_i[source_once_nid2][history - source_once_history];
      a_q += source_once_amplitude * pss.wave_q[source_once_nid2][history - source_once_history];
    end
    angle = 2.0 * 3.14159265358979323846 * real'((index * source_raster) % 2048) / 2048.0;
    d_i = a_i * $cos(angle) - a_q * $sin(angle);
    d_q = a_i * $sin(angle) + a_q * $cos(angle);
  endfunction

  function automatic void next_sample(output int s_rx_i, output int s_rx_q,
                                      output int s_cp_i, output int s_cp_q);
    real d_i;
    real d_q;
    real l_i;
    real l_q;
    longint index;
    index = source_index;
    source_index++;
    if (source_random) begin
      s_rx_i = int'(rng.next() % (1 << source_random_bits)) - (1 << (source_random_bits - 1));
      s_rx_q = int'(rng.next() % (1 << source_random_bits)) - (1 << (source_random_bits - 1));
      s_cp_i = int'(rng.next() % (1 << source_random_bits)) - (1 << (source_random_bits - 1));
      s_cp_q = int'(rng.next() % (1 << source_random_bits)) - (1 << (source_random_bits - 1));
      copy_ring_i[index & 1023] = s_cp_i;
      copy_ring_q[index & 1023] = s_cp_q;
      return;
    end

    // copy: the donor after the repeater's loop, or a periodic one whose
    // cross-correlation repeats exactly and so ties
    if (source_copy_period > 0) begin
      longint folded;
      folded = index % (8 * source_copy_period);
      s_cp_i = clamp12(300.0 * index_noise(folded, 4));
      s_cp_q = clamp12(300.0 * index_noise(folded, 5));
    end else begin
      donor_at(index - 8 * source_loop, d_i, d_q);
      s_cp_i = clamp12(source_copy_gain * d_i + source_copy_noise * index_noise(index, 2));
      s_cp_q = clamp12(source_copy_gain * d_q + source_copy_noise * index_noise(index, 3));
    end
    copy_ring_i[index & 1023] = s_cp_i;
    copy_ring_q[index & 1023] = s_cp_q;

    // leakage of the copy into the receive path
    l_i = 0.0;
    l_q = 0.0;
    for (int j = 0; j < 3; j++) begin
      longint source;
      source = index - source_leak_lag - j;
      if (source >= 0 && source > index - 1000) begin
        real c_i;
        real c_q;
        c_i = real'(copy_ring_i[source & 1023]);
        c_q = real'(copy_ring_q[source & 1023]);
        l_i += source_leak_i[j] * c_i - source_leak_q[j] * c_q;
        l_q += source_leak_i[j] * c_q + source_leak_q[j] * c_i;
      end
    end
    donor_at(index, d_i, d_q);
    s_rx_i = clamp12(source_rx_scale * (d_i + l_i) + real'(source_rx_step));
    s_rx_q = clamp12(source_rx_scale * (d_q + l_q) - real'(source_rx_step));
  endfunction

  function automatic void quiet_scene();
    source_ssb_count = 0;
    source_noise = 30.0;
    source_raster = 0;
    source_loop = 40;
    source_copy_gain = 1.5;
    source_copy_noise = 20.0;
    source_leak_lag = 3;
    source_rx_scale = 1.0;
    source_rx_step = 0;
    source_random = 1'b0;
    for (int j = 0; j < 3; j++) begin
      source_leak_i[j] = 0.0;
      source_leak_q[j] = 0.0;
    end
  endfunction

  function automatic void add_ssb(int offset, int nid2, real amplitude, real alternate);
    source_ssb_offset[source_ssb_count] = offset;
    source_ssb_nid2[source_ssb_count] = nid2;
    source_ssb_amplitude[source_ssb_count] = amplitude;
    source_ssb_alternate[source_ssb_count] = alternate;
    source_ssb_count++;
  endfunction

  function automatic void set_leakage(int lag, real g0_i, real g0_q, real g1_i, real g1_q,
                                      real g2_i, real g2_q);
    source_leak_lag = lag;
    source_leak_i[0] = g0_i;
    source_leak_q[0] = g0_q;
    source_leak_i[1] = g1_i;
    source_leak_q[1] = g1_q;
    source_leak_i[2] = g2_i;
    source_leak_q[2] = g2_q;
  endfunction

  // ===========================================================
  // Sample driver
  // ===========================================================

  // Every cycle that carries no sample gets random data, which the
  // block must ignore.
  bit      stream_on = 1'b0;
  bit      test_phase = 1'b0;
  int      stream_first_edge = 0;
  bit      stream_gap_next = 1'b0;
  bit      drive_valid[256];
  int      drive_rx_i[256];
  int      drive_rx_q[256];
  int      drive_cp_i[256];
  int      drive_cp_q[256];
  longint  drive_index[256];
  longint  driven_samples = 0;
  longint  stream_cycles = 0;

  function automatic void drive_sample();
    int edge_next;
    int slot;
    bit sample_cycle;
    bit take;
    int v_rx_i;
    int v_rx_q;
    int v_cp_i;
    int v_cp_q;
    edge_next = smp_edge + 1;
    slot = edge_next & 255;
    if (test_phase) begin
      smp_valid = 1'b1;
      rx_i = 12'(rng.next());
      rx_q = 12'(rng.next());
      cp_i = 12'(rng.next());
      cp_q = 12'(rng.next());
      return;
    end
    sample_cycle = stream_on && edge_next >= stream_first_edge &&
                   ((edge_next - stream_first_edge) % 2 == 0);
    take = 1'b0;
    if (sample_cycle) begin
      stream_cycles++;
      if (case_playing)
        take = case_sample(v_rx_i, v_rx_q, v_cp_i, v_cp_q);
      else if (stream_gap_next)
        stream_gap_next = 1'b0;
      else begin
        next_sample(v_rx_i, v_rx_q, v_cp_i, v_cp_q);
        take = 1'b1;
      end
    end
    drive_index[slot] = (take && !case_playing) ? source_index - 1 : -1;
    if (take) begin
      drive_valid[slot] = 1'b1;
      smp_valid = 1'b1;
      driven_samples++;
    end else begin
      v_rx_i = int'(rng.next() & 12'hfff);
      v_rx_q = int'(rng.next() & 12'hfff);
      v_cp_i = int'(rng.next() & 12'hfff);
      v_cp_q = int'(rng.next() & 12'hfff);
      drive_valid[slot] = 1'b0;
      smp_valid = 1'b0;
    end
    rx_i = 12'(v_rx_i);
    rx_q = 12'(v_rx_q);
    cp_i = 12'(v_cp_i);
    cp_q = 12'(v_cp_q);
    drive_rx_i[slot] = int'($signed(rx_i));
    drive_rx_q[slot] = int'($signed(rx_q));
    drive_cp_i[slot] = int'($signed(cp_i));
    drive_cp_q[slot] = int'($signed(cp_q));
  endfunction

  // aligns the next sample to an edge of the caller's choice
  task automatic start_stream(input int first_edge);
    stream_first_edge = first_edge;
    stream_on = 1'b1;
  endtask

  task automatic stop_stream();
    stream_on = 1'b0;
  endtask

  // ===========================================================
  // Residue monitor
  // ===========================================================

  bit      smp_reset_seen = 1'b0;
  bit      smp_started = 1'b0;
  int      residue_lag = 0;
  int      residue_parity = 0;
  int      sample_number = 0;
  int      last_res_i = 0;
  int      last_res_q = 0;
  int      residues_seen = 0;
  int      first_residue_edge = 0;
  int      first_sample_edge = 0;
  int      smp_release_edge = 0;
  realtime first_residue_time = 0.0;
  longint  restart_source = -1;
  realtime last_residue_time = 0.0;
  int      lag_figure = -1;
  int      expected_first_edge = 0;
  int      segment_residues = 0;
  int      residue_count_total = 0;
  realtime residue_span_total = 0.0;

  // residues wait here until the downlink changes near them are known
  int      pending_n[$];
  bit      pending_visible[$];
  int      pending_rx_i[$];
  int      pending_rx_q[$];
  int      pending_cp_i[$];
  int      pending_cp_q[$];
  int      pending_res_i[$];
  int      pending_res_q[$];
  realtime pending_time[$];
  realtime pending_input_time[$];

  always @(negedge clk_smp) begin : residue_monitor
    int e_edge;
    int in_edge;
    int slot;
    int value_i;
    int value_q;
    if (!test_phase) begin
      e_edge = smp_edge;
      value_i = int'($signed(res_i));
      value_q = int'($signed(res_q));

      if (smp_reset_seen && $isunknown(res_valid))
        fail("res_valid unknown after rst_smp_n");
      if (res_valid === 1'b1 && $isunknown({res_i, res_q}))
        fail("res_i or res_q unknown with res_valid");

      // outputs before the first reset are not judged
      if (!smp_reset_seen) begin
      end else if (!rst_smp_n || smp_reset_edges < 3) begin
        if (res_valid !== 1'b0 && smp_reset_seen && $realtime > smp_assert_time)
          fail($sformatf("res_valid high while clk_smp domain is in reset (%0d edges after release)",
                         smp_reset_edges));
      end else if (!smp_started) begin
        if (res_valid === 1'b1)
          start_residues(e_edge, value_i, value_q);
      end else begin
        in_edge = e_edge - residue_lag;
        slot = in_edge & 255;
        if ((in_edge & 1) == residue_parity) begin
          sample_number++;
          if (res_valid !== drive_valid[slot])
            fail($sformatf("res_valid %0b for sample %0d, smp_valid was %0b", res_valid,
                           sample_number, drive_valid[slot]));
          queue_residue(sample_number, drive_valid[slot], slot, value_i, value_q);
          if (res_valid === 1'b1) begin
            residues_seen++;
            segment_residues++;
            last_residue_time = $realtime;
            case_residue_check(value_i, value_q);
          end
        end else begin
          if (res_valid !== 1'b0)
            fail("res_valid in two consecutive cycles");
          if (value_i != last_res_i || value_q != last_res_q)
            fail("res_i or res_q changed one cycle after res_valid");
        end
      end
      last_res_i = value_i;
      last_res_q = value_q;
    end
  end

  // First residue after rst_smp_n. The coefficients start at zero,
  // so it equals its rx sample, which gives the latency at the pins.
  function automatic void start_residues(int e_edge, int value_i, int value_q);
    int found;
    found = 0;
    for (int lag = 1; lag <= 8 && found == 0; lag++) begin
      int slot;
      slot = (e_edge - lag) & 255;
      if (drive_valid[slot] && drive_rx_i[slot] == value_i && drive_rx_q[slot] == value_q)
        found = lag;
    end
    if (found == 0) begin
      fail($sformatf("first residue (%0d, %0d) after rst_smp_n matches no rx sample of the last 8 cycles",
                     value_i, value_q));
      found = 2;
    end
    if (found != 2)
      fail($sformatf("rx to residue latency %0d cycles, specified as 2", found));
    if (lag_figure < 0)
      lag_figure = found;
    if (expected_first_edge > 0 && e_edge - found != expected_first_edge)
      fail($sformatf("first sample after rst_smp_n taken at edge %0d after the release, expected the 3rd",
                     e_edge - found - smp_release_edge));
    expected_first_edge = 0;
    residue_lag = found;
    residue_parity = (e_edge - found) & 1;
    if (segment_residues > 1) begin
      residue_span_total += last_residue_time - first_residue_time;
      residue_count_total += segment_residues - 1;
    end
    segment_residues = 0;
    sample_number = 0;
    smp_started = 1'b1;
    first_residue_edge = e_edge;
    first_sample_edge = e_edge - found;
    restart_source = drive_index[(e_edge - found) & 255];
    first_residue_time = $realtime;
    last_residue_time = $realtime;
    residues_seen++;
    segment_residues++;
    restart_sample_models();
    queue_residue(0, 1'b1, (e_edge - found) & 255, value_i, value_q);
    case_residue_check(value_i, value_q);
  endfunction

  function automatic void queue_residue(int n, bit visible, int slot, int value_i, int value_q);
    pending_n.push_back(n);
    pending_visible.push_back(visible);
    pending_rx_i.push_back(visible ? drive_rx_i[slot] : 0);
    pending_rx_q.push_back(visible ? drive_rx_q[slot] : 0);
    pending_cp_i.push_back(visible ? drive_cp_i[slot] : 0);
    pending_cp_q.push_back(visible ? drive_cp_q[slot] : 0);
    pending_res_i.push_back(value_i);
    pending_res_q.push_back(value_q);
    pending_time.push_back($realtime);
    pending_input_time.push_back(edge_time[slot]);
  endfunction

  // ===========================================================
  // Sample domain models
  // ===========================================================

  canceller_tracker canceller;
  decimator_model   decimator;
  int               canceller_loops[$];
  ring_config       smp_start_config;
  int               canceller_errors = 0;
  int               saturated_base = 0;

  // history in sample-domain numbering m
  byte     history_res_i[HISTORY_MAX];
  byte     history_res_q[HISTORY_MAX];
  byte     history_cp_i[HISTORY_MAX];
  byte     history_cp_q[HISTORY_MAX];
  realtime history_time[HISTORY_MAX];
  int      history_count = 0;
  int      history_known_until = HISTORY_MAX;

  realtime smp_release_time = 0.0;
  realtime config_sent_time[$];
  ring_config config_sent_value[$];

  // After rst_smp_n the domain runs on its defaults until the reload,
  // which the first samples may or may not see.
  function automatic void restart_sample_models();
    ring_config defaults;
    ring_config start;
    defaults = new();
    start = ($realtime - 3.0 * PERIOD_SMP_NS > smp_release_time + RELOAD_NS) ? staged : defaults;
    if (!smp_reload_expected)
      start = staged;
    canceller.restart(canceller_loops, start);
    if (start != staged)
      canceller.add_config(smp_release_time, smp_release_time + RELOAD_NS, staged);
    foreach (config_sent_time[j])
      if (config_sent_time[j] + SETTLE_NS > $realtime)
        canceller.add_config(config_sent_time[j] - PERIOD_CFG_NS, config_sent_time[j] + SETTLE_NS,
                             config_sent_value[j]);
    decimator.restart(start.freq_k, start.quant_shift);
    history_count = 0;
    replay_sample = -1;
    history_known_until = HISTORY_MAX;
    if (start.freq_k != staged.freq_k || start.quant_shift != staged.quant_shift)
      history_known_until = 0;
    saturated_time.delete();
    saturated_value.delete();
  endfunction

  bit smp_reload_expected = 1'b1;

  // residues older than this are checked
  localparam realtime RESIDUE_HOLD_NS = 400.0;

  bit drain_request = 1'b0;

  always @(negedge clk_smp) begin : residue_checker
    while (pending_time.size() > 0 &&
           (drain_request || pending_time[0] < $realtime - RESIDUE_HOLD_NS))
      check_next_residue();
    drain_request = 1'b0;
  end

  function automatic void check_next_residue();
    int e_i;
    int e_q;
    bit ok;
    bit [15:0] word;
    ok = canceller.observe(pending_n[0], pending_time[0] - PERIOD_SMP_NS / 2.0, pending_visible[0],
                           pending_rx_i[0], pending_rx_q[0], pending_cp_i[0], pending_cp_q[0],
                           pending_res_i[0], pending_res_q[0], e_i, e_q);
    if (!ok) begin
      canceller_errors++;
      fail({"canceller: ", canceller.last_error});
    end
    note_saturated(pending_time[0], canceller.saturated);
    if (decimator.step(e_i, e_q, pending_cp_i[0], pending_cp_q[0], word)) begin
      if (history_count < HISTORY_MAX) begin
        history_res_i[history_count] = byte'($signed(word[3:0]));
        history_res_q[history_count] = byte'($signed(word[7:4]));
        history_cp_i[history_count] = byte'($signed(word[11:8]));
        history_cp_q[history_count] = byte'($signed(word[15:12]));
        history_time[history_count] = pending_input_time[0];
        history_count++;
        tdd_predict(history_count - 1);
      end else
        fail("bench history full");
    end
    void'(pending_n.pop_front());
    void'(pending_visible.pop_front());
    void'(pending_rx_i.pop_front());
    void'(pending_rx_q.pop_front());
    void'(pending_cp_i.pop_front());
    void'(pending_cp_q.pop_front());
    void'(pending_res_i.pop_front());
    void'(pending_res_q.pop_front());
    void'(pending_time.pop_front());
    void'(pending_input_time.pop_front());
  endfunction

  // the checker takes every pending residue at its next call
  function automatic void drain_residues();
    drain_request = 1'b1;
  endfunction

  // ===========================================================
  // Correlations
  // ===========================================================

  function automatic bit history_ready(int m_last);
    return m_last < history_count;
  endfunction

  // Reference signs as plain arrays. The simulator counts a reference to
  // the class object at every access of a member, 256 times an output.
  int pss_sign_i[3][128];
  int pss_sign_q[3][128];

  function automatic void copy_pss_signs();
    for (int nid2 = 0; nid2 < 3; nid2++)
      for (int k = 0; k < 128; k++) begin
        pss_sign_i[nid2][k] = pss.negative_i[nid2][k] ? -1 : 1;
        pss_sign_q[nid2][k] = pss.negative_q[nid2][k] ? -1 : 1;
      end
  endfunction

  function automatic int pss_magnitude(int nid2, int m);
    int c_i;
    int c_q;
    c_i = 0;
    c_q = 0;
    for (int k = 0; k < 128; k++) begin
      int x_i;
      int x_q;
      int a;
      int b;
      x_i = history_res_i[m + k];
      x_q = history_res_q[m + k];
      a = pss_sign_i[nid2][k];
      b = pss_sign_q[nid2][k];
      c_i += x_i * a + x_q * b;
      c_q += x_q * a - x_i * b;
    end
    return ((c_i < 0) ? -c_i : c_i) + ((c_q < 0) ? -c_q : c_q);
  endfunction

  function automatic int xcorr_magnitude(int m_ref, int lag);
    int c_i;
    int c_q;
    c_i = 0;
    c_q = 0;
    for (int k = 0; k < 128; k++) begin
      int x_i;
      int x_q;
      int a;
      int b;
      a = (history_res_i[m_ref + k] >= 0) ? 1 : -1;
      b = (history_res_q[m_ref + k] >= 0) ? 1 : -1;
      x_i = history_cp_i[m_ref + lag + k];
      x_q = history_cp_q[m_ref + lag + k];
      c_i += x_i * a + x_q * b;
      c_q += x_q * a - x_i * b;
    end
    return ((c_i < 0) ? -c_i : c_i) + ((c_q < 0) ? -c_q : c_q);
  endfunction

  // ===========================================================
  // Core domain knowledge
  // ===========================================================

  // The bench follows each clk_core configuration change as a window
  // in which the old or the new value may act.
  ring_config core_config;
  ring_config core_next_config;
  realtime    core_change_earliest = 0.0;
  realtime    core_change_latest = 0.0;
  bit         core_change_open = 1'b0;
  bit         core_reset_seen = 1'b0;
  bit         core_held = 1'b1;
  int         core_offset = 0;
  bit         core_offset_known = 1'b1;
  int         core_offset_low = 0;
  int         core_offset_high = 0;
  realtime    core_hold_until = 0.0;
  realtime    core_ignore_until = 0.0;
  realtime    nid2_old_until = 0.0;
  realtime    nid2_new_from = 0.0;

  // search
  bit      search_on = 1'b0;
  bit      search_aligned = 1'b0;
  int      search_first_low = 0;
  int      search_first_high = 0;
  bit      search_restart_case = 1'b1;
  int      search_next = 0;
  int      search_nid2 = 0;
  int      search_nid2_next = 0;
  int      pss_outputs = 0;
  int      pss_checked = 0;
  realtime pss_output_time[$];
  bit      pss_output_backlog[$];
  int      search_starts = 0;
  bit      search_estimator_trusted = 1'b1;

  // observed correlation outputs, checked once the bench history has them
  realtime corr_time[$];
  bit      corr_xcorr[$];
  int      corr_mag[$];

  // cross-correlation
  bit      sweep_on = 1'b0;
  int      sweep_h = 0;
  int      sweep_lag = 0;
  int      sweep_best = 0;
  int      sweep_best_lag = 0;
  int      sweep_ties = 0;
  realtime sweep_start_time = 0.0;
  int      sweeps_done = 0;
  int      xcorr_checked = 0;
  realtime xcorr_first_sweep_time[$];
  int      last_loop_delay = 0;
  int      last_loop_mag = 0;

  // A sweep ends within 184 sample periods and 128 slots of the
  // sts_ssb_event that starts it, and sts_loop_valid follows its last lag.
  realtime sweep_event_time = 0.0;
  realtime sweep_end_worst = 0.0;
  realtime loop_valid_worst = 0.0;
  int      sweep_ends_timed = 0;
  int      loop_valid_timed = 0;

  function automatic realtime sweep_bound();
    return 184.0 * WORD_NS + 128.0 * 16.0 * period_core_ns;
  endfunction

  // Lag 0 comes out within 4 history sample periods and 2 slots of the
  // later of its sts_ssb_event and the input of the sample that completes
  // the word of h + 183. The sample periods cover the decimator and the
  // write path, and the slots the wait for a slot start and lag 0 itself.
  realtime sweep_first_lag_time = 0.0;
  realtime sweep_start_worst = 0.0;
  realtime sweep_span_worst = 0.0;

  function automatic realtime sweep_start_bound();
    return 4.0 * WORD_NS + 2.0 * 16.0 * period_core_ns;
  endfunction

  function automatic realtime sweep_span_bound();
    return 128.0 * 16.0 * period_core_ns;
  endfunction

  // A sweep open past that bound fails in the status monitor, unless a
  // lost lock, a reset or the end of the run cut it.
  bit      sweep_overdue_failed = 1'b0;
  realtime sweep_previous_lag_time = 0.0;
  bit      sweep_step_failed = 1'b0;
  bit      loop_rise_wanted = 1'b0;
  realtime loop_wanted_since = 0.0;
  realtime loop_rise_time = -1.0e9;

  // ===========================================================
  // Estimator model
  // ===========================================================

  int      estimator_state = 0;
  bit      span_open = 1'b0;
  int      span_best = -1;
  int      span_best_p = 0;
  int      last_hit_p = 0;
  int      reference_position = 0;
  int      hit_count = 0;
  int      miss_count = 0;
  int      window_best = -1;
  int      window_best_p = 0;
  realtime estimator_changed = 0.0;
  int      locks_seen = 0;
  int      confirmed_seen = 0;
  int      confirmed_position = 0;

  event_matcher lock_events;
  event_matcher ssb_events;
  event_matcher loop_events;

  // T counts a history sample 300 to 350 ns after the pins take its last
  // input sample, through the decimator, the FIFO and its synchronizer.
  localparam realtime TIMER_LAG_LOW_NS   = 300.0;
  localparam realtime TIMER_LAG_HIGH_NS  = 350.0;
  localparam int      ROUND_CYCLES       = 18;
  localparam realtime TDD_JUDGE_DELAY_NS = 5000.0;
  localparam int      RISES_KEPT         = 8192;

  localparam int TDD_LOCK     = 0;
  localparam int TDD_ACTIVATE = 1;
  localparam int TDD_SETTING  = 2;
  localparam int TDD_MOVE     = 3;
  localparam int TDD_STOP     = 4;
  localparam int TDD_TRUST    = 5;

  // request is the clk_cfg edge that raises the request of a ring
  // update, or 0 when only the window from earliest to latest is known
  typedef struct {
    int      kind;
    realtime earliest;
    realtime latest;
    realtime request;
    int      value;
    int      frame_offset;
    int      period;
    int      dl_len;
  } tdd_record;

  // what the estimator model did, in time order
  tdd_record tdd_timeline[$];

  // clk_core rising edges, and the edge X from which the rounds start
  int      core_rise = 0;
  realtime core_rise_time[RISES_KEPT];
  int      restart_rise = -1;
  int      round_origin = -1;

  // outputs of every clk_core cycle, judged once the bench history has their T
  realtime tdd_seen_time[$];
  int      tdd_seen_rise[$];
  bit      tdd_seen_dl[$];
  bit      tdd_seen_lock[$];
  int      judged_rise = -1;
  bit      judged_dl = 1'b0;
  bit      judged_lock = 1'b0;

  // the timeline replayed up to the start of the round being judged;
  // T = base + frame_offset + written
  bit      replay_locked = 1'b0;
  bit      replay_trusted = 1'b1;
  int      replay_active = 0;
  int      activation_low = 0;
  int      activation_high = 0;
  int      guard_until = -1;
  int      replay_base = 0;
  int      replay_frame_offset = 0;
  int      replay_period = 7680;
  int      replay_dl_len = 0;
  bit      replay_pending = 1'b0;
  int      pending_frame_offset = 0;
  int      pending_period = 0;
  int      pending_dl_len = 0;
  int      pending_low = 0;
  int      pending_high = 0;
  bit      pending_seen = 1'b0;
  int      replay_sample = -1;
  int      tdd_cycles_judged = 0;
  int      tdd_settings_seen = 0;
  int      tdd_activations_seen = 0;
  int      tdd_stray_values = 0;

  // frame timer: T = offset + samples written
  bit      tdd_locked = 1'b0;
  bit      tdd_enabled = 1'b0;
  realtime tdd_enable_earliest = 0.0;
  realtime tdd_enable_latest = 0.0;
  bit      tdd_enable_pending = 1'b0;
  int      tdd_offset = 0;
  realtime tdd_stable_from = 0.0;
  int      tdd_checked = 0;
  int      tdd_edges = 0;
  int      slot_edges = 0;

  event_matcher slot_events;

  // Outputs go inactive at a lock loss or a reset of the core.
  function automatic void tdd_stop(realtime at, bit optional);
    tdd_record_add(TDD_STOP, at - period_core_ns, at + 4.0 * period_core_ns);
    tdd_locked = 1'b0;
    tdd_enabled = 1'b0;
    tdd_enable_pending = 1'b0;
  endfunction

  // Slot starts from the frame timer once history sample m is written.
  // sts_tdd_dl is judged in every cycle instead (tdd_judge).
  function automatic void tdd_predict(int m);
    int written;
    int frame_time;
    bit optional;
    if (!tdd_locked || !(tdd_enabled || tdd_enable_pending))
      return;
    written = m - core_offset + 1;
    frame_time = ((tdd_offset + written) % FRAME + FRAME) % FRAME;
    optional = !tdd_enabled || history_time[m] < tdd_stable_from;
    if (frame_time % 1920 == 0)
      slot_events.predict(history_time[m], 1, optional);
    tdd_checked++;
  endfunction

  function automatic int position_of(int p);
    return p % core_config.ssb_period;
  endfunction

  function automatic void estimator_reset();
    estimator_state = 0;
    span_open = 1'b0;
    span_best = -1;
    hit_count = 0;
    miss_count = 0;
    window_best = -1;
    sweep_on = 1'b0;
    loop_rise_wanted = 1'b0;
    tdd_stop($realtime, 1'b1);
  endfunction

  function automatic int wrap_position(int value);
    int period;
    period = core_config.ssb_period;
    return ((value % period) + period) % period;
  endfunction

  int previous_pss_p = -1;
  int previous_pss_mag = 0;

  // One PSS output at p, already checked, taken at time 'at'.
  function automatic void estimator_step(int p, int mag, realtime at);
    estimator_take(p, mag, at);
    previous_pss_p = p;
    previous_pss_mag = mag;
  endfunction

  function automatic void estimator_take(int p, int mag, realtime at);
    int position;
    int period;
    period = core_config.ssb_period;
    position = position_of(p);
    if (!search_estimator_trusted)
      return;

    if (estimator_state == 0) begin
      if (!span_open && position == 0) begin
        span_open = 1'b1;
        span_best = -1;
      end
      if (!span_open)
        return;
      if (mag > span_best) begin
        span_best = mag;
        span_best_p = p;
      end
      if (position == period - 1) begin
        if (span_best >= core_config.pss_threshold) begin
          estimator_state = 1;
          reference_position = position_of(span_best_p);
          last_hit_p = span_best_p;
          hit_count = 1;
          miss_count = 0;
          window_best = -1;
          estimator_changed = at;
          // a candidate at position 0 or 1 has its first window begin with
          // the last outputs of this span
          if (last_hit_p + period - 2 <= p - 1 && previous_pss_p == p - 1) begin
            window_best = previous_pss_mag;
            window_best_p = p - 1;
          end
          if (last_hit_p + period - 2 <= p && mag > window_best) begin
            window_best = mag;
            window_best_p = p;
          end
          if (hit_count >= core_config.lock_hits())
            lock_on(span_best_p, at);
        end
        span_best = -1;
      end
      return;
    end

    // candidate and locked: five samples one period after the last hit
    if (p >= last_hit_p + period - 2 && p <= last_hit_p + period + 2) begin
      if (mag > window_best) begin
        window_best = mag;
        window_best_p = p;
      end
      if (p == last_hit_p + period + 2)
        decide_window(at);
    end
  endfunction

  function automatic void decide_window(realtime at);
    bit hit;
    int delta;
    int period;
    period = core_config.ssb_period;
    hit = (window_best >= core_config.pss_threshold);
    if (hit) begin
      delta = window_best_p - (last_hit_p + period);
      last_hit_p = window_best_p;
      reference_position = position_of(window_best_p);
      miss_count = 0;
      if (estimator_state == 1) begin
        hit_count++;
        if (hit_count >= core_config.lock_hits())
          lock_on(window_best_p, at);
      end else begin
        tdd_offset = tdd_offset - delta;
        if (delta != 0)
          tdd_record_add(TDD_MOVE, at, at + 4.0 * period_core_ns, -delta);
        confirm(window_best_p, at);
      end
    end else begin
      last_hit_p = last_hit_p + period;
      miss_count++;
      if (miss_count >= core_config.miss_count_limit()) begin
        if (estimator_state == 2) begin
          lock_events.predict(at, 0);
          if (last_loop_valid_predicted)
            loop_events.predict(at, -1);
          last_loop_valid_predicted = 1'b0;
          loop_changed_time = at;
          tdd_stop(at, 1'b0);
          if (sweep_on)
            sweep_abandon = 1'b1;
          loop_rise_wanted = 1'b0;
        end
        estimator_state = 0;
        span_open = 1'b0;
        estimator_changed = at;
      end
    end
    window_best = -1;
  endfunction

  bit last_loop_valid_predicted = 1'b0;
  bit sweep_abandon = 1'b0;

  function automatic void lock_on(int h, realtime at);
    estimator_state = 2;
    estimator_changed = at;
    locks_seen++;
    lock_events.predict(at, 1);
    // T loaded so that the SSB lies at frame_offset
    tdd_offset = core_config.frame_offset - h;
    tdd_record_add(TDD_LOCK, at - period_core_ns, at + 4.0 * period_core_ns, -h, core_config);
    // an update sent just before the model saw the lock may or may not count
    if (config_sent_time.size() > 0 && config_sent_time[$] > at - 3000.0)
      tdd_record_add(TDD_TRUST, at, at, 0);
    else
      tdd_record_add(TDD_TRUST, at, at, 1);
    tdd_locked = 1'b1;
    tdd_enabled = 1'b0;
    tdd_enable_pending = 1'b0;
    confirm(h, at);
  endfunction

  function automatic void confirm(int h, realtime at);
    confirmed_seen++;
    confirmed_position = position_of(h);
    ssb_events.predict(at, position_of(h));
    if (!sweep_on) begin
      sweep_on = 1'b1;
      sweep_event_time = at + 2.0 * period_core_ns;
      sweep_abandon = 1'b0;
      sweep_overdue_failed = 1'b0;
      sweep_h = h;
      sweep_lag = 0;
      sweep_best = -1;
      sweep_best_lag = 0;
    end
  endfunction

  // ===========================================================
  // Status monitor
  // ===========================================================

  int      core_edge = 0;
  int      core_reset_edges = 0;
  bit      last_lock = 1'b0;
  bit      last_event = 1'b0;
  bit      last_loop_valid = 1'b0;
  int      last_loop_delay_seen = 0;
  logic [13:0] last_corr_mag = '0;
  logic        last_corr_xcorr = 1'b0;
  logic [19:0] last_ssb_pos = '0;
  bit      last_dl = 1'b0;
  bit      last_switch = 1'b0;
  bit      last_slot = 1'b0;
  realtime last_pss_time = -1.0e9;
  int      last_pss_rise = -1;
  realtime last_xcorr_time = -1.0e9;

  always @(posedge clk_core) begin
    core_reset_edges = rst_core_n ? core_reset_edges + 1 : 0;
    core_rise++;
    core_rise_time[core_rise % RISES_KEPT] = $realtime;
  end

  always @(negedge clk_core) begin : status_monitor
    logic [47:0] all_status;
    core_edge++;
    if (!test_phase) begin
      all_status = {sts_ssb_lock, sts_ssb_event, sts_ssb_pos, sts_loop_valid, sts_loop_delay,
                    sts_tdd_dl, sts_tdd_switch, sts_slot_start, sts_corr_valid, sts_corr_xcorr};
      if (core_reset_seen && $isunknown(all_status))
        fail($sformatf("status output unknown after rst_core_n: %b", all_status));
      // the history word that a pause loses is never written, and reads
      // of it are unknown in four states
      if (core_reset_seen && sts_corr_valid === 1'b1 && $isunknown(sts_corr_mag) && !after_core_pause())
        fail("sts_corr_mag unknown with sts_corr_valid");

      if (!rst_core_n || (core_held && $realtime > core_hold_until)) begin
        if (core_reset_seen && ({all_status, sts_corr_mag} !== '0) && !rst_core_n &&
            $realtime > core_assert_time)
          fail($sformatf("status outputs not at reset value while rst_core_n is low: %b", all_status));
        if (core_reset_seen && core_held && rst_core_n && ({all_status, sts_corr_mag} !== '0))
          fail("status outputs not at 0 while rst_smp_n holds the core datapath");
      end

      // pulses, and the values that hold between them unless a clear
      // takes every status output to 0
      if (core_reset_seen) begin
        if (sts_ssb_event === 1'b1 && last_event)
          fail("sts_ssb_event high for two cycles");
        if (sts_corr_valid !== 1'b1 && {sts_corr_xcorr, sts_corr_mag} !== {last_corr_xcorr, last_corr_mag} &&
            {sts_corr_xcorr, sts_corr_mag} !== '0)
          fail($sformatf("sts_corr_mag or sts_corr_xcorr changes to %0d, %0b without sts_corr_valid",
                         sts_corr_mag, sts_corr_xcorr));
        if (sts_ssb_event !== 1'b1 && sts_ssb_pos !== last_ssb_pos && (sts_ssb_pos !== '0 || sts_ssb_lock !== 1'b0))
          fail($sformatf("sts_ssb_pos changes to %0d without sts_ssb_event", sts_ssb_pos));
        if (sts_tdd_switch === 1'b1 && last_switch)
          fail("sts_tdd_switch high for two cycles");
        if (sts_slot_start === 1'b1 && last_slot)
          fail("sts_slot_start high for two cycles");
        // Every change pulses, the fall at a lost lock too, but not a fall
        // to the reset values at a reset, a restart or a stop of the search.
        if (sts_tdd_switch === 1'b1 && sts_tdd_dl === last_dl)
          fail($sformatf("sts_tdd_switch without a change of sts_tdd_dl (%0b)", last_dl));
        if (sts_tdd_switch !== 1'b1 && sts_tdd_dl !== last_dl && last_lock && rst_core_n && !core_held &&
            $realtime > core_ignore_until && !(core_change_open && !core_next_config.search_en))
          fail($sformatf("sts_tdd_dl goes %0b to %0b while locked without sts_tdd_switch", last_dl,
                         sts_tdd_dl));
      end

      if (core_reset_seen && rst_core_n && core_reset_edges >= 3) begin
        if (sts_ssb_lock !== last_lock)
          lock_events.observe($realtime, sts_ssb_lock);
        if (sts_ssb_event === 1'b1) begin
          ssb_events.observe($realtime, sts_ssb_pos);
          case_confirm_check(int'(sts_ssb_pos));
        end
        if (sts_loop_valid !== last_loop_valid || (sts_loop_valid && sts_loop_delay != last_loop_delay_seen))
          loop_events.observe($realtime, sts_loop_valid ? longint'(sts_loop_delay) : -1);
        if (sweep_on && !sweep_abandon && !sweep_overdue_failed &&
            $realtime - sweep_event_time > sweep_bound() &&
            (corr_time.size() == 0 || corr_time[0] - sweep_event_time > sweep_bound())) begin
          sweep_overdue_failed = 1'b1;
          fail($sformatf("sweep of h %0d gave no lag 127 within the %0.1f ns of 184 sample periods and 128 slots after its sts_ssb_event",
                         sweep_h, sweep_bound()));
        end
        if (sts_loop_valid === 1'b1 && (!last_loop_valid || sts_loop_delay != last_loop_delay_seen) &&
            ($realtime - last_xcorr_time < 0.5 * period_core_ns || $realtime - last_xcorr_time > 1.5 * period_core_ns))
          fail($sformatf("sts_loop_valid or sts_loop_delay changes %0.1f cycles after the last cross-correlation output, not 1",
                         ($realtime - last_xcorr_time) / period_core_ns));
        if (sts_loop_valid === 1'b1 && !last_loop_valid) begin
          loop_rise_wanted = 1'b0;
          loop_rise_time = $realtime;
          loop_valid_timed++;
          if ($realtime - sweep_event_time > loop_valid_worst)
            loop_valid_worst = $realtime - sweep_event_time;
          if ($realtime - sweep_event_time > sweep_bound())
            fail($sformatf("sts_loop_valid %0.1f ns after the sts_ssb_event that started its sweep, over the %0.1f ns of 184 sample periods and 128 slots",
                           $realtime - sweep_event_time, sweep_bound()));
        end
        if (loop_rise_wanted && $realtime - loop_wanted_since > sweep_bound()) begin
          loop_rise_wanted = 1'b0;
          fail($sformatf("sts_loop_valid did not rise within the %0.1f ns of 184 sample periods and 128 slots after the sts_ssb_event of its sweep",
                         sweep_bound()));
        end
        if (!core_held && (sts_ssb_lock === 1'b1 || sts_tdd_dl === 1'b1 || last_lock)) begin
          tdd_seen_time.push_back($realtime);
          tdd_seen_rise.push_back(core_rise);
          tdd_seen_dl.push_back(sts_tdd_dl === 1'b1);
          tdd_seen_lock.push_back(sts_ssb_lock === 1'b1);
        end
        if (sts_tdd_dl !== last_dl) begin
          tdd_change(sts_tdd_dl);
          tdd_edges++;
        end
        if (sts_slot_start === 1'b1) begin
          slot_events.observe($realtime, 1);
          slot_edges++;
        end
        if (sts_corr_valid === 1'b1) begin
          if (sts_corr_xcorr === 1'b0) begin
            if ($realtime - last_pss_time < 16.0 * period_core_ns - 1.0)
              fail("two PSS outputs less than one slot apart");
            last_pss_time = $realtime;
            last_pss_rise = core_rise;
            // PSS outputs rise at the edges X + 16m + 1, and X lies within
            // a few edges of the restart
            if (round_origin < 0 && restart_rise >= 0)
              round_origin = restart_rise + 1 + ((core_rise - restart_rise - 2) % 16 + 16) % 16;
            else if (round_origin >= 0 && (core_rise - 1 - round_origin) % 16 != 0)
              fail($sformatf("PSS output at edge %0d after the restart, not 1 after a slot start",
                             core_rise - round_origin));
          end else begin
            if ($realtime - last_xcorr_time < 16.0 * period_core_ns - 1.0)
              fail("two cross-correlation outputs less than one slot apart");
            last_xcorr_time = $realtime;
          end
          corr_time.push_back($realtime);
          corr_xcorr.push_back(sts_corr_xcorr);
          corr_mag.push_back(int'(sts_corr_mag));
        end
      end else if (core_reset_seen && rst_core_n && sts_corr_valid === 1'b1)
        fail("sts_corr_valid before the clk_core domain left reset");

      last_lock = (sts_ssb_lock === 1'b1);
      last_event = (sts_ssb_event === 1'b1);
      last_loop_valid = (sts_loop_valid === 1'b1);
      last_loop_delay_seen = int'(sts_loop_delay);
      last_corr_mag = sts_corr_mag;
      last_corr_xcorr = sts_corr_xcorr;
      last_ssb_pos = sts_ssb_pos;
      last_switch = (sts_tdd_switch === 1'b1);
      last_slot = (sts_slot_start === 1'b1);
      last_dl = (sts_tdd_dl === 1'b1);

      if (core_change_open && $realtime > core_change_latest)
        settle_core_change();
      check_correlations();
      tdd_judge_ready();
    end
  end

  // The downlink state reaches the canceller through a synchronizer,
  // so updates near a change of sts_tdd_dl may see either value.
  function automatic void tdd_change(bit value);
    canceller.add_gate($realtime - 100.0, $realtime + 150.0, value);
  endfunction

  // ===========================================================
  // TDD outputs in every cycle
  // ===========================================================

  function automatic void tdd_record_add(int kind, realtime earliest, realtime latest, int value = 0,
                                         ring_config setting = null, realtime request = 0.0);
    tdd_record r;
    int at;
    r.kind = kind;
    r.earliest = earliest;
    r.latest = latest;
    r.request = request;
    r.value = value;
    r.frame_offset = (setting != null) ? setting.frame_offset % FRAME : 0;
    r.period = (setting != null) ? setting.tdd_period : 0;
    r.dl_len = (setting != null) ? setting.tdd_dl_len : 0;
    at = tdd_timeline.size();
    while (at > 0 && tdd_timeline[at - 1].earliest > earliest)
      at--;
    tdd_timeline.insert(at, r);
  endfunction

  // the n-th rising edge of clk_core after a time that has passed
  function automatic int rise_after(realtime at, int n);
    int e;
    e = core_rise + 1;
    while (e > 1 && e > core_rise - RISES_KEPT + 2 && core_rise_time[(e - 1) % RISES_KEPT] > at)
      e--;
    return e + n - 1;
  endfunction

  // first round that starts at edge 'e' or later
  function automatic int round_from(int e);
    return round_origin + ROUND_CYCLES * ((e - round_origin + ROUND_CYCLES - 1) / ROUND_CYCLES);
  endfunction

  // An update reaches clk_core at the edge E that copies it, the 2nd to
  // 4th edge after its request, and its pattern and frame offset come
  // into use at E + 3, or E + 4 behind a confirmed SSB.
  function automatic void use_edges(tdd_record r, output int low, output int high);
    if (r.request > 0.0) begin
      low = rise_after(r.request, 2) + 3;
      high = rise_after(r.request, 4) + 4;
    end else begin
      low = rise_after(r.earliest, 1) + 3;
      high = rise_after(r.latest, 1) + 4;
    end
  endfunction

  function automatic void replay_settle();
    if (!replay_pending)
      return;
    replay_frame_offset = pending_frame_offset;
    replay_period = pending_period;
    replay_dl_len = pending_dl_len;
    replay_pending = 1'b0;
    tdd_settings_seen++;
  endfunction

  function automatic void replay_guard(realtime latest);
    int e;
    e = rise_after(latest, 1) + 1;
    if (e > guard_until)
      guard_until = e;
  endfunction

  function automatic void replay_until(int start, realtime start_time);
    while (tdd_timeline.size() > 0 && tdd_timeline[0].earliest <= start_time) begin
      tdd_record r;
      int low;
      int high;
      r = tdd_timeline.pop_front();
      case (r.kind)
        TDD_LOCK: begin
          replay_settle();
          replay_locked = 1'b1;
          replay_active = 0;
          replay_base = r.value;
          replay_frame_offset = r.frame_offset;
          replay_guard(r.latest);
        end
        TDD_ACTIVATE:
          if (replay_locked && replay_active == 0) begin
            use_edges(r, low, high);
            activation_low = round_from(low + 1);
            activation_high = round_from(high + 1);
            replay_active = 1;
          end
        TDD_SETTING: begin
          replay_settle();
          if (r.frame_offset != replay_frame_offset || r.period != replay_period ||
              r.dl_len != replay_dl_len) begin
            replay_pending = 1'b1;
            pending_frame_offset = r.frame_offset;
            pending_period = r.period;
            pending_dl_len = r.dl_len;
            use_edges(r, pending_low, pending_high);
            pending_seen = 1'b0;
          end
        end
        TDD_MOVE: begin
          replay_base += r.value;
          replay_guard(r.latest);
        end
        TDD_STOP: begin
          replay_locked = 1'b0;
          replay_active = 0;
          replay_guard(r.latest);
        end
        default: begin
          replay_trusted = (r.value != 0);
          replay_guard(r.latest);
        end
      endcase
    end
    if (replay_pending && start - 1 >= pending_high)
      replay_settle();
    if (replay_active == 1 && start >= activation_high) begin
      replay_active = 2;
      tdd_activations_seen++;
    end
  endfunction

  // history samples that T may have counted in the cycle before a round start
  function automatic bit round_samples(realtime start_time, output int low, output int high);
    low = 0;
    high = 0;
    if (history_count == 0 || history_time[history_count - 1] < start_time - TIMER_LAG_LOW_NS)
      return 1'b0;
    while (replay_sample + 1 < history_count &&
           history_time[replay_sample + 1] < start_time - TIMER_LAG_HIGH_NS)
      replay_sample++;
    low = replay_sample;
    high = low;
    while (high + 1 < history_count && history_time[high + 1] < start_time - TIMER_LAG_LOW_NS)
      high++;
    return 1'b1;
  endfunction

  function automatic int frame_time_of(int frame_offset, int m);
    return ((replay_base + frame_offset + m - core_offset + 1) % FRAME + FRAME) % FRAME;
  endfunction

  // which levels a setting gives over the samples
  function automatic void tdd_levels(int frame_offset, int period, int dl_len, int low, int high,
                                     output bit can_low, output bit can_high);
    can_low = 1'b0;
    can_high = 1'b0;
    for (int m = low; m <= high; m++) begin
      int t;
      t = frame_time_of(frame_offset, m);
      if (period > 0 && (t % period) < dl_len)
        can_high = 1'b1;
      else
        can_low = 1'b1;
    end
  endfunction

  function automatic string tdd_setting_text(int frame_offset, int period, int dl_len, int low, int high);
    return $sformatf("%0d of %0d at T %0d to %0d", dl_len, period, frame_time_of(frame_offset, low),
                     frame_time_of(frame_offset, high));
  endfunction

  // The value seen after edge e comes from the round that ended at the
  // last round end, and that round took T and the pattern in the cycle
  // before its start.
  function automatic void tdd_judge(realtime t, int e, bit dl, bit lock);
    int start;
    realtime start_time;
    int low;
    int high;
    bit old_low;
    bit old_high;
    bit new_low;
    bit new_high;
    bit ok;

    if (dl && !lock)
      fail($sformatf("sts_tdd_dl high at %0.1f ns while sts_ssb_lock is low", t));
    if (round_origin >= 0 && judged_rise == e - 1 && judged_lock && lock && dl != judged_dl &&
        (e - round_origin) % ROUND_CYCLES != 0)
      fail($sformatf("sts_tdd_dl changes at %0.1f ns, %0d edges after a round end", t,
                     ((e - round_origin) % ROUND_CYCLES + ROUND_CYCLES) % ROUND_CYCLES));
    judged_rise = e;
    judged_dl = dl;
    judged_lock = lock;
    if (round_origin < 0 || e < round_origin + 2 * ROUND_CYCLES)
      return;

    start = round_origin + ROUND_CYCLES * ((e - round_origin) / ROUND_CYCLES) - ROUND_CYCLES;
    start_time = core_rise_time[start % RISES_KEPT];
    replay_until(start, start_time);
    if (!lock || !replay_locked || !replay_trusted || start <= guard_until)
      return;
    if (replay_active == 0 || (replay_active == 1 && start < activation_low)) begin
      if (dl)
        fail($sformatf("sts_tdd_dl 1 at %0.1f ns from a round that starts before the TDD outputs are active", t));
      return;
    end
    if (!round_samples(start_time, low, high))
      return;
    tdd_cycles_judged++;

    old_low = 1'b0;
    old_high = 1'b0;
    if (!replay_pending || (start - 1 < pending_high && !pending_seen))
      tdd_levels(replay_frame_offset, replay_period, replay_dl_len, low, high, old_low, old_high);
    new_low = 1'b0;
    new_high = 1'b0;
    if (replay_pending && start - 1 >= pending_low)
      tdd_levels(pending_frame_offset, pending_period, pending_dl_len, low, high, new_low, new_high);
    // the activating round may still be inactive
    if (replay_active == 1)
      old_low = 1'b1;

    ok = dl ? (old_high || new_high) : (old_low || new_low);
    if (!ok) begin
      string old_text;
      string new_text;
      old_text = tdd_setting_text(replay_frame_offset, replay_period, replay_dl_len, low, high);
      if (replay_pending && (pending_seen || start - 1 >= pending_high))
        old_text = {old_text, ", no longer in use"};
      new_text = "none";
      if (replay_pending)
        new_text = tdd_setting_text(pending_frame_offset, pending_period, pending_dl_len, low, high);
      if (replay_pending && start - 1 < pending_low)
        new_text = {new_text, ", not yet in use"};
      tdd_stray_values++;
      if (tdd_stray_values <= 4)
        fail($sformatf("sts_tdd_dl %0b at %0.1f ns from the round that starts at %0.1f ns follows neither the old setting (%s) nor the new one (%s)",
                       dl, t, start_time, old_text, new_text));
    end else if (replay_pending && (dl ? (new_high && !old_high) : (new_low && !old_low)))
      pending_seen = 1'b1;
  endfunction

  function automatic void tdd_judge_ready();
    while (tdd_seen_time.size() > 0 && tdd_seen_time[0] < $realtime - TDD_JUDGE_DELAY_NS) begin
      tdd_judge(tdd_seen_time[0], tdd_seen_rise[0], tdd_seen_dl[0], tdd_seen_lock[0]);
      void'(tdd_seen_time.pop_front());
      void'(tdd_seen_rise.pop_front());
      void'(tdd_seen_dl.pop_front());
      void'(tdd_seen_lock.pop_front());
    end
  endfunction

  // Cycles not yet judged at a reset or a restart are dropped, since the
  // bench history that gives their T starts again.
  function automatic void tdd_judge_drop();
    tdd_seen_time.delete();
    tdd_seen_rise.delete();
    tdd_seen_dl.delete();
    tdd_seen_lock.delete();
    replay_sample = -1;
    judged_rise = -1;
    round_origin = -1;
    restart_rise = -1;
  endfunction

  // ===========================================================
  // Correlation checks
  // ===========================================================

  function automatic void check_correlations();
    while (corr_time.size() > 0) begin
      if (corr_xcorr[0]) begin
        if (!check_xcorr_output())
          return;
      end else begin
        if (!check_pss_output())
          return;
      end
      void'(corr_time.pop_front());
      void'(corr_xcorr.pop_front());
      void'(corr_mag.pop_front());
    end
  endfunction

  function automatic bit search_allowed(realtime at);
    if (core_change_open && at >= core_change_earliest)
      return core_config.search_en || core_next_config.search_en;
    return core_config.search_en;
  endfunction

  // Returns 0 while the bench history lacks the samples.
  function automatic bit check_pss_output();
    realtime at;
    int mag;
    at = corr_time[0];
    mag = corr_mag[0];
    if (!search_on && at < core_ignore_until)
      return 1;
    if (!search_on) begin
      fail($sformatf("PSS output %0d with the search off", mag));
      return 1;
    end
    if (at > search_stop_latest) begin
      fail($sformatf("PSS output %0d after search_en fell", mag));
      return 1;
    end
    if (!search_aligned) begin
      if (!align_search())
        return 0;
    end
    begin
      int m;
      int expected;
      int expected_next;
      m = core_offset + search_next;
      if (m + 131 >= history_known_until) begin
        search_next++;
        return 1;
      end
      if (!history_ready(m + 4 * (search_next >> 2) - search_next + 131))
        return 0;
      // one reference for a whole window, the new one from a window that
      // may follow the update and surely from one that must, never back
      if (search_nid2 != search_nid2_next && at > nid2_new_from)
        search_nid2 = search_nid2_next;
      expected = pss_magnitude(search_nid2, m);
      if (expected != mag && search_nid2_next != search_nid2 && at >= nid2_old_until) begin
        expected_next = pss_magnitude(search_nid2_next, m);
        if (expected_next == mag)
          search_nid2 = search_nid2_next;
        expected = expected_next;
      end
      if (expected != mag && near_core_pause(m)) begin
        pause_windows++;
        expected = mag;
      end
      if (expected != mag)
        fail($sformatf("PSS output at p %0d: magnitude %0d, expected %0d (N_ID(2) %0d or %0d, offset %0d)",
                       search_next, mag, expected, search_nid2, search_nid2_next, core_offset));
      if (at < history_time[core_offset + 4 * (search_next >> 2) + 131])
        fail($sformatf("PSS output at p %0d before its window was written", search_next));
      pss_checked++;
      if (search_next < 4096)
        restart_mag[search_next] = mag;
      pss_output_time.push_back(at);
      pss_output_backlog.push_back(history_count > m + 4 * (search_next >> 2) - search_next + 200 &&
                                   history_time[m + 4 * (search_next >> 2) - search_next + 140] < at - 400.0);
      case_pss_check(search_next, mag);
      estimator_step(search_next, mag, at);
      search_next++;
    end
    return 1;
  endfunction

  // PSS magnitudes by p since the last restart, for the decimation phases
  int restart_mag[4096];

  // After a clk_core pause the FIFO delivers its words in a burst,
  // faster than the history writes them, so windows with samples from
  // about the pause are not compared. Numbering errors persist after it.
  realtime core_pause_start[$];
  realtime core_pause_end[$];
  int      pause_windows = 0;

  function automatic bit core_pause_between(realtime first, realtime last);
    foreach (core_pause_start[j])
      if (core_pause_start[j] <= last && (j >= core_pause_end.size() || core_pause_end[j] >= first))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit after_core_pause();
    return core_pause_start.size() > 0 && $realtime >= core_pause_start[0] &&
           $realtime <= core_pause_end[$] + 45000.0;
  endfunction

  function automatic bit near_core_pause(int m);
    foreach (core_pause_start[j])
      for (int k = 0; k < 132; k++)
        if (history_time[m + k] >= core_pause_start[j] - 2500.0 &&
            history_time[m + k] <= core_pause_end[j] + 1000.0)
          return 1'b1;
    return 1'b0;
  endfunction

  // The first PSS output fixes the start when asynchronous timing
  // leaves it open. Candidates must agree on the first eight outputs.
  function automatic bit align_search();
    int best;
    int match_count;
    if (corr_time.size() < 8) begin
      int pss_count;
      pss_count = 0;
      foreach (corr_xcorr[j])
        if (!corr_xcorr[j])
          pss_count++;
      if (pss_count < 8)
        return 0;
    end
    if (!history_ready(search_first_high + 8 + 131))
      return 0;
    match_count = 0;
    best = -1;
    // the reference of a change that starts the search may already act
    for (int choice = 0; choice < 2 && best < 0; choice++) begin
      int nid2;
      nid2 = (choice == 0) ? search_nid2 : search_nid2_next;
      for (int start = search_first_low; start <= search_first_high; start++) begin
        int index;
        int seen;
        bit good;
        if (start < 0)
          continue;
        good = 1'b1;
        seen = 0;
        index = 0;
        while (seen < 8 && index < corr_time.size()) begin
          if (!corr_xcorr[index]) begin
            if (pss_magnitude(nid2, start + seen) != corr_mag[index])
              good = 1'b0;
            seen++;
          end
          index++;
        end
        if (good) begin
          match_count++;
          if (best < 0) begin
            best = start;
            search_nid2 = nid2;
          end
        end
      end
    end
    if (best < 0) begin
      fail($sformatf("first PSS outputs (%0d, ...) match no window start from %0d to %0d",
                     corr_mag[0], search_first_low, search_first_high));
      best = search_first_low;
    end
    if (search_restart_case) begin
      core_offset = best - 8;
      search_next = 8;
    end else begin
      search_next = best - core_offset;
      check_search_start(search_next);
    end
    search_aligned = 1'b1;
    return 1;
  endfunction

  int search_words_low = 0;
  int search_words_high = 0;

  function automatic void check_search_start(int p0);
    bit good;
    good = 1'b0;
    for (int words = search_words_low; words <= search_words_high; words++) begin
      int oldest;
      oldest = (words < 1024) ? 0 : words - 1024;
      if (p0 == 4 * (oldest + 2))
        good = 1'b1;
    end
    if (!good)
      fail($sformatf("search started at p %0d, expected two words after the oldest of %0d to %0d words",
                     p0, search_words_low, search_words_high));
  endfunction

  function automatic bit check_xcorr_output();
    realtime at;
    int mag;
    int m_ref;
    int expected;
    at = corr_time[0];
    mag = corr_mag[0];
    if (!sweep_on && at < core_ignore_until)
      return 1;
    if (!sweep_on) begin
      fail($sformatf("cross-correlation output %0d without a confirmed SSB", mag));
      return 1;
    end
    m_ref = core_offset + sweep_h;
    if (!history_ready(m_ref + sweep_lag + 131))
      return 0;
    if (sweep_lag == 0 && !history_ready(4 * ((m_ref + 183) >> 2) + 3))
      return 0;
    expected = xcorr_magnitude(m_ref, sweep_lag);
    if (expected != mag)
      fail($sformatf("cross-correlation at h %0d lag %0d: magnitude %0d, expected %0d", sweep_h,
                     sweep_lag, mag, expected));
    if (sweep_lag == 0 && at < history_time[m_ref + 183])
      fail($sformatf("sweep of h %0d started before h + 184 samples were written", sweep_h));
    // No lag waits for its window at any clk_core period, so every lag
    // follows the previous one by exactly one slot.
    if (sweep_lag == 0)
      sweep_step_failed = 1'b0;
    if (sweep_lag > 0 && !sweep_step_failed && !core_pause_between(sweep_previous_lag_time, at) &&
        (at - sweep_previous_lag_time < 15.5 * period_core_ns || at - sweep_previous_lag_time > 16.5 * period_core_ns)) begin
      sweep_step_failed = 1'b1;
      fail($sformatf("sweep of h %0d gave lag %0d %0.1f cycles after lag %0d, not one slot",
                     sweep_h, sweep_lag, (at - sweep_previous_lag_time) / period_core_ns, sweep_lag - 1));
    end
    sweep_previous_lag_time = at;
    if (sweep_lag == 0) begin
      realtime ready_at;
      ready_at = history_time[4 * ((m_ref + 183) >> 2) + 3];
      if (sweep_event_time > ready_at)
        ready_at = sweep_event_time;
      sweep_first_lag_time = at;
      if (at - ready_at > sweep_start_worst)
        sweep_start_worst = at - ready_at;
      if (at - ready_at > sweep_start_bound())
        fail($sformatf("sweep of h %0d started %0.1f ns after h + 184 samples and its sts_ssb_event, over the %0.1f ns of 4 sample periods and 2 slots",
                       sweep_h, at - ready_at, sweep_start_bound()));
    end
    if (sweep_lag == 127) begin
      if (at - sweep_first_lag_time > sweep_span_worst)
        sweep_span_worst = at - sweep_first_lag_time;
      if (at - sweep_first_lag_time > sweep_span_bound())
        fail($sformatf("sweep of h %0d took %0.1f ns from lag 0 to lag 127, over the %0.1f ns of 128 slots",
                       sweep_h, at - sweep_first_lag_time, sweep_span_bound()));
    end
    if (sweep_lag == 127) begin
      sweep_ends_timed++;
      if (at - sweep_event_time > sweep_end_worst)
        sweep_end_worst = at - sweep_event_time;
      if (at - sweep_event_time > sweep_bound())
        fail($sformatf("sweep of h %0d ended %0.1f ns after its sts_ssb_event, over the %0.1f ns of 184 sample periods and 128 slots",
                       sweep_h, at - sweep_event_time, sweep_bound()));
    end
    if (sweeps_done == 0)
      xcorr_first_sweep_time.push_back(at);
    xcorr_checked++;
    if (mag > sweep_best) begin
      sweep_best = mag;
      sweep_best_lag = sweep_lag;
      sweep_ties = 0;
    end else if (mag == sweep_best)
      sweep_ties++;
    case_sweep_check(sweep_lag, mag, sweep_h);
    sweep_lag++;
    if (sweep_lag == 128) begin
      sweep_on = 1'b0;
      sweeps_done++;
      if (estimator_state == 2) begin
        if (!last_loop_valid_predicted && loop_rise_time < at) begin
          loop_rise_wanted = 1'b1;
          loop_wanted_since = sweep_event_time;
        end
        if (!last_loop_valid_predicted || last_loop_delay != sweep_best_lag)
          loop_events.predict(at, sweep_best_lag);
        last_loop_valid_predicted = 1'b1;
      end
      if (sweep_ties > 0)
        note($sformatf("sweep of h %0d: largest magnitude %0d at lag %0d and %0d later lags",
                       sweep_h, sweep_best, sweep_best_lag, sweep_ties));
      last_loop_delay = sweep_best_lag;
      last_loop_mag = sweep_best;
      loop_changed_time = at;
    end
    return 1;
  endfunction

  // ===========================================================
  // Register ring
  // ===========================================================

  int      cfg_reset_edges = 0;
  realtime cfg_assert_time = 0.0;
  realtime smp_assert_time = 0.0;
  realtime core_assert_time = 0.0;
  bit  cfg_reset_seen = 1'b0;

  always @(posedge clk_cfg)
    cfg_reset_edges = rst_cfg_n ? cfg_reset_edges + 1 : 0;

  always @(negedge clk_cfg) begin : ring_monitor
    if (cfg_reset_seen && $isunknown(cfg_sdo))
      fail("cfg_sdo unknown after rst_cfg_n");
    if (cfg_reset_seen && !rst_cfg_n && $realtime > cfg_assert_time && cfg_sdo !== 1'b0)
      fail("cfg_sdo not 0 while rst_cfg_n is low");
  end

  ring_config staged;

  task automatic ring_cycle(input bit sdi, input bit shift, input bit update, input bit capture,
                            output bit sdo);
    @(negedge clk_cfg);
    sdo = cfg_sdo;
    cfg_sdi = sdi;
    cfg_shift = shift;
    cfg_update = update;
    cfg_capture = capture;
  endtask

  task automatic ring_idle();
    bit unused;
    ring_cycle(1'b0, 1'b0, 1'b0, 1'b0, unused);
  endtask

  task automatic serve_ring_exchange(input bit [127:0] value, output bit [127:0] previous);
    for (int i = 0; i < 128; i++)
      ring_cycle(value[i], 1'b1, 1'b0, 1'b0, previous[i]);
    ring_idle();
  endtask

  task automatic serve_ring_update();
    bit unused;
    ring_cycle(1'b0, 1'b0, 1'b1, 1'b0, unused);
    ring_idle();
    config_sent(staged);
  endtask

  // The update takes effect in each domain at a time that the bench
  // does not know, so both models get a window.
  function automatic void config_sent(ring_config value);
    realtime now;
    now = $realtime;
    config_sent_time.push_back(now);
    config_sent_value.push_back(value.copy());
    if (config_sent_time.size() > 8) begin
      void'(config_sent_time.pop_front());
      void'(config_sent_value.pop_front());
    end
    canceller.add_config(now - PERIOD_CFG_NS, now + SETTLE_NS, value);
    if (value.freq_k != decimator.freq_k || value.quant_shift != decimator.quant_shift)
      history_known_until = history_count;
    core_change(now - PERIOD_CFG_NS, now + SETTLE_NS, value, 1'b0, now + 1.5 * PERIOD_CFG_NS);
  endfunction

  task automatic serve_ring_write(input ring_config value, output bit [127:0] previous);
    staged = value.copy();
    serve_ring_exchange(value.pack(), previous);
    serve_ring_update();
  endtask

  task automatic serve_ring_status(output status_fields status, output bit [127:0] bits);
    bit unused;
    ring_cycle(1'b0, 1'b0, 1'b0, 1'b1, unused);
    serve_ring_exchange(staged.pack(), bits);
    status = unpack_status(bits);
  endtask

  task automatic serve_wait_ring_ready();
    while (rst_cfg_n !== 1'b1)
      @(bench_wake);
    while (cfg_reset_edges < 2)
      @(posedge clk_cfg);
  endtask

  // ===========================================================
  // Status snapshot
  // ===========================================================

  realtime saturated_time[$];
  int      saturated_value[$];
  realtime core_restart_time = 0.0;
  realtime loop_changed_time = 0.0;
  realtime cfg_release_time = 0.0;
  int      status_checks = 0;

  function automatic void note_saturated(realtime at, int count);
    if (saturated_value.size() > 0 && saturated_value[$] == count)
      return;
    saturated_time.push_back(at);
    saturated_value.push_back(count);
    while (saturated_time.size() > 2 && saturated_time[1] < at - 20000.0) begin
      void'(saturated_time.pop_front());
      void'(saturated_value.pop_front());
    end
  endfunction

  // the count at some time in the window
  function automatic bit saturated_between(realtime earliest, realtime latest, int value);
    int low;
    int high;
    low = 0;
    high = 0;
    foreach (saturated_time[j]) begin
      if (saturated_time[j] <= earliest)
        low = saturated_value[j];
      if (saturated_time[j] <= latest)
        high = saturated_value[j];
    end
    if (value > 65535)
      return 0;
    return (value >= ((low > 65535) ? 65535 : low)) && (value <= ((high > 65535) ? 65535 : high));
  endfunction

  // Fields are compared where the bench state has held for longer
  // than the 5 us age that a snapshot may have.
  task automatic serve_check_status();
    status_fields status;
    bit [127:0] bits;
    realtime at;
    realtime quiet;
    int written;
    at = $realtime + PERIOD_CFG_NS;
    serve_ring_status(status, bits);
    status_checks++;
    quiet = at - 6000.0;
    if (!status.upper_zero)
      fail($sformatf("status bits 127:61 not 0: %h", bits));
    if (at - cfg_release_time < 6000.0 || core_held)
      return;
    if (!saturated_between(at - 5000.0 - 2.0 * PERIOD_CFG_NS, at, status.res_sat_count))
      fail($sformatf("res_sat_count %0d, the bench counted %0d", status.res_sat_count,
                     canceller.saturated));
    if (core_restart_time > quiet || !search_estimator_trusted || core_change_open)
      return;
    if (estimator_changed < quiet) begin
      if (status.est_state != estimator_state)
        fail($sformatf("est_state %0d, expected %0d", status.est_state, estimator_state));
      if (status.ssb_lock != (estimator_state == 2))
        fail($sformatf("status ssb_lock %0d, expected %0d", status.ssb_lock, estimator_state == 2));
      if (confirmed_seen > 0 && status.ssb_pos != confirmed_position)
        fail($sformatf("status ssb_pos %0d, expected %0d", status.ssb_pos, confirmed_position));
    end
    if (loop_changed_time < quiet && estimator_changed < quiet) begin
      if (status.loop_valid != last_loop_valid_predicted)
        fail($sformatf("status loop_valid %0d, expected %0d", status.loop_valid,
                       last_loop_valid_predicted));
      if (last_loop_valid_predicted && status.loop_delay != last_loop_delay)
        fail($sformatf("status loop_delay %0d, expected %0d", status.loop_delay, last_loop_delay));
      if (last_loop_valid_predicted && status.loop_mag != last_loop_mag)
        fail($sformatf("status loop_mag %0d, expected %0d", status.loop_mag, last_loop_mag));
    end
    written = history_count - core_offset;
    if (written > 4096 + 40 || written < 4096 - 40)
      if (status.hist_full != (written >= 4096))
        fail($sformatf("status hist_full %0d with %0d history samples written", status.hist_full,
                       written));
  endtask

  // ===========================================================
  // Core configuration changes
  // ===========================================================

  // An update of the ring raises its request to clk_core at the clk_cfg
  // edge 'request', when known. The bench model takes it at 'latest'.
  function automatic void core_change(realtime earliest, realtime latest, ring_config value,
                                      bit reload = 1'b0, realtime request = 0.0);
    if (core_change_open)
      settle_core_change();
    tdd_record_add(TDD_SETTING, earliest, latest, 0, value, request);
    core_next_config = value.copy();
    core_change_earliest = earliest;
    core_change_latest = latest;
    core_change_open = 1'b1;
    search_nid2_next = value.nid2_reference();
    // A window takes pss_nid2 14 cycles before its output, so an update
    // that reaches clk_core at edge E acts on the outputs from edge E + 15.
    // E is one of the 4 edges after the request, and a reload lands
    // anywhere in its window.
    if (request > 0.0) begin
      nid2_old_until = request + 15.5 * period_core_ns;
      nid2_new_from = request + 19.5 * period_core_ns;
    end else begin
      nid2_old_until = earliest;
      nid2_new_from = latest + 19.5 * period_core_ns;
    end
    if (value.frame_offset != core_config.frame_offset && tdd_locked)
      tdd_offset += value.frame_offset - core_config.frame_offset;
    if (tdd_locked && !tdd_enabled && !tdd_enable_pending) begin
      tdd_record_add(TDD_ACTIVATE, earliest, latest, 0, null, request);
      tdd_enable_pending = 1'b1;
      tdd_enable_earliest = earliest;
      tdd_enable_latest = latest;
    end
    if (value.frame_offset != core_config.frame_offset || value.tdd_period != core_config.tdd_period ||
        value.tdd_dl_len != core_config.tdd_dl_len)
      tdd_stable_from = latest;
    if (value.ssb_period != core_config.ssb_period || value.pss_threshold != core_config.pss_threshold ||
        value.lock_count != core_config.lock_count || value.miss_limit != core_config.miss_limit) begin
      search_estimator_trusted = 1'b0;
      tdd_record_add(TDD_TRUST, earliest, latest, 0);
    end
    if (value.search_en && !core_config.search_en && !core_held && rst_core_n && !reload) begin
      // the rise lands somewhere in the window
      search_words_low = (history_count - core_offset) / 4 - 2;
      search_words_high = (history_count - core_offset + int'((latest - $realtime) / 260.0)) / 4 + 3;
      search_restart_case = 1'b0;
      search_first_low = core_offset + 8;
      search_first_high = core_offset + 8;
      if (search_words_high >= 1024) begin
        search_first_low = core_offset + 4 * (((search_words_low < 1024) ? 1024 : search_words_low) - 1022);
        search_first_high = core_offset + 4 * (search_words_high - 1022);
        if (search_words_low < 1024)
          search_first_low = core_offset + 8;
      end
      begin_search_watch();
      search_rise_pending = 1'b1;
    end
    if (!value.search_en && core_config.search_en) begin
      tdd_record_add(TDD_STOP, earliest, latest + 4.0 * period_core_ns);
      search_stop_latest = latest;
      lock_events.predict_within(latest, 0, 1'b1, latest - earliest + 4.0 * period_core_ns,
                                 120.0 * period_core_ns);
      if (last_loop_valid_predicted)
        loop_events.predict_within(latest, -1, 1'b1, latest - earliest + 4.0 * period_core_ns,
                                   120.0 * period_core_ns);
    end
  endfunction

  bit      search_rise_pending = 1'b0;
  realtime search_stop_latest = 1.0e12;

  // called once the window of the last change has passed
  function automatic void settle_core_change();
    bit was_searching;
    if (!core_change_open)
      return;
    was_searching = core_config.search_en;
    core_change_open = 1'b0;
    core_config = core_next_config.copy();
    search_nid2 = search_nid2_next;
    search_rise_pending = 1'b0;
    if (was_searching && !core_config.search_en) begin
      search_on = 1'b0;
      search_aligned = 1'b0;
      estimator_reset();
      last_loop_valid_predicted = 1'b0;
      core_restart_time = $realtime;
    end
    search_stop_latest = 1.0e12;
    if (tdd_enable_pending) begin
      tdd_enable_pending = 1'b0;
      tdd_enabled = 1'b1;
      tdd_stable_from = $realtime;
    end
  endfunction

  // ===========================================================
  // Resets
  // ===========================================================

  task automatic serve_assert_smp_reset();
    rst_smp_n = 1'b0;
    smp_assert_time = $realtime;
    smp_reset_seen = 1'b1;
    drain_residues();
    smp_started = 1'b0;
    core_stop(1'b1);
  endtask

  task automatic serve_release_smp_reset();
    rst_smp_n = 1'b1;
    if (rst_core_n)
      restart_rise = core_rise;
    smp_release_time = $realtime;
    smp_release_edge = smp_edge;
    core_held = 1'b0;
    core_restart_known();
  endtask

  task automatic serve_assert_core_reset();
    rst_core_n = 1'b0;
    core_assert_time = $realtime;
    core_reset_seen = 1'b1;
    core_stop(1'b0);
  endtask

  task automatic serve_release_core_reset();
    rst_core_n = 1'b1;
    if (rst_smp_n)
      restart_rise = core_rise;
    // the core takes the FIFO's next word as sample 0
    core_offset_known = 1'b0;
    core_offset_low = history_count + pending_time.size() / 8 - 2;
    core_offset_high = history_count + pending_time.size() / 8 + 8;
    core_restart_unknown();
  endtask

  task automatic serve_assert_cfg_reset();
    rst_cfg_n = 1'b0;
    cfg_assert_time = $realtime;
    cfg_reset_seen = 1'b1;
    staged = new();
  endtask

  task automatic serve_release_cfg_reset();
    ring_config defaults;
    rst_cfg_n = 1'b1;
    -> bench_wake;
    cfg_release_time = $realtime;
    defaults = new();
    staged = defaults.copy();
    canceller.add_config($realtime, $realtime + SETTLE_NS, defaults);
    if (defaults.freq_k != decimator.freq_k || defaults.quant_shift != decimator.quant_shift)
      history_known_until = history_count;
    core_change($realtime, $realtime + SETTLE_NS, defaults);
  endtask

  // Both resets act on the core datapath. Pending outputs that the
  // bench can still check are checked.
  function automatic void core_stop(bit from_smp);
    drain_residues();
    tdd_judge_drop();
    corr_time.delete();
    corr_xcorr.delete();
    corr_mag.delete();
    search_on = 1'b0;
    search_aligned = 1'b0;
    estimator_reset();
    lock_events.predict($realtime, 0, 1);
    if (last_loop_valid_predicted)
      loop_events.predict($realtime, -1, 1);
    last_loop_valid_predicted = 1'b0;
    // rst_smp_n reaches the core through a synchronizer
    core_ignore_until = $realtime + (from_smp ? 5.0 : 1.0) * period_core_ns;
    if (from_smp) begin
      core_held = 1'b1;
      core_hold_until = $realtime + 4.0 * period_core_ns;
    end
  endfunction

  // Configuration after a reset: defaults, then the reload.
  function automatic void core_reload_window();
    ring_config defaults;
    defaults = new();
    if (core_change_open)
      settle_core_change();
    core_config = defaults.copy();
    search_nid2 = 0;
    core_change($realtime, $realtime + RELOAD_NS, staged, 1'b1);
  endfunction

  function automatic void core_restart_known();
    core_offset = 0;
    core_offset_known = 1'b1;
    search_restart_case = 1'b1;
    search_first_low = 8;
    search_first_high = 8;
    begin_search_watch();
  endfunction

  function automatic void core_restart_unknown();
    search_restart_case = 1'b1;
    search_first_low = core_offset_low + 8;
    search_first_high = core_offset_high + 8;
    core_reload_window();
    begin_search_watch();
  endfunction

  function automatic void begin_search_watch();
    core_restart_time = $realtime;
    search_on = core_config.search_en || (core_change_open && core_next_config.search_en);
    search_aligned = 1'b0;
    search_estimator_trusted = 1'b1;
    tdd_record_add(TDD_TRUST, $realtime, $realtime, 1);
    estimator_reset();
    search_starts++;
  endfunction

  // ===========================================================
  // Test mode
  // ===========================================================

  // Domain cycles are the functional edges in func mode, the scan_clk
  // edges in shift, and in capture the 3rd and 4th edges of the selected
  // domain's clock after scan_en falls. The search and the residues step
  // with them, so PSS outputs stay a multiple of a slot apart and
  // residues two domain cycles apart.
  int test_core_cycles = 0;
  int test_smp_cycles = 0;
  int test_core_capture = 0;
  int test_smp_capture = 0;
  bit test_capture_open = 1'b0;
  int test_last_pss = -1;
  int test_pss_outputs = 0;
  int test_last_residue = -1;
  int test_residues = 0;
  int test_intervals = 0;
  bit chains_seen = 1'b0;

  task automatic test_sample_core();
    #(2.0);
    if (chains_seen)
      return;
    if (sts_corr_valid === 1'b1 && sts_corr_xcorr === 1'b0) begin
      if (test_last_pss >= 0 && (test_core_cycles - test_last_pss) % 16 != 0)
        fail($sformatf("PSS outputs %0d clk_core domain cycles apart in a test pattern set, not a multiple of the slot",
                       test_core_cycles - test_last_pss));
      else if (test_last_pss >= 0)
        test_intervals++;
      test_last_pss = test_core_cycles;
      test_pss_outputs++;
    end
  endtask

  task automatic test_sample_smp();
    #(2.0);
    if (chains_seen)
      return;
    if (res_valid === 1'b1) begin
      if (test_last_residue >= 0 && test_smp_cycles - test_last_residue != 2)
        fail($sformatf("residues %0d clk_smp domain cycles apart in a test pattern set, expected 2",
                       test_smp_cycles - test_last_residue));
      test_last_residue = test_smp_cycles;
      test_residues++;
    end
  endtask

  // These wake on the clocks only while test_counting is set.
  bit test_counting = 1'b0;

  always begin : test_core_edges
    bit counted;
    while (!test_counting)
      @(bench_wake);
    while (test_phase) begin
      @(posedge clk_core);
      if (!test_phase)
        break;
      counted = !test_mode;
      if (test_mode && test_capture_open) begin
        test_core_capture++;
        counted = (test_dom_sel == 2'b01) && (test_core_capture == 3 || test_core_capture == 4);
      end
      if (counted) begin
        test_core_cycles++;
        test_sample_core();
      end
    end
  end

  always begin : test_smp_edges
    bit counted;
    while (!test_counting)
      @(bench_wake);
    while (test_phase) begin
      @(posedge clk_smp);
      if (!test_phase)
        break;
      counted = !test_mode;
      if (test_mode && test_capture_open) begin
        test_smp_capture++;
        counted = (test_dom_sel == 2'b10) && (test_smp_capture == 3 || test_smp_capture == 4);
      end
      if (counted) begin
        test_smp_cycles++;
        test_sample_smp();
      end
    end
  end

  // Mode pins change 1 ns after a falling edge of clk_core, away from
  // any clk_smp edge.
  task automatic test_at_core_low();
    realtime into;
    forever begin
      @(negedge clk_core);
      #(1.0);
      into = $realtime - edge_time[smp_edge & 255];
      if (into > 1.5 && into < PERIOD_SMP_NS - 1.5)
        break;
    end
  endtask

  task automatic test_shift(input int pulses);
    test_at_core_low();
    scan_en = 1'b1;
    #(PERIOD_SMP_NS + 4.0);
    // every scan flop of both domains takes each shift pulse
    repeat (pulses) begin
      scan_clk = 1'b1;
      test_core_cycles++;
      test_smp_cycles++;
      fork
        test_sample_core();
        test_sample_smp();
      join
      #(PERIOD_SCAN_NS / 2.0 - 2.0);
      scan_clk = 1'b0;
      #(PERIOD_SCAN_NS / 2.0);
    end
    #(PERIOD_SMP_NS + 4.0);
  endtask

  task automatic test_capture(input bit [1:0] domain);
    test_dom_sel = domain;
    test_at_core_low();
    test_core_capture = 0;
    test_smp_capture = 0;
    test_capture_open = 1'b1;
    scan_en = 1'b0;
    repeat (12)
      @(posedge clk_smp);
    test_at_core_low();
    test_capture_open = 1'b0;
  endtask

  // scan_out is tied low in the RTL and ends the chains in the scan
  // netlist. Ones and then zeros are shifted in for longer than the
  // longest chain, so every scan_out follows them in the netlist and stays
  // low in the RTL. Where the chains show, each shift pulse moves them, and
  // the checks of the pattern sets, which take a shift pulse as a
  // functional cycle, are left out.
  localparam int FLUSH_PULSES = 1000;

  task automatic test_flush();
    bit [7:0] after_ones;
    bit [7:0] after_zeros;
    test_dom_sel = 2'b00;
    test_at_core_low();
    test_mode = 1'b1;
    test_at_core_low();
    scan_en = 1'b1;
    #(PERIOD_SMP_NS + 4.0);
    for (int value = 1; value >= 0; value--) begin
      scan_in = {8{value[0]}};
      repeat (FLUSH_PULSES) begin
        #(PERIOD_SCAN_NS / 2.0);
        scan_clk = 1'b1;
        #(PERIOD_SCAN_NS / 2.0);
        scan_clk = 1'b0;
      end
      #(PERIOD_SCAN_NS / 2.0 - 5.0);
      if (value == 1)
        after_ones = scan_out;
      else
        after_zeros = scan_out;
      #(5.0);
    end
    scan_in = 8'h00;
    test_at_core_low();
    scan_en = 1'b0;
    #(PERIOD_SMP_NS + 4.0);
    test_at_core_low();
    test_mode = 1'b0;
    if (after_ones === 8'hff && after_zeros === 8'h00) begin
      chains_seen = 1'b1;
      note("test mode: every scan_out follows the ones and zeros shifted in, so the pattern sets run unchecked");
    end else if (after_ones !== 8'h00 || after_zeros !== 8'h00) begin
      fail($sformatf("scan_out %h after shifting in ones and %h after zeros", after_ones, after_zeros));
    end
  endtask

  // one pattern set from func mode back to func mode, with outputs on
  // both sides of it
  task automatic test_patterns(input bit [1:0] domain[], input int pulses[]);
    int pss_before;
    pss_before = test_pss_outputs;
    test_dom_sel = 2'b00;
    test_at_core_low();
    test_mode = 1'b1;
    foreach (domain[j]) begin
      test_shift(pulses[j]);
      test_capture(domain[j]);
    end
    test_shift(pulses[domain.size()]);
    test_dom_sel = 2'b00;
    test_at_core_low();
    scan_en = 1'b0;
    #(PERIOD_SMP_NS + 4.0);
    test_at_core_low();
    test_mode = 1'b0;
    wait_core_cycles(8 * 16);
    if (!chains_seen && test_pss_outputs < pss_before + 2)
      fail("no PSS output after a test pattern set");
  endtask

  // The tester stops clk_cfg and drives scan_clk itself. The block is
  // restarted from its resets afterwards, since the patterns leave the
  // bench models behind.
  task automatic run_test_mode(input ring_config value);
    realtime limit;
    drain_residues();
    wait_smp_cycles(4);
    cfg_clock_held = 1'b1;
    scan_clock_free = 1'b0;
    scan_clk = 1'b0;
    test_phase = 1'b1;
    test_flush();
    test_counting = 1'b1;
    -> bench_wake;
    limit = $realtime + 20000.0;
    while (!chains_seen && test_pss_outputs < 4 && $realtime < limit)
      wait_core_cycles(16);
    if (!chains_seen && test_pss_outputs < 4)
      fail("no PSS outputs before the test patterns");

    test_patterns('{2'b01}, '{5, 0});
    test_patterns('{2'b10}, '{3, 0});
    test_patterns('{2'b00}, '{7, 0});
    test_patterns('{2'b11}, '{6, 0});
    test_patterns('{2'b01, 2'b01, 2'b10}, '{4, 9, 2, 1});
    test_patterns('{2'b01}, '{0, 0});
    wait_core_cycles(4 * 16);
    if (!chains_seen) begin
      if (test_intervals < 20 || test_residues < 200)
        fail($sformatf("test mode: only %0d PSS intervals and %0d residues", test_intervals, test_residues));
      note($sformatf("test mode: %0d PSS intervals and %0d residues in domain cycles", test_intervals,
                     test_residues));
    end

    test_phase = 1'b0;
    test_counting = 1'b0;
    scan_clock_free = 1'b1;
    -> bench_wake;
    cfg_clock_held = 1'b0;
    power_up(value);
  endtask

  // ===========================================================
  // Model cases
  // ===========================================================

  localparam int CASE_LINES = 262144;

  bit [127:0] case_header[64];
  bit [48:0]  case_stim[CASE_LINES];
  bit [31:0]  case_residue[256];
  bit [15:0]  case_pss[131072];
  int         case_events[1024];
  int         case_sweeps[8192];
  int         case_tdd[256];
  bit         case_playing = 1'b0;
  int         case_segment = 0;
  int         case_line = 0;
  int         case_loop = 0;
  int         case_segment_start[4];
  longint     case_played = 0;
  longint     case_valid_played = 0;
  int         case_history_end = 1 << 30;
  longint     case_zero_left = 0;
  string      case_name = "";

  // residues with res_valid, CRC as zlib's
  longint     case_residues = 0;
  bit [31:0]  case_crc = 32'hffff_ffff;
  int         case_checkpoint = 0;
  int         case_residue_errors = 0;
  int         case_sweep = 0;
  int         case_confirm = 0;
  int         case_pss_checked = 0;

  function automatic bit [31:0] crc_byte(bit [31:0] crc, bit [7:0] value);
    crc ^= {24'h0, value};
    for (int b = 0; b < 8; b++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hedb8_8320) : (crc >> 1);
    return crc;
  endfunction

  function automatic int case_header_int(int word);
    return int'(case_header[word][31:0]);
  endfunction

  task automatic load_case(input string name);
    string base;
    case_name = name;
    base = {"tests/cases/", name, "/"};
    foreach (case_header[j])
      case_header[j] = '0;
    foreach (case_events[j])
      case_events[j] = 0;
    foreach (case_tdd[j])
      case_tdd[j] = 0;
    $readmemh({base, "header.hex"}, case_header);
    if (case_header[0] != 1 || case_header[3] == 0 || case_header[3] > 4) begin
      fail($sformatf("case %s: header.hex missing or of another format", name));
      return;
    end
    if (case_header_int(4) + case_header_int(5) + case_header_int(6) + case_header_int(7) > CASE_LINES) begin
      fail($sformatf("case %s: stimulus longer than the bench holds", name));
      return;
    end
    $readmemh({base, "stim.hex"}, case_stim);
    $readmemh({base, "residue.hex"}, case_residue);
    $readmemh({base, "pss.hex"}, case_pss);
    $readmemh({base, "events.hex"}, case_events);
    $readmemh({base, "sweeps.hex"}, case_sweeps);
    $readmemh({base, "tdd.hex"}, case_tdd);
    case_segment_start[0] = 0;
    for (int j = 1; j < 4; j++)
      case_segment_start[j] = case_segment_start[j - 1] + case_header_int(3 + j);
    case_segment = 0;
    case_line = 0;
    case_loop = 0;
    case_played = 0;
    case_valid_played = 0;
    case_history_end = 1 << 30;
    case_residues = 0;
    case_crc = 32'hffff_ffff;
    case_checkpoint = 0;
    case_sweep = 0;
    case_confirm = 0;
    case_pss_checked = 0;
  endtask

  // next line of the case, 0 for a gap or after the end
  function automatic bit case_sample(output int s_rx_i, output int s_rx_q,
                                     output int s_cp_i, output int s_cp_q);
    bit [48:0] line;
    s_rx_i = 0;
    s_rx_q = 0;
    s_cp_i = 0;
    s_cp_q = 0;
    if (case_segment >= case_header_int(3))
      return 1'b0;
    line = case_stim[case_segment_start[case_segment] + case_line];
    case_played++;
    case_line++;
    if (case_line >= case_header_int(4 + case_segment)) begin
      case_line = 0;
      case_loop++;
      if (case_loop >= case_header_int(8 + case_segment)) begin
        case_loop = 0;
        case_segment++;
      end
    end
    if (line[48])
      case_valid_played++;
    s_rx_i = int'($signed(line[11:0]));
    s_rx_q = int'($signed(line[23:12]));
    s_cp_i = int'($signed(line[35:24]));
    s_cp_q = int'($signed(line[47:36]));
    return line[48];
  endfunction

  // input samples that cover every event, sweep and TDD stretch
  function automatic longint case_horizon();
    int last;
    last = 0;
    for (int j = 0; j < case_header_int(21); j++)
      if (case_event_field(j, 0) <= 9 && case_event_field(j, 4) > last)
        last = case_event_field(j, 4);
    for (int j = 0; j < case_header_int(22); j++)
      if (case_sweeps[132 * j + 3] + 100 > last)
        last = case_sweeps[132 * j + 3] + 100;
    for (int j = 0; j < case_header_int(23); j++)
      if (case_tdd[7 * j + 1] > last)
        last = case_tdd[7 * j + 1];
    return 8 * longint'(last + 250);
  endfunction

  function automatic bit case_done();
    return case_segment >= case_header_int(3);
  endfunction

  // every residue with res_valid, in order
  function automatic void case_residue_check(int value_i, int value_q);
    bit [23:0] word;
    if (!case_playing || case_residues >= case_header_int(14))
      return;
    word = {12'(value_q), 12'(value_i)};
    if (case_residues < case_header_int(15) && word != case_residue[case_residues][23:0])
      if (case_residue_errors++ == 0)
        fail($sformatf("case %s: residue %0d is %h, the model gives %h", case_name, case_residues,
                       word, case_residue[case_residues][23:0]));
    case_crc = crc_byte(case_crc, word[7:0]);
    case_crc = crc_byte(case_crc, word[15:8]);
    case_crc = crc_byte(case_crc, word[23:16]);
    case_residues++;
    if (case_residues % case_header_int(16) == 0 && case_checkpoint < case_header_int(17)) begin
      if ((~case_crc) != case_residue[case_header_int(15) + case_checkpoint])
        if (case_residue_errors++ == 0)
          fail($sformatf("case %s: residues %0d to %0d differ from the model (CRC %h, expected %h)",
                         case_name, case_residues - case_header_int(16), case_residues - 1, ~case_crc,
                         case_residue[case_header_int(15) + case_checkpoint]));
      case_checkpoint++;
    end
  endfunction

  function automatic void case_pss_check(int p, int mag);
    if (!case_playing || p >= case_header_int(20) || p + 131 >= case_history_end)
      return;
    if (case_pss[p] != mag)
      fail($sformatf("case %s: PSS output at p %0d is %0d, the model gives %0d", case_name, p, mag,
                     case_pss[p]));
    case_pss_checked++;
  endfunction

  function automatic int case_event_field(int index, int field);
    return case_events[5 * index + field];
  endfunction

  // a confirmed SSB at the ports against the next kind 8 event
  function automatic void case_confirm_check(int position);
    int index;
    int seen;
    if (!case_playing)
      return;
    seen = 0;
    index = -1;
    for (int j = 0; j < case_header_int(21); j++)
      if (case_event_field(j, 0) == 8) begin
        if (seen == case_confirm)
          index = j;
        seen++;
      end
    if (index < 0) begin
      if (history_count - core_offset < case_header_int(19) - 300)
        fail($sformatf("case %s: sts_ssb_event %0d at position %0d, the model has %0d", case_name,
                       case_confirm + 1, position, seen));
    end else if (case_event_field(index, 3) != position)
      fail($sformatf("case %s: sts_ssb_event %0d at position %0d, the model gives %0d", case_name,
                     case_confirm + 1, position, case_event_field(index, 3)));
    case_confirm++;
  endfunction

  function automatic void case_sweep_check(int lag, int mag, int h);
    int base;
    if (!case_playing || case_sweep >= case_header_int(22) || h + lag + 131 >= case_history_end)
      return;
    base = 132 * case_sweep;
    if (lag == 0 && case_sweeps[base] != h)
      fail($sformatf("case %s: sweep %0d at h %0d, the model gives %0d", case_name, case_sweep, h,
                     case_sweeps[base]));
    if (case_sweeps[base + 4 + lag] != mag)
      fail($sformatf("case %s: sweep %0d lag %0d is %0d, the model gives %0d", case_name, case_sweep,
                     lag, mag, case_sweeps[base + 4 + lag]));
    if (lag == 127) begin
      if (case_sweeps[base + 1] != sweep_best_lag)
        fail($sformatf("case %s: sweep %0d loop delay %0d, the model gives %0d", case_name, case_sweep,
                       sweep_best_lag, case_sweeps[base + 1]));
      case_sweep++;
    end
  endfunction

  // ===========================================================
  // Run steps
  // ===========================================================

  task automatic wait_ns(input realtime length);
    #(length);
  endtask

  task automatic wait_smp_cycles(input int count);
    repeat (count)
      @(posedge clk_smp);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count)
      @(posedge clk_core);
  endtask

  // Resets from time 0, released one by one at random times past
  // their minimum lengths. The stream starts once the configuration
  // has reached both domains.
  // The reset pins start high for three clk_cfg periods, so that each
  // reset synchronizer fills with ones and its output falls when the pin
  // falls. A register with an asynchronous reset on a gated clock is
  // cleared only by that edge in simulation, whatever its start value.
  task automatic serve_power_up(input ring_config value);
    bit [127:0] unused;
    if ($realtime < 1.0)
      wait_ns(3.0 * PERIOD_CFG_NS);
    stop_stream();
    case_playing = 1'b0;
    serve_assert_smp_reset();
    serve_assert_core_reset();
    serve_assert_cfg_reset();
    wait_ns(600.0 + real'(rng.range(0, 300)));
    serve_release_cfg_reset();
    serve_wait_ring_ready();
    serve_ring_write(value, unused);
    wait_ns(real'(rng.range(0, 150)));
    serve_release_core_reset();
    wait_ns(real'(rng.range(0, 150)));
    serve_release_smp_reset();
    wait_ns(SETTLE_NS);
    settle_core_change();
    config_sent_time.delete();
    config_sent_value.delete();
    @(posedge clk_smp);
    start_stream(smp_edge + 3);
  endtask

  // ===========================================================
  // Figures and end of run
  // ===========================================================

  function automatic void print_figures();
    real sum;
    int count;
    int taps;
    int loop;

    // PSS outputs through a backlog
    sum = 0.0;
    count = 0;
    for (int j = 1; j < pss_output_time.size() && count < 256; j++)
      if (pss_output_backlog[j] && pss_output_backlog[j - 1]) begin
        sum += (pss_output_time[j] - pss_output_time[j - 1]) / period_core_ns;
        count++;
      end
    if (count < 256)
      fail($sformatf("only %0d PSS intervals in a backlog, 256 needed", count));
    else
      $display("FIGURE pss_cycles_per_output %0.2f", sum / count);

    if (xcorr_first_sweep_time.size() < 128)
      fail($sformatf("only %0d outputs in the first cross-correlation sweep", xcorr_first_sweep_time.size()));
    else
      $display("FIGURE xcorr_cycles_per_output %0.2f",
               (xcorr_first_sweep_time[127] - xcorr_first_sweep_time[0]) / 127.0 / period_core_ns);

    if (segment_residues > 1) begin
      residue_span_total += last_residue_time - first_residue_time;
      residue_count_total += segment_residues - 1;
      segment_residues = 0;
    end
    if (residue_count_total < 1000)
      fail($sformatf("only %0d residues", residue_count_total));
    else
      $display("FIGURE smp_cycles_per_residue %0.2f",
               residue_span_total / PERIOD_SMP_NS / real'(residue_count_total));

    $display("FIGURE rx_to_residue_cycles %0d", lag_figure);

    if (!canceller.resolved(taps, loop))
      fail("canceller tap count or loop delay not resolved by the workload");
    else begin
      note($sformatf("canceller behaves as %0d taps", taps));
      $display("FIGURE update_to_residue_cycles %0d", 2 * loop);
    end
  endfunction

  task automatic finish_run();
    string message;
    wait_ns(2000.0);
    drain_residues();
    wait_smp_cycles(2);
    message = lock_events.check($realtime - 2000.0);
    if (message != "")
      fail(message);
    message = ssb_events.check($realtime - 2000.0);
    if (message != "")
      fail(message);
    message = loop_events.check($realtime - 2000.0);
    if (message != "") begin
      fail(message);
      note(loop_events.listing());
    end
    message = slot_events.check($realtime - 5000.0);
    if (message != "")
      fail(message);
    // A slot start marks one history sample, which reaches clk_core a
    // fixed time after the pins within a synchronizer cycle, so its lag
    // varies by a few cycles. A frame timer one sample off moves it 260 ns.
    if (slot_events.matched > 1 && slot_events.lag_high - slot_events.lag_low > 6.0 * period_core_ns) begin
      note(slot_events.lag_text);
      fail($sformatf("sts_slot_start follows its history sample from %0.1f to %0.1f ns after the sample pins, more than 6 cycles apart",
                     slot_events.lag_low, slot_events.lag_high));
    end
    if (!stopped_early) begin
      if (canceller.checked < 1000)
        fail($sformatf("only %0d residues checked", canceller.checked));
      if (pss_checked < 100 && test_name != "saturation")
        fail($sformatf("only %0d PSS outputs checked", pss_checked));
      if (status_checks == 0 && test_name inside {"workload", "resets", "ring"})
        fail("no status snapshot checked");
    end
    note($sformatf("TDD outputs judged in %0d clk_core cycles, %0d activations and %0d settings taken over",
                   tdd_cycles_judged, tdd_activations_seen, tdd_settings_seen));
    if (!stopped_early && confirmed_seen > 0) begin
      if (sweep_ends_timed == 0 && sweep_on && !sweep_abandon && $realtime - sweep_event_time > sweep_bound())
        fail($sformatf("%0d confirmed SSBs and no sweep end timed", confirmed_seen));
      if (sweeps_done > 0 && loop_valid_timed == 0)
        fail($sformatf("%0d sweeps ended and no rise of sts_loop_valid timed", sweeps_done));
    end
    if (sweep_ends_timed > 0) begin
      note($sformatf("sweeps end at most %0.1f ns and sts_loop_valid rises at most %0.1f ns after their sts_ssb_event (%0d and %0d timed, bound %0.1f ns)",
                     sweep_end_worst, loop_valid_worst, sweep_ends_timed, loop_valid_timed, sweep_bound()));
      note($sformatf("sweeps start at most %0.1f ns after h + 184 samples and their sts_ssb_event (bound %0.1f ns), and take at most %0.1f ns from lag 0 to lag 127 (bound %0.1f ns)",
                     sweep_start_worst, sweep_start_bound(), sweep_span_worst, sweep_span_bound()));
    end
    note($sformatf("%0d residues, %0d PSS and %0d cross-correlation outputs checked, %0d locks, %0d confirmed SSBs",
                   canceller.checked, pss_checked, xcorr_checked, locks_seen, confirmed_seen));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
    $finish;
  endtask

  // ===========================================================
  // Run helpers
  // ===========================================================

  task automatic wait_lock(input realtime limit);
    realtime start;
    start = $realtime;
    while (sts_ssb_lock !== 1'b1 && $realtime - start < limit)
      @(negedge clk_core);
    if (sts_ssb_lock !== 1'b1)
      fail($sformatf("no lock within %0.0f us", limit / 1000.0));
  endtask

  task automatic write_config(input ring_config value);
    bit [127:0] previous;
    ring_write(value, previous);
  endtask

  // the ring holds what was shifted last
  task automatic serve_read_back(input bit [127:0] expected, input string label);
    bit [127:0] bits;
    serve_ring_exchange(expected, bits);
    if (bits != expected)
      fail($sformatf("%s: ring reads back %h, expected %h", label, bits, expected));
  endtask

  // random release point inside a cycle of the clock
  task automatic at_random_phase(input real period_ns);
    wait_ns(real'(rng.range(200, int'(period_ns * 1000.0) - 200)) / 1000.0);
  endtask

  task automatic pulse_smp_reset(input realtime length);
    assert_smp_reset();
    wait_ns(length);
    release_smp_reset();
  endtask

  task automatic pulse_core_reset(input realtime length);
    assert_core_reset();
    wait_ns(length);
    release_core_reset();
  endtask

  // The first sample after the reset is registered at the 3rd edge.
  task automatic serve_smp_reset_first_sample(input realtime length);
    @(posedge clk_smp);
    at_random_phase(PERIOD_SMP_NS);
    serve_assert_smp_reset();
    wait_ns(length);
    @(posedge clk_smp);
    at_random_phase(PERIOD_SMP_NS);
    serve_release_smp_reset();
    expected_first_edge = smp_edge + 3;
    stream_first_edge = smp_edge + 3;
  endtask

  // The first shift after the reset is taken at the 3rd edge, so the
  // bench shifts ones at the 1st and 2nd, which must be lost.
  task automatic serve_cfg_reset_first_access(input realtime length, input ring_config value);
    bit [127:0] previous;
    bit unused;
    @(posedge clk_cfg);
    wait_ns(20.0);
    serve_assert_cfg_reset();

    // every command held high while the ring is in reset
    @(negedge clk_cfg);
    cfg_sdi = 1'b1;
    cfg_shift = 1'b1;
    cfg_update = 1'b1;
    cfg_capture = 1'b1;
    wait_ns(length);
    @(posedge clk_cfg);
    wait_ns(real'(rng.range(1, 40)));
    serve_release_cfg_reset();
    ring_cycle(1'b1, 1'b1, 1'b0, 1'b0, unused);
    ring_cycle(1'b1, 1'b1, 1'b0, 1'b0, unused);
    staged = value.copy();
    for (int i = 0; i < 128; i++)
      ring_cycle(value.pack()[i], 1'b1, 1'b0, 1'b0, previous[i]);
    ring_idle();
    if (previous != '0)
      fail($sformatf("ring after rst_cfg_n holds %h, expected 0 and no shift before the 3rd edge",
                     previous));
    serve_ring_update();
    serve_read_back(value.pack(), "ring after the first access");
  endtask

  function automatic ring_config base_config();
    ring_config value;
    value = new();
    value.adapt_en = 1;
    value.adapt_force = 1;
    value.lms_mu = 6;
    value.cp_delay = 12;
    value.quant_shift = 14;
    value.search_en = 1;
    value.pss_nid2 = 1;
    value.ssb_period = 1024;
    value.pss_threshold = 440;
    value.lock_count = 2;
    value.miss_limit = 2;
    value.frame_offset = 0;
    value.tdd_period = 384;
    value.tdd_dl_len = 160;
    return value;
  endfunction

  function automatic void base_scene();
    quiet_scene();
    source_period = 1024;
    add_ssb(300, 1, 14.0, 14.0);
    set_leakage(3 + 12, 0.30, 0.10, -0.12, 0.05, 0.04, -0.02);
  endfunction

  // ===========================================================
  // Runs
  // ===========================================================

  task automatic run_workload();
    ring_config value;
    canceller_loops = {1, 2, 3, 4, 5};
    base_scene();
    value = base_config();
    value.search_en = 0;
    power_up(value);

    // backlog of about 400 windows
    wait_ns(140000.0);
    value.search_en = 1;
    write_config(value);
    wait_lock(900000.0);

    // the controller writes the frame offset after the lock
    wait_ns(20000.0);
    value.frame_offset = 1000;
    write_config(value);
    wait_ns(60000.0);
    check_status();
    wait_ns(120000.0);
    check_status();

    // rst_smp_n alone while locked, then a new lock. A stronger SSB in
    // the first span only makes a candidate that two misses drop, and
    // a periodic copy makes the sweep's largest magnitudes tie. The pulse
    // and the SSB are placed by the sample count, so that the sample
    // domain restarts at the same decimation phase at any clk_core period.
    phase("rst_smp_n while locked");
    source_copy_period = 37;
    pulse_smp_reset_at(next_source_index(1024, RELOCK_INDEX), 6144);
    while (!smp_started)
      @(posedge clk_smp);
    note($sformatf("sample domain restarted at decimation phase %0d", restart_source % 8));
    begin
      longint start;
      longint main_position;
      start = source_index / 8;
      main_position = ((300 - start) % 1024 + 1024) % 1024;
      source_once_history = start + 1024 + (main_position + 400) % 1024;
      source_once_nid2 = 1;
      source_once_amplitude = 20.0;
    end
    wait_ns(5000.0);
    check_status();
    wait_lock(2000000.0);
    wait_ns(40000.0);
  endtask

  // first source sample to come whose index has the given remainder
  function automatic longint next_source_index(int modulus, int index);
    return source_index + 8 + (((index - source_index - 8) % modulus) + modulus) % modulus;
  endfunction

  // rst_smp_n asserted once the source sample 'index' is on the pins, and
  // released 'cycles' clk_smp cycles later
  task automatic pulse_smp_reset_at(input longint index, input int cycles);
    do begin
      @(posedge clk_smp);
      #(2.0);
    end while (drive_index[(smp_edge + 1) & 255] < index);
    assert_smp_reset();
    repeat (cycles)
      @(posedge clk_smp);
    #(2.0);
    release_smp_reset();
  endtask

  // The sample domain restarts at each of the 8 input samples of a history
  // sample under the same SSB, moved to 12 history samples after each
  // restart. Restarts follow each other by a fixed count of source samples,
  // one more than a whole count of history samples. Every PSS output is
  // checked against the model as always, and the lock that the first span
  // and the window after it give, or its absence, must follow the model at
  // pss_threshold.
  localparam int RELOCK_INDEX      = 0;
  localparam int DECIMATION_INDEX  = 0;
  localparam int DECIMATION_SSB    = 12;
  localparam int DECIMATION_STEP   = 8 * 2256 + 1;

  int decimation_peak[8];
  int decimation_peak_p[8];
  int decimation_burst[8][3];
  bit decimation_lock[8];
  bit decimation_design_lock[8];
  bit [7:0] decimation_phases_met = '0;

  task automatic decimation_phases();
    ring_config value;
    longint next;
    phase("decimation phases");
    value = base_config();
    next = next_source_index(1024, DECIMATION_INDEX);
    for (int step = 0; step < 8; step++) begin
      int locks_before;
      int decimation;
      int decide_p;
      int peak;
      int peak_p;
      realtime limit;
      locks_before = locks_seen;
      pulse_smp_reset_at(next, 40);
      next += DECIMATION_STEP;
      foreach (restart_mag[j])
        restart_mag[j] = -1;
      while (!smp_started)
        @(posedge clk_smp);
      decimation = int'(restart_source % 8);
      decimation_phases_met[decimation] = 1'b1;
      source_ssb_offset[0] = int'((restart_source / 8 + DECIMATION_SSB) % source_period);

      // wait for the window one period after the first span
      decide_p = 2 * source_period + DECIMATION_SSB + 4;
      limit = $realtime + real'(decide_p + 300) * WORD_NS;
      while ((!search_aligned || search_next <= decide_p) && $realtime < limit)
        wait_ns(1000.0);
      wait_ns(200.0 * period_core_ns);

      peak = -1;
      peak_p = 0;
      for (int burst = 0; burst < 3; burst++) begin
        decimation_burst[decimation][burst] = -1;
        for (int k = -8; k < 16; k++) begin
          int at;
          at = burst * source_period + DECIMATION_SSB + k;
          if (at >= 0 && restart_mag[at] > decimation_burst[decimation][burst])
            decimation_burst[decimation][burst] = restart_mag[at];
          if (at >= 0 && restart_mag[at] > peak) begin
            peak = restart_mag[at];
            peak_p = at;
          end
        end
      end
      decimation_peak[decimation] = peak;
      decimation_peak_p[decimation] = peak_p;
      decimation_lock[decimation] = (locks_seen > locks_before);
      if (decimation_burst[decimation][1] < 0 || decimation_burst[decimation][2] < 0)
        fail($sformatf("decimation phase %0d: the SSB's PSS outputs were not all checked", decimation));
      decimation_design_lock[decimation] = (sts_ssb_lock === 1'b1);
      if ((sts_ssb_lock === 1'b1) != decimation_lock[decimation])
        fail($sformatf("decimation phase %0d: sts_ssb_lock %0b, the model gives %0b (peaks %0d and %0d against pss_threshold %0d)",
                       decimation, sts_ssb_lock, decimation_lock[decimation], decimation_burst[decimation][1],
                       decimation_burst[decimation][2], value.pss_threshold));
      note($sformatf("decimation phase %0d: PSS peak %0d at p %0d (neighbours %0d and %0d), bursts %0d %0d %0d, lock %0b",
                     decimation, peak, peak_p, restart_mag[peak_p - 1], restart_mag[peak_p + 1],
                     decimation_burst[decimation][0], decimation_burst[decimation][1],
                     decimation_burst[decimation][2], decimation_lock[decimation]));
    end
    if (decimation_phases_met != 8'hff)
      fail($sformatf("the sample domain restarted at decimation phases %b, not at all 8", decimation_phases_met));

    // both outcomes at pss_threshold
    begin
      int model_locks;
      int design_locks;
      model_locks = 0;
      design_locks = 0;
      foreach (decimation_lock[j]) begin
        model_locks += decimation_lock[j];
        design_locks += decimation_design_lock[j];
      end
      if (model_locks == 0 || model_locks == 8 || design_locks == 0 || design_locks == 8)
        fail($sformatf("decimation phases: the model locks at %0d and sts_ssb_lock rises at %0d of 8 phases, so the lock check never sees both outcomes",
                       model_locks, design_locks));
    end
    begin
      int best;
      int worst;
      best = 0;
      worst = 1 << 30;
      foreach (decimation_peak[j]) begin
        if (decimation_peak[j] > best)
          best = decimation_peak[j];
        if (decimation_peak[j] < worst)
          worst = decimation_peak[j];
      end
      note($sformatf("decimation phases: PSS peak %0d to %0d, worst-phase loss %0.1f%%", worst, best,
                     100.0 * real'(best - worst) / real'(best)));
    end
  endtask

  // T that the bench model gives history sample m
  function automatic int model_frame_time(int m);
    return ((tdd_offset + m - core_offset + 1) % FRAME + FRAME) % FRAME;
  endfunction

  // An update reaches clk_core about 230 ns after the clk_cfg edge that
  // takes cfg_update, and T follows the sample pins by about 325 ns, so
  // the edge is placed 95 ns after the pins of the sample that brings T
  // to the chosen phase.
  task automatic update_at_phase(input ring_config value, input int period, input int target);
    bit [127:0] previous;
    int last;
    int m;
    realtime edge_time;
    staged = value.copy();
    ring_exchange(value.pack(), previous);
    last = history_count - 1;
    m = last + int'(($realtime + 400.0 - history_time[last]) / WORD_NS) + 1;
    while (model_frame_time(m) % period != target)
      m++;
    edge_time = history_time[last] + real'(m - last) * WORD_NS + 95.0;
    while ($realtime + 1.5 * PERIOD_CFG_NS < edge_time - 0.5 * PERIOD_CFG_NS)
      @(negedge clk_cfg);
    ring_update();
  endtask

  // PSS outputs rise at the edges X + 16m + 1, and the edge that copies an
  // update is the 3rd clk_core edge after its request, which rises two
  // clk_cfg cycles after cfg_update. The update is aimed at the chosen slot
  // cycle from the clock periods, and the slot cycle that the copy really
  // took is then found from the edge times. It counts only when the slot
  // that holds the copy edge gives a PSS output, because a slot without a
  // ready window would show no fault in the edge that takes pss_nid2.
  bit [15:0] slot_phases_met = '0;
  int        slot_phase_updates = 0;

  // slot cycle of the 3rd clk_core edge after a request, -1 when an edge
  // coincides with the request
  function automatic int copy_slot_phase(realtime request, realtime last_rise, int rise);
    real edges;
    int  after;
    edges = (request - last_rise) / period_core_ns;
    if (edges - $floor(edges) < 0.01 || edges - $floor(edges) > 0.99)
      return -1;
    after = rise + int'($floor(edges)) + 1;
    return ((after + 2 - (last_pss_rise - 1)) % 16 + 16) % 16;
  endfunction

  task automatic update_at_slot_phase(input ring_config value, input int slot_phase);
    bit [127:0] previous;
    realtime request;
    int found;
    int copy_rise;
    int output_rise;
    int tries;
    staged = value.copy();
    ring_exchange(value.pack(), previous);
    if (last_pss_rise < 0)
      fail("no PSS output to align a pss_nid2 update to");
    tries = 0;
    forever begin
      @(negedge clk_cfg);
      tries++;
      if (copy_slot_phase($realtime + 3.5 * PERIOD_CFG_NS, core_rise_time[core_rise % RISES_KEPT],
                          core_rise) == slot_phase || tries > 4000)
        break;
    end
    ring_update();
    repeat (2)
      @(posedge clk_cfg);
    request = $realtime;
    wait_core_cycles(4);
    found = -1;
    copy_rise = 0;
    for (int e = core_rise; e > core_rise - 8; e--)
      if (core_rise_time[e % RISES_KEPT] < request && found < 0) begin
        found = copy_slot_phase(request, core_rise_time[e % RISES_KEPT], e);
        copy_rise = e + 3;
      end
    slot_phase_updates++;
    if (found < 0)
      return;

    // Outputs that rise before edge E + 15 take the old reference and the
    // rest the new one. The monitor sees an output half a cycle after its
    // edge, so the limit lies between the two.
    nid2_old_until = core_rise_time[copy_rise % RISES_KEPT] + 15.0 * period_core_ns;
    nid2_new_from = nid2_old_until;

    // the PSS output of the slot that holds the copy edge
    output_rise = copy_rise - found + 17;
    while (core_rise <= output_rise)
      @(posedge clk_core);
    @(negedge clk_core);
    if (last_pss_rise == output_rise)
      slot_phases_met[found] = 1'b1;
  endtask

  // moved between two bursts, away from any window
  task automatic move_ssb(input int delta);
    while ((source_index / 8) % source_period < source_ssb_offset[0] + 300 ||
           (source_index / 8) % source_period > source_ssb_offset[0] + 600)
      wait_ns(1000.0);
    source_ssb_offset[0] += delta;
  endtask

  // tdd_period, tdd_dl_len, frame_offset and both pattern fields changed
  // in downlink, in uplink and around both switch points
  task automatic run_tdd_changes();
    ring_config value;
    ring_config next;
    int phases[8];
    // an SSB early in the period locks at the first window after the first span
    base_scene();
    source_ssb_offset[0] = 4;
    value = base_config();
    value.tdd_period = 32;
    value.tdd_dl_len = 16;
    power_up(value);
    wait_lock(900000.0);
    wait_ns(10000.0);
    value.frame_offset = 500;
    write_config(value);
    wait_ns(20000.0);

    for (int target = 0; target < 8; target++)
      for (int kind = 0; kind < 5; kind++) begin
        int period;
        int length;
        // the SSB moves a sample later and back, so that confirmed SSBs
        // move T while the patterns change
        if (kind == 0 && (target == 2 || target == 6))
          move_ssb((target == 2) ? 1 : -1);
        next = value.copy();
        case (kind)
          0: next.tdd_period = 40;
          1: next.tdd_dl_len = 24;
          2: next.frame_offset = value.frame_offset + 37;
          3: begin
            next.tdd_period = 64;
            next.tdd_dl_len = 48;
          end
          default: begin
            next.tdd_period = 32;
            next.tdd_dl_len = 16;
          end
        endcase
        period = value.tdd_period;
        length = value.tdd_dl_len;
        phases = '{3 * length / 4, length - 1, length, length + 1, (length + period) / 2, period - 1, 0, 1};
        phase($sformatf("TDD change %0d at T mod %0d = %0d: %s", kind, period, phases[target],
                        next.describe()));
        update_at_phase(next, period, phases[target]);
        value = next;
      end
    wait_ns(10000.0);
  endtask

  task automatic run_resets();
    ring_config value;
    ring_config other;
    int         cfg_pulse_edge;
    realtime    cfg_pulse_offset;
    base_scene();

    // random start
    source_random = 1'b1;
    value = base_config();
    value.lms_mu = rng.range(3, 9);
    value.cp_delay = rng.range(0, 40);
    power_up(value);
    wait_ns(20000.0);
    source_random = 1'b0;
    wait_ns(20000.0);

    // rst_smp_n alone, first sample at the first edge allowed
    smp_reset_first_sample(400.0);
    wait_ns(45000.0);
    check_status();

    // The FIFO holds 8 words and the read register one more, so a
    // clk_core pause of 6.5 words loses none. Pause and gap make 17
    // words, which moves the read pointer through every value.
    phase("clk_core pauses");
    for (int pause = 0; pause < 8; pause++) begin
      @(negedge clk_core);
      core_pause_start.push_back($realtime);
      core_clock_held = 1'b1;
      wait_ns(6.5 * WORD_NS);
      core_clock_held = 1'b0;
      -> bench_wake;
      core_pause_end.push_back($realtime);
      wait_ns(10.5 * WORD_NS);
    end
    wait_ns(50000.0);
    note($sformatf("%0d PSS windows near a clk_core pause not compared", pause_windows));

    // rst_core_n alone at its minimum length
    @(posedge clk_core);
    at_random_phase(period_core_ns);
    pulse_core_reset(400.0);
    wait_ns(45000.0);

    // rst_cfg_n alone, ring access at the first edge allowed
    other = value.copy();
    other.lms_mu = value.lms_mu + 1;
    other.pss_nid2 = 2;
    cfg_reset_first_access(600.0, other);
    wait_ns(45000.0);
    check_status();

    // all three at their minimum lengths
    source_random = 1'b1;
    assert_smp_reset();
    assert_core_reset();
    assert_cfg_reset();
    cfg_pulse_edge = cfg_edge;
    cfg_pulse_offset = $realtime - cfg_rise_time;
    // an assertion on a clk_cfg edge counts from the next edge
    if (cfg_pulse_offset > PERIOD_CFG_NS - 1.0) begin
      cfg_pulse_edge++;
      cfg_pulse_offset = 0.5;
    end
    wait_ns(400.0);
    release_smp_reset();
    release_core_reset();
    // rst_cfg_n spans six clk_cfg rising edges and is released at the
    // same offset after the sixth as it was asserted, because a fixed
    // 600 ns can hold only five edges while clk_cfg runs slow
    while (cfg_edge < cfg_pulse_edge + 6)
      @(posedge clk_cfg);
    #(cfg_pulse_offset);
    release_cfg_reset();
    wait_ns(10000.0);
    source_random = 1'b0;
    wait_ring_ready();
    write_config(value);
    wait_ns(45000.0);

    // each alone once more, mid-traffic with random lengths
    pulse_smp_reset(400.0 + real'(rng.range(0, 800)));
    wait_ns(20000.0);
    pulse_core_reset(400.0 + real'(rng.range(0, 800)));
    wait_ns(42000.0);
    check_status();

    phase("test mode");
    run_test_mode(value);
    wait_ns(45000.0);
  endtask

  // rst_core_n released in each clk_smp cycle of the 16 that carry one
  // FIFO word, and resets in each cycle of a configuration handshake
  task automatic run_crossings();
    ring_config value;
    ring_config other;
    base_scene();
    value = base_config();
    power_up(value);
    wait_ns(40000.0);

    for (int phase = 0; phase < 16; phase++) begin
      int target;
      assert_core_reset();
      wait_ns(400.0 + real'(rng.range(0, 100)));
      // a cycle of chosen phase against the sample count
      target = smp_edge + 4;
      target = target + ((first_sample_edge + phase - target) % 16 + 16) % 16;
      while (smp_edge < target)
        @(posedge clk_smp);
      at_random_phase(PERIOD_SMP_NS);
      release_core_reset();
      wait_ns(40000.0);
    end

    // an update with rst_smp_n asserted in each cycle of its handshake
    other = value.copy();
    for (int delay = 0; delay < 24; delay++) begin
      other.lms_mu = (delay % 2 == 0) ? 5 : 7;
      other.cp_delay = 12 + (delay % 3);
      staged = other.copy();
      begin
        bit [127:0] previous;
        ring_exchange(other.pack(), previous);
      end
      @(negedge clk_cfg);
      ring_update();
      repeat (delay)
        @(posedge clk_smp);
      at_random_phase(PERIOD_SMP_NS);
      pulse_smp_reset(400.0);
      wait_ns(6000.0);
    end

    // and rst_core_n in each of its cycles, seen through pss_nid2
    for (int delay = 0; delay < 6; delay++) begin
      other.pss_nid2 = (delay % 2 == 0) ? 2 : 1;
      staged = other.copy();
      begin
        bit [127:0] previous;
        ring_exchange(other.pack(), previous);
      end
      ring_update();
      repeat (4 * delay)
        @(posedge clk_core);
      at_random_phase(period_core_ns);
      pulse_core_reset(400.0);
      wait_ns(40000.0);
    end

    // Outside the workload, whose activity gives the power figure. The
    // canceller is held and the leakage taken away, so that the residue is
    // the received signal and only the decimation phase moves the peak.
    // scan_clk is held low, as in the runs without resets.
    other = value.copy();
    other.adapt_en = 0;
    write_config(other);
    set_leakage(15, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0);
    wait_ns(SETTLE_NS);
    scan_clock_free = 1'b0;
    decimation_phases();
  endtask

  task automatic run_ring();
    ring_config value;
    ring_config first;
    ring_config second;
    bit [127:0] bits;
    bit unused;
    base_scene();
    value = base_config();
    value.spare[31:30] = 2'b10;
    value.spare[127:125] = 3'b101;
    power_up(value);
    read_back(value.pack(), "ring after the first update");
    wait_ns(40000.0);

    // updates during traffic
    phase("ring updates during traffic");
    for (int j = 0; j < 4; j++) begin
      value.lms_mu = rng.range(4, 9);
      value.cp_delay = rng.range(8, 20);
      value.adapt_en = (j != 2);
      value.pss_nid2 = (j % 2) ? 2 : 1;
      write_config(value);
      wait_ns(15000.0);
    end
    check_status();

    // pss_nid2 reaching clk_core in each cycle of the slot
    phase("pss_nid2 at each slot phase");
    for (int slot_phase = 0; slot_phase < 16; slot_phase++)
      for (int attempt = 0; attempt < 12 && !slot_phases_met[slot_phase]; attempt++) begin
        value.pss_nid2 = (value.pss_nid2 + 1) % 3;
        update_at_slot_phase(value, slot_phase);
      end
    if (slot_phases_met != 16'hffff)
      fail($sformatf("pss_nid2 updates reached clk_core in slot cycles %b, not in all 16", slot_phases_met));
    note($sformatf("pss_nid2 updates reached clk_core in %0d of 16 slot cycles, in %0d updates",
                   $countones(slot_phases_met), slot_phase_updates));
    check_status();

    // shift and update in one cycle: the update takes the ring before the shift
    phase("ring commands in one cycle");
    first = value.copy();
    first.lms_mu = 5;
    first.pss_nid2 = 0;
    staged = first.copy();
    ring_exchange(first.pack(), bits);
    ring_cycle(1'b1, 1'b1, 1'b1, 1'b0, unused);
    ring_idle();
    config_sent(staged);
    read_back({1'b1, first.pack()[127:1]}, "ring after shift with update");
    wait_ns(40000.0);

    // capture and shift: capture wins; capture and update: update takes the configuration
    second = first.copy();
    second.lms_mu = 7;
    staged = second.copy();
    ring_exchange(second.pack(), bits);
    ring_cycle(1'b0, 1'b1, 1'b1, 1'b1, unused);
    ring_idle();
    config_sent(staged);
    ring_exchange(second.pack(), bits);
    if (bits[127:61] != '0)
      fail($sformatf("ring after capture with shift holds %h, not a status snapshot", bits));
    wait_ns(20000.0);
    check_status();

    // each reset alone after one and after two updates
    for (int which = 0; which < 3; which++)
      for (int count = 1; count <= 2; count++) begin
        first = value.copy();
        first.lms_mu = 4 + count;
        first.cp_delay = 9 + which;
        first.pss_nid2 = 2;
        write_config(first);
        if (count == 2) begin
          second = first.copy();
          second.lms_mu = 8;
          second.pss_nid2 = 1;
          second.adapt_en = (which != 1);
          write_config(second);
          first = second;
        end
        wait_ns(SETTLE_NS);
        phase($sformatf("reset %0d alone after %0d updates", which, count));
        case (which)
          0: pulse_smp_reset(400.0 + real'(rng.range(0, 300)));
          1: pulse_core_reset(400.0 + real'(rng.range(0, 300)));
          default: begin
            assert_cfg_reset();
            wait_ns(600.0 + real'(rng.range(0, 300)));
            release_cfg_reset();
          end
        endcase
        wait_ring_ready();
        if (which == 2)
          read_back('0, "ring after rst_cfg_n");
        else
          read_back(first.pack(), "ring after a domain reset");
        wait_ns(40000.0);
        check_status();
        if (which == 2) begin
          write_config(value);
          wait_ns(40000.0);
        end
      end

    // two updates while rst_core_n is held, then the last one acts
    phase("two updates under rst_core_n");
    assert_core_reset();
    first = value.copy();
    first.search_en = 0;
    write_config(first);
    second = value.copy();
    second.pss_nid2 = 2;
    second.lms_mu = 5;
    write_config(second);
    release_core_reset();
    wait_ns(40000.0);

    // rst_cfg_n right after an update: old or new, then the defaults
    phase("rst_cfg_n after an update");
    for (int delay = 0; delay < 4; delay++) begin
      first = second.copy();
      first.lms_mu = 3 + delay;
      staged = first.copy();
      ring_exchange(first.pack(), bits);
      ring_cycle(1'b0, 1'b0, 1'b1, 1'b0, unused);
      ring_idle();
      canceller.add_config($realtime - PERIOD_CFG_NS, $realtime + SETTLE_NS, first, 1'b1);
      repeat (delay)
        @(posedge clk_cfg);
      assert_cfg_reset();
      wait_ns(20000.0);
      release_cfg_reset();
      wait_ns(SETTLE_NS + 5000.0);
      wait_ring_ready();
      write_config(second);
      wait_ns(40000.0);
    end
  endtask

  // the model's cases, played as their description gives
  task automatic serve_run_case(input string name, input longint limit);
    ring_config value;
    bit [127:0] previous;
    status_fields status;
    bit [127:0] bits;
    int actions;
    int locks_before;
    int next_action;
    longint lock_played[$];
    bit last_seen_lock;

    load_case(name);
    if (first_error != "")
      return;
    if (limit < 0) begin
      limit = case_horizon();
      if (limit >= case_header[13])
        limit = 0;
      else
        note($sformatf("case %s: played to %0d of %0d input samples, past its last expected result",
                       name, limit, case_header[13]));
    end
    value = new();
    value.unpack(case_header[2]);
    note($sformatf("case %s: %s", name, value.describe()));
    quiet_scene();

    // all resets, then the ring, then the domains
    if ($realtime < 1.0)
      wait_ns(3.0 * PERIOD_CFG_NS);
    stop_stream();
    case_playing = 1'b0;
    serve_assert_smp_reset();
    serve_assert_core_reset();
    serve_assert_cfg_reset();
    wait_ns(700.0);
    serve_release_cfg_reset();
    serve_wait_ring_ready();
    serve_ring_write(value, previous);
    wait_ns(real'(rng.range(100, 400)));
    serve_release_smp_reset();
    serve_release_core_reset();
    core_restart_known();
    wait_ns(SETTLE_NS);
    settle_core_change();
    config_sent_time.delete();
    config_sent_value.delete();
    case_playing = 1'b1;
    @(posedge clk_smp);
    start_stream(smp_edge + 3);

    actions = case_header_int(24);
    next_action = 0;
    last_seen_lock = 1'b0;
    while (!case_done() && (limit == 0 || case_played < limit)) begin
      bit [127:0] action_config;
      int kind;
      int lock_number;
      longint due;
      if (sts_ssb_lock === 1'b1 && !last_seen_lock)
        lock_played.push_back(case_played);
      last_seen_lock = (sts_ssb_lock === 1'b1);
      if (next_action < actions) begin
        kind = case_header_int(25 + 4 * next_action);
        lock_number = case_header_int(26 + 4 * next_action);
        due = case_header[27 + 4 * next_action];
        action_config = case_header[28 + 4 * next_action];
        if (kind == 2)
          due = (lock_played.size() >= lock_number) ? lock_played[lock_number - 1] + due : -1;
        // shift ahead, update at the due sample
        if (due >= 0 && case_played + 500 >= due) begin
          value.unpack(action_config);
          staged = value.copy();
          serve_ring_exchange(action_config, previous);
          while (case_played < due)
            @(posedge clk_smp);
          serve_ring_update();
          next_action++;
        end
      end
      wait_ns(500.0);
    end
    // a cut case ends here, then the model's tail of zero samples
    if (!case_done())
      case_history_end = int'(case_played / 8) - 1;
    case_segment = case_header_int(3);
    wait_ns(2.0 * PERIOD_SMP_NS * real'(case_header_int(12)) * 0.9);
    serve_ring_status(status, bits);
    if (limit == 0 && status.res_sat_count != case_header_int(18))
      fail($sformatf("case %s: res_sat_count %0d, the model gives %0d", name, status.res_sat_count,
                     case_header_int(18)));
    if (limit == 0 && case_sweep != case_header_int(22))
      fail($sformatf("case %s: %0d sweeps, the model gives %0d", name, case_sweep, case_header_int(22)));
    if (case_pss_checked == 0 && case_event_field(0, 0) == 1)
      fail($sformatf("case %s: no PSS output checked", name));
    if (case_residues != case_valid_played && case_residues < case_header_int(14))
      fail($sformatf("case %s: %0d residues with res_valid for %0d samples with smp_valid", name,
                     case_residues, case_valid_played));
    begin
      int confirms;
      confirms = 0;
      for (int j = 0; j < case_header_int(21); j++)
        if (case_event_field(j, 0) == 8 && 8 * longint'(case_event_field(j, 4) + 200) < case_played)
          confirms++;
      if (case_confirm < confirms)
        fail($sformatf("case %s: %0d sts_ssb_event pulses, the model gives %0d", name, case_confirm,
                       confirms));
    end
    note($sformatf("case %s: %0d residues, %0d PSS outputs, %0d sweeps, %0d confirmed SSBs checked",
                   name, case_residues, case_pss_checked, case_sweep, case_confirm));
    case_playing = 1'b0;
  endtask

  // ===========================================================
  // Bench server
  // ===========================================================

  // Ring, reset and case steps run in this one process. The simulator
  // expands each task at every call, so the runs call small requests
  // and the long bodies exist once.
  localparam int SERVE_EXCHANGE    = 1;
  localparam int SERVE_UPDATE      = 2;
  localparam int SERVE_WRITE       = 3;
  localparam int SERVE_STATUS      = 4;
  localparam int SERVE_CHECK       = 5;
  localparam int SERVE_SMP_LOW     = 6;
  localparam int SERVE_SMP_HIGH    = 7;
  localparam int SERVE_CORE_LOW    = 8;
  localparam int SERVE_CORE_HIGH   = 9;
  localparam int SERVE_CFG_LOW     = 10;
  localparam int SERVE_CFG_HIGH    = 11;
  localparam int SERVE_POWER_UP    = 12;
  localparam int SERVE_READ_BACK   = 13;
  localparam int SERVE_FIRST_SMP   = 14;
  localparam int SERVE_FIRST_CFG   = 15;
  localparam int SERVE_CASE        = 16;
  localparam int SERVE_RING_READY  = 17;

  int           serve_kind = 0;
  bit           serve_busy = 1'b0;
  ring_config   serve_config;
  bit [127:0]   serve_bits = '0;
  bit [127:0]   serve_result = '0;
  status_fields serve_status;
  string        serve_label = "";
  realtime      serve_length = 0.0;
  longint       serve_limit = 0;

  task automatic request(input int kind);
    serve_kind = kind;
    serve_busy = 1'b1;
    -> bench_wake;
    while (serve_busy)
      @(bench_wake);
  endtask

  initial begin : bench_server
    forever begin
      while (!serve_busy)
        @(bench_wake);
      case (serve_kind)
        SERVE_EXCHANGE:   serve_ring_exchange(serve_bits, serve_result);
        SERVE_UPDATE:     serve_ring_update();
        SERVE_WRITE:      serve_ring_write(serve_config, serve_result);
        SERVE_STATUS:     serve_ring_status(serve_status, serve_result);
        SERVE_CHECK:      serve_check_status();
        SERVE_SMP_LOW:    serve_assert_smp_reset();
        SERVE_SMP_HIGH:   serve_release_smp_reset();
        SERVE_CORE_LOW:   serve_assert_core_reset();
        SERVE_CORE_HIGH:  serve_release_core_reset();
        SERVE_CFG_LOW:    serve_assert_cfg_reset();
        SERVE_CFG_HIGH:   serve_release_cfg_reset();
        SERVE_POWER_UP:   serve_power_up(serve_config);
        SERVE_READ_BACK:  serve_read_back(serve_bits, serve_label);
        SERVE_FIRST_SMP:  serve_smp_reset_first_sample(serve_length);
        SERVE_FIRST_CFG:  serve_cfg_reset_first_access(serve_length, serve_config);
        SERVE_CASE:       serve_run_case(serve_label, serve_limit);
        SERVE_RING_READY: serve_wait_ring_ready();
        default:          fail($sformatf("bench server: request %0d", serve_kind));
      endcase
      serve_busy = 1'b0;
      -> bench_wake;
    end
  end

  task automatic ring_exchange(input bit [127:0] value, output bit [127:0] previous);
    serve_bits = value;
    request(SERVE_EXCHANGE);
    previous = serve_result;
  endtask

  task automatic ring_update();
    request(SERVE_UPDATE);
  endtask

  task automatic ring_write(input ring_config value, output bit [127:0] previous);
    serve_config = value.copy();
    request(SERVE_WRITE);
    previous = serve_result;
  endtask

  task automatic ring_status(output status_fields status, output bit [127:0] bits);
    request(SERVE_STATUS);
    status = serve_status;
    bits = serve_result;
  endtask

  task automatic check_status();
    request(SERVE_CHECK);
  endtask

  task automatic assert_smp_reset();
    request(SERVE_SMP_LOW);
  endtask

  task automatic release_smp_reset();
    request(SERVE_SMP_HIGH);
  endtask

  task automatic assert_core_reset();
    request(SERVE_CORE_LOW);
  endtask

  task automatic release_core_reset();
    request(SERVE_CORE_HIGH);
  endtask

  task automatic assert_cfg_reset();
    request(SERVE_CFG_LOW);
  endtask

  task automatic release_cfg_reset();
    request(SERVE_CFG_HIGH);
  endtask

  task automatic power_up(input ring_config value);
    serve_config = value.copy();
    request(SERVE_POWER_UP);
  endtask

  task automatic read_back(input bit [127:0] expected, input string label);
    serve_bits = expected;
    serve_label = label;
    request(SERVE_READ_BACK);
  endtask

  task automatic smp_reset_first_sample(input realtime length);
    serve_length = length;
    request(SERVE_FIRST_SMP);
  endtask

  task automatic cfg_reset_first_access(input realtime length, input ring_config value);
    serve_length = length;
    serve_config = value.copy();
    request(SERVE_FIRST_CFG);
  endtask

  task automatic run_case(input string name, input longint limit);
    serve_label = name;
    serve_limit = limit;
    request(SERVE_CASE);
  endtask

  task automatic wait_ring_ready();
    request(SERVE_RING_READY);
  endtask

  // ===========================================================
  // Main
  // ===========================================================

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_core_ns));
    rng = new(seed);
    pss = new();
    copy_pss_signs();
    scan_clock_free = (test_name inside {"resets", "crossings"});
    canceller = new(PERIOD_SMP_NS);
    decimator = new();
    staged = new();
    core_config = new();
    core_next_config = new();
    smp_start_config = new();
    lock_events = new("sts_ssb_lock", 4.0 * period_core_ns, 120.0 * period_core_ns);
    ssb_events = new("sts_ssb_event", 4.0 * period_core_ns, 120.0 * period_core_ns);
    loop_events = new("sts_loop_delay", 4.0 * period_core_ns, 120.0 * period_core_ns);
    slot_events = new("sts_slot_start", 100.0, 4000.0);
    canceller_loops = {3};
    quiet_scene();

    split_period(period_core_ns, core_high, core_low);
    core_phase = real'(rng.range(0, 12000)) / 1000.0;
    smp_phase = real'(rng.range(0, 16000)) / 1000.0;
    cfg_phase = real'(rng.range(0, 99000)) / 1000.0;
    scan_phase = real'(rng.range(0, 49000)) / 1000.0;
    clocks_ready = 1'b1;
    -> bench_wake;
    note($sformatf("test %s seed %0d, clk_core %0.3f ns", test_name, seed, period_core_ns));

    fork
      watchdog();
      early_stop();
    join_none
    case (test_name)
      "workload": begin
        run_workload();
        print_figures();
      end
      "resets":
        run_resets();
      "crossings":
        run_crossings();
      "ring":
        run_ring();
      "raster":
        run_case("raster", -1);
      // the 2.5 ms pattern's fall, rise and fall are in the first 141,736 samples
      "tdd":
        run_case("tdd_short", 141736);
      "tdd_changes":
        run_tdd_changes();
      "tdd_full":
        run_case("tdd", 616000);
      "lags": begin
        run_case("lag_high", -1);
        run_case("lag_zero", -1);
      end
      "search":
        run_case("search", -1);
      "swap": begin
        run_case("swap", -1);
        run_case("span_wrap", -1);
      end
      "relock":
        run_case("relock", -1);
      "saturation": begin
        run_case("saturation", 0);
        run_case("no_force", 0);
      end
      "model_workload":
        run_case("workload", 0);
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // +stop_us=N ends the run there and judges what it has seen
  task automatic early_stop();
    real stop_us;
    if (!$value$plusargs("stop_us=%f", stop_us))
      return;
    #(stop_us * 1000.0);
    note($sformatf("stopped at %0.0f us", stop_us));
    stopped_early = 1'b1;
    finish_run();
  endtask

  task automatic watchdog();
    void'($value$plusargs("watchdog_us=%f", watchdog_ns));
    if ($test$plusargs("watchdog_us"))
      watchdog_ns = watchdog_ns * 1000.0;
    else
      watchdog_ns = 40.0e6;
    #(watchdog_ns);
    fail($sformatf("watchdog: run %s did not end by %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL %s", first_error);
    $finish;
  endtask

endmodule
