// =============================================================
// timing_est.sv  SSB lock, loop delay, frame timer and TDD
// =============================================================

module timing_est (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dp_clear,

  input  logic        search_en,
  input  logic [19:0] ssb_period,
  input  logic [12:0] pss_threshold,
  input  logic [2:0]  lock_count,
  input  logic [2:0]  miss_limit,
  input  logic [16:0] frame_offset,
  input  logic [16:0] tdd_period,
  input  logic [16:0] tdd_dl_len,
  input  logic        cfg_arrived,

  input  logic        sample_taken,
  input  logic        search_start,
  input  logic [47:0] search_origin,
  output logic        positions_ready,
  input  logic        pss_valid,
  input  logic [12:0] pss_magnitude,
  input  logic [15:0] pss_sample,

  output logic        sweep_start,
  output logic [15:0] sweep_sample,
  output logic        sweep_stop,
  input  logic        loop_done,
  input  logic [6:0]  loop_lag,
  input  logic [12:0] loop_magnitude,

  output logic        sts_ssb_lock,
  output logic        sts_ssb_event,
  output logic [19:0] sts_ssb_pos,
  output logic        sts_loop_valid,
  output logic [6:0]  sts_loop_delay,
  output logic        sts_tdd_dl,
  output logic        sts_tdd_switch,
  output logic        sts_slot_start,
  output logic [12:0] loop_mag,
  output logic [1:0]  est_state
);

  localparam logic [1:0] STATE_SEARCH    = 2'd0;
  localparam logic [1:0] STATE_CANDIDATE = 2'd1;
  localparam logic [1:0] STATE_LOCKED    = 2'd2;

  localparam logic [16:0] FRAME_SAMPLES = 17'd76800;

  logic        clear;

  logic [19:0] period_last;
  logic        origin_done;
  logic [19:0] origin_position;
  logic [19:0] position;

  logic        decide;
  logic [12:0] in_magnitude;
  logic [15:0] in_sample;
  logic [19:0] in_position;
  logic [12:0] previous_magnitude;
  logic [15:0] previous_sample;

  logic [1:0]  state;
  logic [2:0]  hits;
  logic [2:0]  misses;
  logic [2:0]  lock_target;
  logic [2:0]  miss_target;
  logic [19:0] reference_position;
  logic [19:0] window_start_position;

  logic        span_open;
  logic [12:0] span_max;
  logic [19:0] span_position;
  logic [15:0] span_sample;

  logic        window_wait;
  logic [2:0]  window_count;
  logic [12:0] window_max;
  logic [2:0]  window_index;
  logic [19:0] window_position;
  logic [15:0] window_sample;

  logic        span_take;
  logic [12:0] span_max_now;
  logic [19:0] span_position_now;
  logic [15:0] span_sample_now;
  logic        span_end;
  logic        span_hit;

  logic        window_open_now;
  logic        window_collecting;
  logic        window_take;
  logic [2:0]  window_count_now;
  logic [12:0] window_max_now;
  logic [2:0]  window_index_now;
  logic [19:0] window_position_now;
  logic [15:0] window_sample_now;
  logic        window_end;
  logic        window_hit;
  logic        window_miss;

  logic [19:0] hit_position;
  logic [15:0] hit_sample;
  logic        lock_now;
  logic        confirmed;
  logic        move_now;
  logic        drop_now;
  logic        unlock_now;
  logic        seed_previous;

  logic [15:0] sample_count;
  logic [16:0] timer;
  logic [16:0] timer_next;
  logic [17:0] timer_sum;
  logic        timer_changed;
  logic        load_pending;
  logic [15:0] load_distance;
  logic [17:0] load_sum;
  logic [16:0] offset_mod;
  logic [16:0] offset_applied;
  logic [17:0] offset_difference;
  logic        offset_change;
  logic        adjust_valid;
  logic [16:0] adjust_value;

  logic        update_delayed;
  logic        pattern_hold;
  logic [16:0] pattern_period;
  logic [16:0] pattern_dl_len;
  logic        round_loading;
  logic [16:0] round_dl_len;
  logic        tdd_done;
  logic [16:0] tdd_phase;
  logic        tdd_active;
  logic [1:0]  tdd_arm;
  logic        tdd_fresh;
  logic        tdd_downlink;
  logic [5:0]  nibble_sum;
  logic        slot_boundary;

  assign clear = dp_clear | ~search_en;

  // ===========================================================
  // Positions
  // ===========================================================

  // period taken at the search start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_last <= 20'd0;
    end else if (search_start) begin
      period_last <= ssb_period - 20'd1;
    end
  end

  remainder #(
    .DIVIDEND_BITS (48),
    .DIVISOR_BITS  (20),
    .COUNT_BITS    (6),
    .GATE_CLOCK    (1'b1)
  ) u_origin (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (clear),
    .start    (search_start),
    .dividend (search_origin),
    .divisor  (ssb_period),
    .done     (origin_done),
    .result   (origin_position)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      positions_ready <= 1'b0;
      position <= 20'd0;
      decide <= 1'b0;
    end else if (clear) begin
      positions_ready <= 1'b0;
      decide <= 1'b0;
    end else begin
      decide <= pss_valid;
      if (origin_done) begin
        positions_ready <= 1'b1;
        position <= origin_position;
      end else if (pss_valid) begin
        position <= (position == period_last) ? 20'd0 : position + 20'd1;
      end
    end
  end

  // PSS result, two clock gates
  logic       in_load;
  logic [1:0] in_clk;

  assign in_load = ~clear & pss_valid;

  for (genvar index = 0; index < 2; index++) begin : g_in_gate
    clock_gate u_gate (
      .clk  (clk),
      .en   (in_load),
      .te   (scan_en),
      .gclk (in_clk[index])
    );
  end

  always_ff @(posedge in_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      in_magnitude <= 13'd0;
      in_sample <= 16'd0;
    end else begin
      in_magnitude <= pss_magnitude;
      in_sample <= pss_sample;
    end
  end

  always_ff @(posedge in_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      in_position <= 20'd0;
    end else begin
      in_position <= position;
    end
  end

  // ===========================================================
  // Span and window decisions
  // ===========================================================

  assign lock_target = (lock_count < 3'd2) ? 3'd2 : lock_count;
  assign miss_target = (miss_limit == 3'd0) ? 3'd1 : miss_limit;

  // span of positions 0 to P - 1, first maximum on a tie
  assign span_take = (in_position == 20'd0) | (in_magnitude > span_max);
  assign span_max_now = span_take ? in_magnitude : span_max;
  assign span_position_now = span_take ? in_position : span_position;
  assign span_sample_now = span_take ? in_sample : span_sample;
  assign span_end = (state == STATE_SEARCH) & (span_open | (in_position == 20'd0)) & (in_position == period_last);
  assign span_hit = span_end & (span_max_now >= pss_threshold);

  // window of five outputs from position r - 2
  assign window_open_now = window_wait & (in_position == window_start_position);
  assign window_collecting = (window_count != 3'd0);
  assign window_take = window_open_now | (window_collecting & (in_magnitude > window_max));
  assign window_count_now = window_open_now ? 3'd1 : window_count + 3'd1;
  assign window_max_now = window_take ? in_magnitude : window_max;
  assign window_index_now = window_open_now ? 3'd0 : (window_take ? window_count : window_index);
  assign window_position_now = window_take ? in_position : window_position;
  assign window_sample_now = window_take ? in_sample : window_sample;
  assign window_end = (state != STATE_SEARCH) & (window_open_now | window_collecting) & (window_count_now == 3'd5);
  assign window_hit = window_end & (window_max_now >= pss_threshold);
  assign window_miss = window_end & ~window_hit;

  assign hit_position = span_end ? span_position_now : window_position_now;
  assign hit_sample = span_end ? span_sample_now : window_sample_now;
  assign lock_now = (state == STATE_CANDIDATE) & window_hit & ((hits + 3'd1) >= lock_target);
  assign move_now = (state == STATE_LOCKED) & window_hit;
  assign confirmed = lock_now | move_now;
  assign drop_now = (state == STATE_CANDIDATE) & window_miss & ((misses + 3'd1) >= miss_target);
  assign unlock_now = (state == STATE_LOCKED) & window_miss & ((misses + 3'd1) >= miss_target);
  assign seed_previous = (previous_magnitude >= in_magnitude);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_SEARCH;
      hits <= 3'd0;
      misses <= 3'd0;
      reference_position <= 20'd0;
      span_open <= 1'b0;
      window_wait <= 1'b0;
      window_count <= 3'd0;
      window_max <= 13'd0;
      window_index <= 3'd0;
      window_position <= 20'd0;
      window_sample <= 16'd0;
    end else if (clear) begin
      state <= STATE_SEARCH;
      span_open <= 1'b0;
      window_wait <= 1'b0;
      window_count <= 3'd0;
    end else if (decide) begin
      if (state == STATE_SEARCH) begin
        if (span_open | (in_position == 20'd0)) begin
          span_open <= 1'b1;
        end
      end else if (window_open_now | window_collecting) begin
        window_wait <= 1'b0;
        window_count <= window_count_now;
        window_max <= window_max_now;
        window_index <= window_index_now;
        window_position <= window_position_now;
        window_sample <= window_sample_now;
      end

      // the window around r + P starts inside this span when r is 0 or 1
      if (span_hit) begin
        state <= STATE_CANDIDATE;
        hits <= 3'd1;
        misses <= 3'd0;
        reference_position <= hit_position;
        if (hit_position == 20'd0) begin
          window_wait <= 1'b0;
          window_count <= 3'd2;
          window_max <= seed_previous ? previous_magnitude : in_magnitude;
          window_index <= seed_previous ? 3'd0 : 3'd1;
          window_position <= seed_previous ? period_last - 20'd1 : in_position;
          window_sample <= seed_previous ? previous_sample : in_sample;
        end else if (hit_position == 20'd1) begin
          window_wait <= 1'b0;
          window_count <= 3'd1;
          window_max <= in_magnitude;
          window_index <= 3'd0;
          window_position <= in_position;
          window_sample <= in_sample;
        end else begin
          window_wait <= 1'b1;
          window_count <= 3'd0;
        end
      end

      if (window_end) begin
        window_wait <= 1'b1;
        window_count <= 3'd0;
        if (window_hit) begin
          reference_position <= hit_position;
          misses <= 3'd0;
          hits <= hits + 3'd1;
          if (lock_now) begin
            state <= STATE_LOCKED;
          end
        end else begin
          misses <= misses + 3'd1;
        end
        if (drop_now | unlock_now) begin
          state <= STATE_SEARCH;
          span_open <= 1'b0;
          window_wait <= 1'b0;
        end
      end
    end
  end

  // previous result and span maximum, loaded on decisions only
  logic       previous_load;
  logic       span_load;
  logic [2:0] decision_clk;

  assign previous_load = ~clear & decide;
  assign span_load = previous_load & (state == STATE_SEARCH) & (span_open | (in_position == 20'd0));

  clock_gate u_previous_gate (
    .clk  (clk),
    .en   (previous_load),
    .te   (scan_en),
    .gclk (decision_clk[0])
  );

  for (genvar index = 1; index < 3; index++) begin : g_span_gate
    clock_gate u_gate (
      .clk  (clk),
      .en   (span_load),
      .te   (scan_en),
      .gclk (decision_clk[index])
    );
  end

  always_ff @(posedge decision_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      previous_magnitude <= 13'd0;
      previous_sample <= 16'd0;
    end else begin
      previous_magnitude <= in_magnitude;
      previous_sample <= in_sample;
    end
  end

  always_ff @(posedge decision_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      span_max <= 13'd0;
      span_sample <= 16'd0;
    end else begin
      span_max <= span_max_now;
      span_sample <= span_sample_now;
    end
  end

  always_ff @(posedge decision_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      span_position <= 20'd0;
    end else begin
      span_position <= span_position_now;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start_position <= 20'd0;
    end else if (reference_position >= 20'd2) begin
      window_start_position <= reference_position - 20'd2;
    end else begin
      window_start_position <= reference_position + period_last - 20'd1;
    end
  end

  // ===========================================================
  // SSB and loop status
  // ===========================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_ssb_lock <= 1'b0;
      sts_ssb_event <= 1'b0;
      sts_ssb_pos <= 20'd0;
      sts_loop_valid <= 1'b0;
      sts_loop_delay <= 7'd0;
      loop_mag <= 13'd0;
      sweep_start <= 1'b0;
      sweep_sample <= 16'd0;
      sweep_stop <= 1'b0;
    end else if (clear) begin
      sts_ssb_lock <= 1'b0;
      sts_ssb_event <= 1'b0;
      sts_ssb_pos <= 20'd0;
      sts_loop_valid <= 1'b0;
      sts_loop_delay <= 7'd0;
      loop_mag <= 13'd0;
      sweep_start <= 1'b0;
      sweep_stop <= 1'b0;
    end else begin
      sts_ssb_event <= decide & confirmed;
      sweep_start <= decide & confirmed;
      sweep_stop <= decide & unlock_now;
      if (decide & confirmed) begin
        sts_ssb_pos <= hit_position;
        sweep_sample <= hit_sample;
      end
      if (decide & lock_now) begin
        sts_ssb_lock <= 1'b1;
      end
      if (decide & unlock_now) begin
        sts_ssb_lock <= 1'b0;
        sts_loop_valid <= 1'b0;
      end else if (loop_done & (state == STATE_LOCKED)) begin
        sts_loop_valid <= 1'b1;
        sts_loop_delay <= loop_lag;
        loop_mag <= loop_magnitude;
      end
    end
  end

  assign est_state = state;

  // ===========================================================
  // Frame timer
  // ===========================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= 16'd0;
    end else if (dp_clear) begin
      sample_count <= 16'd0;
    end else if (sample_taken) begin
      sample_count <= sample_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset_mod <= 17'd0;
    end else if (frame_offset >= FRAME_SAMPLES) begin
      offset_mod <= frame_offset - FRAME_SAMPLES;
    end else begin
      offset_mod <= frame_offset;
    end
  end

  // T = frame_offset + S - h, applied as a zero and then an adjustment
  assign load_sum = {1'b0, offset_mod} + {2'b00, load_distance};
  assign offset_difference = {1'b0, offset_mod} - {1'b0, offset_applied};
  assign offset_change = (state == STATE_LOCKED) & ~load_pending & ~(decide & move_now)
                       & (offset_mod != offset_applied);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
      load_distance <= 16'd0;
      adjust_valid <= 1'b0;
      adjust_value <= 17'd0;
      offset_applied <= 17'd0;
    end else if (clear) begin
      load_pending <= 1'b0;
      adjust_valid <= 1'b0;
      offset_applied <= offset_mod;
    end else begin
      load_pending <= decide & lock_now;
      adjust_valid <= 1'b0;
      if (decide & lock_now) begin
        load_distance <= sample_count - hit_sample;
      end
      if (load_pending) begin
        adjust_valid <= 1'b1;
        adjust_value <= (load_sum >= {1'b0, FRAME_SAMPLES}) ? 17'(load_sum - {1'b0, FRAME_SAMPLES}) : load_sum[16:0];
        offset_applied <= offset_mod;
      end else if (decide & move_now) begin
        adjust_valid <= 1'b1;
        case (window_index_now)
          3'd0: adjust_value <= 17'd2;
          3'd1: adjust_value <= 17'd1;
          3'd2: adjust_value <= 17'd0;
          3'd3: adjust_value <= FRAME_SAMPLES - 17'd1;
          default: adjust_value <= FRAME_SAMPLES - 17'd2;
        endcase
      end else if (offset_change) begin
        adjust_valid <= 1'b1;
        adjust_value <= offset_difference[17] ? 17'(offset_difference + {1'b0, FRAME_SAMPLES}) : offset_difference[16:0];
        offset_applied <= offset_mod;
      end else if (state != STATE_LOCKED) begin
        offset_applied <= offset_mod;
      end
    end
  end

  assign timer_sum = {1'b0, timer} + {17'd0, sample_taken} + (adjust_valid ? {1'b0, adjust_value} : 18'd0);

  always_comb begin
    if (decide & lock_now) begin
      timer_next = {16'd0, sample_taken};
    end else if (timer_sum >= {1'b0, FRAME_SAMPLES}) begin
      timer_next = 17'(timer_sum - {1'b0, FRAME_SAMPLES});
    end else begin
      timer_next = timer_sum[16:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= 17'd0;
      timer_changed <= 1'b0;
    end else if (dp_clear) begin
      timer <= 17'd0;
      timer_changed <= 1'b0;
    end else begin
      timer <= timer_next;
      timer_changed <= (timer_next != timer);
    end
  end

  // ===========================================================
  // TDD outputs
  // ===========================================================

  // A new pattern waits the two cycles that the frame offset of the same
  // update takes to move the timer, so that both land on one edge and no
  // round pairs a new pattern with the old timing or the reverse.
  assign pattern_hold = cfg_arrived | update_delayed | (offset_mod != offset_applied);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_delayed <= 1'b0;
      pattern_period <= 17'd7680;
      pattern_dl_len <= 17'd0;
    end else begin
      update_delayed <= cfg_arrived;
      if (!pattern_hold) begin
        pattern_period <= tdd_period;
        pattern_dl_len <= tdd_dl_len;
      end
    end
  end

  remainder #(
    .DIVIDEND_BITS (17),
    .DIVISOR_BITS  (17),
    .COUNT_BITS    (5)
  ) u_tdd (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .clear    (dp_clear),
    .start    (1'b1),
    .dividend (timer),
    .divisor  (pattern_period),
    .loading  (round_loading),
    .done     (tdd_done),
    .result   (tdd_phase)
  );

  // downlink length taken with the timer and the period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_dl_len <= 17'd0;
    end else if (round_loading) begin
      round_dl_len <= pattern_dl_len;
    end
  end

  // multiple of 1920 = 15 * 128, and 16 is 1 modulo 15
  assign nibble_sum = {2'b00, timer[10:7]} + {2'b00, timer[14:11]} + {4'b0000, timer[16:15]};
  assign slot_boundary = (timer[6:0] == 7'd0) & ((nibble_sum == 6'd0) | (nibble_sum == 6'd15) | (nibble_sum == 6'd30));

  // After a lock the outputs wait for the next update to land in the timer and
  // the pattern, and then for a whole round started after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tdd_arm <= 2'd0;
      tdd_fresh <= 1'b0;
      tdd_active <= 1'b0;
    end else if (clear | (decide & (lock_now | unlock_now)) | (state != STATE_LOCKED)) begin
      tdd_arm <= 2'd0;
      tdd_fresh <= 1'b0;
      tdd_active <= 1'b0;
    end else if (!tdd_active) begin
      case (tdd_arm)
        2'd0: begin
          if (cfg_arrived & ~load_pending) begin
            tdd_arm <= 2'd1;
          end
        end
        2'd1: begin
          if (!pattern_hold) begin
            tdd_arm <= 2'd2;
          end
        end
        default: begin
          if (tdd_done) begin
            if (tdd_fresh) begin
              tdd_active <= 1'b1;
            end
            tdd_fresh <= 1'b1;
          end
        end
      endcase
    end
  end

  assign tdd_downlink = (tdd_phase < round_dl_len);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_tdd_dl <= 1'b0;
      sts_tdd_switch <= 1'b0;
      sts_slot_start <= 1'b0;
    end else if (clear) begin
      sts_tdd_dl <= 1'b0;
      sts_tdd_switch <= 1'b0;
      sts_slot_start <= 1'b0;
    end else if ((decide & (lock_now | unlock_now)) | (state != STATE_LOCKED)) begin
      sts_tdd_dl <= 1'b0;
      sts_tdd_switch <= sts_tdd_dl;
      sts_slot_start <= 1'b0;
    end else begin
      sts_tdd_switch <= 1'b0;
      sts_slot_start <= tdd_active & timer_changed & slot_boundary;
      if (tdd_done & (tdd_active | tdd_fresh & (tdd_arm == 2'd2))) begin
        sts_tdd_dl <= tdd_downlink;
        sts_tdd_switch <= (tdd_downlink != sts_tdd_dl);
      end
    end
  end

endmodule
