// =============================================================
// corr_engine.sv  PSS search and cross-correlation engine
// =============================================================

module corr_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         dp_clear,
  input  logic         search_en,
  input  logic [1:0]   pss_nid2,

  output logic [3:0]   slot_cycle,
  output logic         res_read,
  output logic [9:0]   res_read_word,
  output logic         cp_read,
  output logic [9:0]   cp_read_word,
  input  logic [127:0] res_bank_data,
  input  logic [127:0] cp_bank_data,
  input  logic         res_write_pending,
  input  logic [45:0]  words_written,
  input  logic         hist_full,

  output logic         search_start,
  output logic [47:0]  search_origin,
  input  logic         positions_ready,
  output logic         pss_valid,
  output logic [12:0]  pss_magnitude,
  output logic [15:0]  pss_sample,

  input  logic         sweep_start,
  input  logic [15:0]  sweep_sample,
  input  logic         sweep_stop,
  output logic         loop_done,
  output logic [6:0]   loop_lag,
  output logic [12:0]  loop_magnitude,

  output logic         sts_corr_valid,
  output logic         sts_corr_xcorr,
  output logic [13:0]  sts_corr_mag
);

  localparam logic [1:0] SWEEP_IDLE      = 2'd0;
  localparam logic [1:0] SWEEP_REFERENCE = 2'd1;
  localparam logic [1:0] SWEEP_LAGS      = 2'd2;

  logic         stop;
  logic [13:0]  words_low;

  logic         search_started;
  logic         search_running;
  logic [45:0]  start_word;
  logic [15:0]  next_sample;
  logic [13:0]  pss_margin;
  logic         pss_ready;
  logic         pss_reading;
  logic [9:0]   pss_read_word;
  logic [15:0]  pss_window_sample;

  logic [1:0]   sweep_state;
  logic [15:0]  sweep_origin;
  logic [9:0]   reference_read_word;
  logic [3:0]   reference_reads;
  logic         reference_read;
  logic [3:0]   reference_arrivals;
  logic [3:0]   reference_arrive;
  logic [7:0]   reference_last_signs;
  logic [31:0]  reference_signs [8];
  logic [7:0]   reference_load;
  logic [7:0]   reference_clk;
  logic [7:0]   lag;
  logic [15:0]  lag_sample;
  logic [15:0]  start_margin;
  logic         start_reached;
  logic [13:0]  xcorr_margin;
  logic         xcorr_ready;
  logic         xcorr_reading;
  logic [9:0]   xcorr_read_word;
  logic [15:0]  xcorr_window_sample;
  logic [6:0]   xcorr_window_lag;

  logic [1:0]   res_rotation [3];
  logic [1:0]   cp_rotation [3];
  logic [127:0] res_stage;
  logic [127:0] cp_stage;
  logic [31:0]  res_last;
  logic [31:0]  cp_last;

  logic         pss_form_valid;
  logic [15:0]  pss_form_sample;
  logic [1:0]   window_nid2;
  logic         xcorr_form_valid;
  logic [15:0]  xcorr_form_sample;
  logic [6:0]   xcorr_form_lag;

  logic         pss_cycle;
  logic [2:0]   segment;
  logic [159:0] form_window;
  logic [1:0]   form_offset;
  logic         form_valid;
  logic [15:0]  rom_neg_i;
  logic [15:0]  rom_neg_q;
  logic [15:0]  reference_neg_i;
  logic [15:0]  reference_neg_q;
  logic [15:0]  arrival_neg_i;
  logic [15:0]  arrival_neg_q;

  logic [127:0] segment_samples;
  logic [15:0]  segment_neg_i;
  logic [15:0]  segment_neg_q;
  logic [3:0]   segment_tag;
  logic [15:0]  pss_result_sample;
  logic [6:0]   xcorr_result_lag;

  logic signed [6:0]  pair_i [8];
  logic signed [6:0]  pair_q [8];
  logic [3:0]         pair_tag;
  logic signed [8:0]  part_i [2];
  logic signed [8:0]  part_q [2];
  logic [3:0]         part_tag;
  logic signed [12:0] accumulator_i;
  logic signed [12:0] accumulator_q;
  logic [1:0]         accumulator_tag;
  logic [11:0]        absolute_i;
  logic [11:0]        absolute_q;
  logic [1:0]         absolute_tag;
  logic [12:0]        magnitude;
  logic [1:0]         magnitude_tag;

  logic [12:0]  best_magnitude;
  logic [6:0]   best_lag;
  logic         best_take;

  // tag bits: valid, xcorr, first segment, last segment
  localparam int TAG_VALID = 3;
  localparam int TAG_XCORR = 2;
  localparam int TAG_FIRST = 1;
  localparam int TAG_LAST  = 0;

  assign stop = dp_clear | ~search_en;
  assign words_low = words_written[13:0];

  // ===========================================================
  // Slot counter
  // ===========================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 4'd0;
    end else if (dp_clear) begin
      slot_cycle <= 4'd0;
    end else begin
      slot_cycle <= slot_cycle + 4'd1;
    end
  end

  // ===========================================================
  // PSS search
  // ===========================================================

  // two words after the oldest written word
  assign start_word = hist_full ? (words_written - 46'd1022) : 46'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_started <= 1'b0;
      search_running <= 1'b0;
      search_start <= 1'b0;
    end else if (stop) begin
      search_started <= 1'b0;
      search_running <= 1'b0;
      search_start <= 1'b0;
    end else begin
      search_start <= ~search_started;
      if (!search_started) begin
        search_started <= 1'b1;
      end
      if (search_started & positions_ready) begin
        search_running <= 1'b1;
      end
    end
  end

  logic origin_clk;

  clock_gate u_origin_gate (
    .clk  (clk),
    .en   (~stop & ~search_started),
    .te   (scan_en),
    .gclk (origin_clk)
  );

  always_ff @(posedge origin_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_origin <= 48'd0;
    end else begin
      search_origin <= {start_word, 2'b00};
    end
  end

  // window ready once words up to (p >> 2) + 32 are written
  assign pss_margin = words_low - next_sample[15:2] - 14'd33;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pss_ready <= 1'b0;
    end else begin
      pss_ready <= ~pss_margin[13];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_sample <= 16'd0;
      pss_reading <= 1'b0;
      pss_read_word <= 10'd0;
      pss_window_sample <= 16'd0;
    end else if (stop) begin
      pss_reading <= 1'b0;
    end else if (!search_started) begin
      next_sample <= {start_word[13:0], 2'b00};
    end else if ((slot_cycle == 4'd14) & search_running & pss_ready) begin
      pss_reading <= 1'b1;
      pss_read_word <= next_sample[11:2] - 10'd3;
      pss_window_sample <= next_sample;
      next_sample <= next_sample + 16'd1;
    end else if (pss_reading) begin
      pss_read_word <= pss_read_word + 10'd4;
      if (slot_cycle == 4'd7) begin
        pss_reading <= 1'b0;
      end
    end
  end

  // ===========================================================
  // Cross-correlation sweep
  // ===========================================================

  assign reference_read = (sweep_state == SWEEP_REFERENCE) & (reference_reads != 4'd9)
                        & (slot_cycle >= 4'd8) & (slot_cycle <= 4'd14) & ~res_write_pending;

  assign lag_sample = sweep_origin + {8'd0, lag};
  // The sweep waits for h + 184 written samples, so that at 100 MHz, where
  // the writer adds 0.61 samples a slot, no lag waits for its window.
  assign start_margin = {words_low, 2'b00} - sweep_origin - 16'd184;
  assign xcorr_margin = words_low - lag_sample[15:2] - 14'd33;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_reached <= 1'b0;
      xcorr_ready <= 1'b0;
    end else begin
      start_reached <= (sweep_state == SWEEP_LAGS) & (start_reached | ~start_margin[15]);
      xcorr_ready <= ~xcorr_margin[13];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_state <= SWEEP_IDLE;
      sweep_origin <= 16'd0;
      reference_read_word <= 10'd0;
      reference_reads <= 4'd0;
      lag <= 8'd0;
      xcorr_reading <= 1'b0;
      xcorr_read_word <= 10'd0;
      xcorr_window_sample <= 16'd0;
      xcorr_window_lag <= 7'd0;
    end else if (stop | sweep_stop) begin
      sweep_state <= SWEEP_IDLE;
      xcorr_reading <= 1'b0;
    end else begin
      case (sweep_state)
        SWEEP_IDLE: begin
          if (sweep_start) begin
            sweep_state <= SWEEP_REFERENCE;
            sweep_origin <= sweep_sample;
            reference_read_word <= sweep_sample[11:2] - 10'd3;
            reference_reads <= 4'd0;
          end
        end
        SWEEP_REFERENCE: begin
          if (reference_read) begin
            reference_read_word <= reference_read_word + 10'd4;
            reference_reads <= reference_reads + 4'd1;
          end
          if (reference_arrive[3] & (reference_arrivals == 4'd8)) begin
            sweep_state <= SWEEP_LAGS;
            lag <= 8'd0;
          end
        end
        default: begin
          if (magnitude_tag[1] & magnitude_tag[0] & (xcorr_result_lag == 7'd127)) begin
            sweep_state <= SWEEP_IDLE;
          end
        end
      endcase

      if ((slot_cycle == 4'd6) & (sweep_state == SWEEP_LAGS) & ~lag[7] & start_reached & xcorr_ready) begin
        xcorr_reading <= 1'b1;
        xcorr_read_word <= lag_sample[11:2] - 10'd3;
        xcorr_window_sample <= lag_sample;
        xcorr_window_lag <= lag[6:0];
        lag <= lag + 8'd1;
      end else if (xcorr_reading) begin
        xcorr_read_word <= xcorr_read_word + 10'd4;
        if (slot_cycle == 4'd15) begin
          xcorr_reading <= 1'b0;
        end
      end
    end
  end

  // ===========================================================
  // History reads
  // ===========================================================

  assign res_read = pss_reading | reference_read;
  assign res_read_word = pss_reading ? pss_read_word : reference_read_word;
  assign cp_read = xcorr_reading;
  assign cp_read_word = xcorr_read_word;

  // word order of each read, three cycles behind the request
  always_ff @(posedge clk) begin
    res_rotation[0] <= res_read_word[1:0];
    res_rotation[1] <= res_rotation[0];
    res_rotation[2] <= res_rotation[1];
    cp_rotation[0] <= cp_read_word[1:0];
    cp_rotation[1] <= cp_rotation[0];
    cp_rotation[2] <= cp_rotation[1];
  end

  // engine stage
  always_ff @(posedge clk) begin
    res_stage <= rotate_words(res_bank_data, res_rotation[2]);
    cp_stage <= rotate_words(cp_bank_data, cp_rotation[2]);
    res_last <= res_stage[127:96];
    cp_last <= cp_stage[127:96];
  end

  // ===========================================================
  // SSB reference
  // ===========================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_arrive <= 4'd0;
    end else if (stop | sweep_stop) begin
      reference_arrive <= 4'd0;
    end else begin
      reference_arrive <= {reference_arrive[2:0], reference_read};
    end
  end

  // PSS reads fall between the reference reads, so the signs of the last word of each
  // reference read are kept apart from res_last
  always_comb begin
    for (int sample = 0; sample < 16; sample++) begin
      arrival_neg_i[sample] = 1'b0;
      arrival_neg_q[sample] = 1'b0;
      for (int offset = 0; offset < 4; offset++) begin
        if (sweep_origin[1:0] == offset[1:0]) begin
          if (sample + offset < 4) begin
            arrival_neg_i[sample] = reference_last_signs[2*(sample + offset)];
            arrival_neg_q[sample] = reference_last_signs[2*(sample + offset) + 1];
          end else begin
            arrival_neg_i[sample] = res_stage[8*(sample + offset - 4) + 3];
            arrival_neg_q[sample] = res_stage[8*(sample + offset - 4) + 7];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reference_arrivals <= 4'd0;
    end else if (sweep_state != SWEEP_REFERENCE) begin
      reference_arrivals <= 4'd0;
    end else if (reference_arrive[3]) begin
      reference_arrivals <= reference_arrivals + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reference_arrive[3]) begin
      for (int sample = 0; sample < 4; sample++) begin
        reference_last_signs[2*sample] <= res_stage[96 + 8*sample + 3];
        reference_last_signs[2*sample + 1] <= res_stage[96 + 8*sample + 7];
      end
    end
  end

  // reference signs, one clock gate a part
  for (genvar part = 0; part < 8; part++) begin : g_reference
    assign reference_load[part] = reference_arrive[3] & (reference_arrivals == 4'(part + 1));

    clock_gate u_gate (
      .clk  (clk),
      .en   (reference_load[part]),
      .te   (scan_en),
      .gclk (reference_clk[part])
    );

    logic [31:0] signs;

    always_ff @(posedge reference_clk[part]) begin
      signs <= {arrival_neg_q, arrival_neg_i};
    end

    assign reference_signs[part] = signs;
  end

  // ===========================================================
  // Segment formation
  // ===========================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pss_form_valid <= 1'b0;
      pss_form_sample <= 16'd0;
      window_nid2 <= 2'd0;
      xcorr_form_valid <= 1'b0;
      xcorr_form_sample <= 16'd0;
      xcorr_form_lag <= 7'd0;
    end else if (stop) begin
      pss_form_valid <= 1'b0;
      xcorr_form_valid <= 1'b0;
    end else begin
      // one reference for all eight segments of a window
      if (slot_cycle == 4'd3) begin
        pss_form_valid <= pss_reading;
        pss_form_sample <= pss_window_sample;
        window_nid2 <= pss_nid2;
      end
      if (sweep_stop) begin
        xcorr_form_valid <= 1'b0;
      end else if (slot_cycle == 4'd11) begin
        xcorr_form_valid <= xcorr_reading;
        xcorr_form_sample <= xcorr_window_sample;
        xcorr_form_lag <= xcorr_window_lag;
      end
    end
  end

  // PSS segments in cycles 4 to 11, cross-correlation segments in 12 to 3
  assign pss_cycle = slot_cycle[3] ^ slot_cycle[2];
  assign segment = slot_cycle[2:0] ^ 3'b100;
  assign form_window = pss_cycle ? {res_stage, res_last} : {cp_stage, cp_last};
  assign form_offset = pss_cycle ? pss_form_sample[1:0] : xcorr_form_sample[1:0];
  assign form_valid = pss_cycle ? pss_form_valid : (xcorr_form_valid & ~sweep_stop);

  pss_rom u_rom (
    .nid2    (window_nid2),
    .segment (segment),
    .neg_i   (rom_neg_i),
    .neg_q   (rom_neg_q)
  );

  always_comb begin
    reference_neg_i = 16'd0;
    reference_neg_q = 16'd0;
    for (int part = 0; part < 8; part++) begin
      if (segment == part[2:0]) begin
        reference_neg_i = reference_signs[part][15:0];
        reference_neg_q = reference_signs[part][31:16];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int sample = 0; sample < 16; sample++) begin
      case (form_offset)
        2'd0: segment_samples[8*sample +: 8] <= form_window[8*sample +: 8];
        2'd1: segment_samples[8*sample +: 8] <= form_window[8*(sample + 1) +: 8];
        2'd2: segment_samples[8*sample +: 8] <= form_window[8*(sample + 2) +: 8];
        default: segment_samples[8*sample +: 8] <= form_window[8*(sample + 3) +: 8];
      endcase
    end
    segment_neg_i <= pss_cycle ? rom_neg_i : reference_neg_i;
    segment_neg_q <= pss_cycle ? rom_neg_q : reference_neg_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_tag <= 4'd0;
      pss_result_sample <= 16'd0;
      xcorr_result_lag <= 7'd0;
    end else begin
      segment_tag[TAG_VALID] <= form_valid & ~stop;
      segment_tag[TAG_XCORR] <= ~pss_cycle;
      segment_tag[TAG_FIRST] <= (segment == 3'd0);
      segment_tag[TAG_LAST] <= (segment == 3'd7);
      if (form_valid & (segment == 3'd7)) begin
        if (pss_cycle) begin
          pss_result_sample <= pss_form_sample;
        end else begin
          xcorr_result_lag <= xcorr_form_lag;
        end
      end
    end
  end

  // ===========================================================
  // Lanes and adder tree
  // ===========================================================

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 8; pair++) begin
      pair_i[pair] <= lane_i(segment_samples[16*pair +: 8], segment_neg_i[2*pair], segment_neg_q[2*pair])
                    + lane_i(segment_samples[16*pair + 8 +: 8], segment_neg_i[2*pair + 1], segment_neg_q[2*pair + 1]);
      pair_q[pair] <= lane_q(segment_samples[16*pair +: 8], segment_neg_i[2*pair], segment_neg_q[2*pair])
                    + lane_q(segment_samples[16*pair + 8 +: 8], segment_neg_i[2*pair + 1], segment_neg_q[2*pair + 1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      part_i[half] <= 9'(pair_i[4*half]) + 9'(pair_i[4*half + 1]) + 9'(pair_i[4*half + 2]) + 9'(pair_i[4*half + 3]);
      part_q[half] <= 9'(pair_q[4*half]) + 9'(pair_q[4*half + 1]) + 9'(pair_q[4*half + 2]) + 9'(pair_q[4*half + 3]);
    end
  end

  always_ff @(posedge clk) begin
    if (part_tag[TAG_FIRST]) begin
      accumulator_i <= 13'(part_i[0]) + 13'(part_i[1]);
      accumulator_q <= 13'(part_q[0]) + 13'(part_q[1]);
    end else begin
      accumulator_i <= accumulator_i + 13'(part_i[0]) + 13'(part_i[1]);
      accumulator_q <= accumulator_q + 13'(part_q[0]) + 13'(part_q[1]);
    end
  end

  // magnitude
  always_ff @(posedge clk) begin
    absolute_i <= accumulator_i[12] ? 12'(-accumulator_i) : accumulator_i[11:0];
    absolute_q <= accumulator_q[12] ? 12'(-accumulator_q) : accumulator_q[11:0];
    magnitude <= {1'b0, absolute_i} + {1'b0, absolute_q};
  end

  // tags, cleared at once when the search or the sweep stops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_tag <= 4'd0;
      part_tag <= 4'd0;
      accumulator_tag <= 2'd0;
      absolute_tag <= 2'd0;
      magnitude_tag <= 2'd0;
    end else if (stop) begin
      pair_tag <= 4'd0;
      part_tag <= 4'd0;
      accumulator_tag <= 2'd0;
      absolute_tag <= 2'd0;
      magnitude_tag <= 2'd0;
    end else begin
      pair_tag <= segment_tag;
      part_tag <= pair_tag;
      accumulator_tag <= {part_tag[TAG_VALID] & part_tag[TAG_LAST], part_tag[TAG_XCORR]};
      absolute_tag <= accumulator_tag;
      magnitude_tag <= absolute_tag;
      if (sweep_stop) begin
        pair_tag[TAG_VALID] <= segment_tag[TAG_VALID] & ~segment_tag[TAG_XCORR];
        part_tag[TAG_VALID] <= pair_tag[TAG_VALID] & ~pair_tag[TAG_XCORR];
        accumulator_tag[1] <= part_tag[TAG_VALID] & part_tag[TAG_LAST] & ~part_tag[TAG_XCORR];
        absolute_tag[1] <= accumulator_tag[1] & ~accumulator_tag[0];
        magnitude_tag[1] <= absolute_tag[1] & ~absolute_tag[0];
      end
    end
  end

  // ===========================================================
  // Outputs
  // ===========================================================

  assign best_take = (xcorr_result_lag == 7'd0) | (magnitude > best_magnitude);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_corr_valid <= 1'b0;
      sts_corr_xcorr <= 1'b0;
      sts_corr_mag <= 14'd0;
      pss_valid <= 1'b0;
      pss_magnitude <= 13'd0;
      pss_sample <= 16'd0;
      best_magnitude <= 13'd0;
      best_lag <= 7'd0;
      loop_done <= 1'b0;
      loop_lag <= 7'd0;
      loop_magnitude <= 13'd0;
    end else if (stop) begin
      sts_corr_valid <= 1'b0;
      sts_corr_xcorr <= 1'b0;
      sts_corr_mag <= 14'd0;
      pss_valid <= 1'b0;
      loop_done <= 1'b0;
    end else begin
      sts_corr_valid <= magnitude_tag[1];
      pss_valid <= magnitude_tag[1] & ~magnitude_tag[0];
      loop_done <= 1'b0;
      if (magnitude_tag[1]) begin
        sts_corr_xcorr <= magnitude_tag[0];
        sts_corr_mag <= {1'b0, magnitude};
      end
      if (magnitude_tag[1] & ~magnitude_tag[0]) begin
        pss_magnitude <= magnitude;
        pss_sample <= pss_result_sample;
      end
      if (magnitude_tag[1] & magnitude_tag[0]) begin
        if (best_take) begin
          best_magnitude <= magnitude;
          best_lag <= xcorr_result_lag;
        end
        if (xcorr_result_lag == 7'd127) begin
          loop_done <= ~sweep_stop;
          loop_lag <= best_take ? xcorr_result_lag : best_lag;
          loop_magnitude <= best_take ? magnitude : best_magnitude;
        end
      end
    end
  end

  // ===========================================================
  // Functions
  // ===========================================================

  // word i of a read lies in bank (i + first word) mod 4
  function automatic logic [127:0] rotate_words(input logic [127:0] banks, input logic [1:0] first);
    case (first)
      2'd0: rotate_words = banks;
      2'd1: rotate_words = {banks[31:0], banks[127:32]};
      2'd2: rotate_words = {banks[63:0], banks[127:64]};
      default: rotate_words = {banks[95:0], banks[127:96]};
    endcase
  endfunction

  // x times the conjugate of a + jb, a = -1 where neg_i is set, b = -1 where neg_q is set
  function automatic logic signed [5:0] lane_i(input logic [7:0] sample, input logic neg_i, input logic neg_q);
    logic signed [5:0] x_i;
    logic signed [5:0] x_q;
    x_i = 6'(signed'(sample[3:0]));
    x_q = 6'(signed'(sample[7:4]));
    lane_i = (neg_i ? -x_i : x_i) + (neg_q ? -x_q : x_q);
  endfunction

  function automatic logic signed [5:0] lane_q(input logic [7:0] sample, input logic neg_i, input logic neg_q);
    logic signed [5:0] x_i;
    logic signed [5:0] x_q;
    x_i = 6'(signed'(sample[3:0]));
    x_q = 6'(signed'(sample[7:4]));
    lane_q = (neg_i ? -x_q : x_q) - (neg_q ? -x_i : x_i);
  endfunction

endmodule
