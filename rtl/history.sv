// =============================================================
// history.sv  Residue and copy histories in eight SRAM banks
// =============================================================

module history (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         dp_clear,

  input  logic         fifo_rd_valid,
  input  logic [15:0]  fifo_rd_data,
  output logic         fifo_rd_en,

  input  logic [3:0]   slot_cycle,
  input  logic         res_read,
  input  logic [9:0]   res_read_word,
  input  logic         cp_read,
  input  logic [9:0]   cp_read_word,
  output logic [127:0] res_bank_data,
  output logic [127:0] cp_bank_data,
  output logic         res_write_pending,

  output logic         sample_taken,
  output logic [45:0]  words_written,
  output logic         hist_full
);

  logic [1:0]  sample_lane;
  logic [9:0]  assembly_word;
  logic [23:0] res_assembly;
  logic [23:0] cp_assembly;
  logic [7:0]  res_lane0;
  logic [7:0]  res_lane1;
  logic [7:0]  res_lane2;
  logic [7:0]  cp_lane0;
  logic [7:0]  cp_lane1;
  logic [7:0]  cp_lane2;
  logic [2:0]  lane_load;
  logic [2:0]  lane_clk;
  logic        cp_word_clk;
  logic        word_complete;

  logic [31:0] res_write_data;
  logic [31:0] cp_write_data;
  logic [9:0]  write_word;
  logic        res_pending;
  logic        cp_pending;
  logic        res_free;
  logic        cp_free;
  logic        res_write;
  logic        cp_write;

  logic [10:0] fill_count;

  logic [3:0]  res_bank_read;
  logic [3:0]  res_bank_write;
  logic [7:0]  res_bank_row [4];
  logic [3:0]  res_csb;
  logic [3:0]  res_web;
  logic [7:0]  res_addr [4];
  logic [31:0] res_din [4];
  logic [31:0] res_dout [4];

  logic [3:0]  cp_bank_read;
  logic [3:0]  cp_bank_write;
  logic [7:0]  cp_bank_row [4];
  logic [3:0]  cp_csb;
  logic [3:0]  cp_web;
  logic [7:0]  cp_addr [4];
  logic [31:0] cp_din [4];
  logic [31:0] cp_dout [4];

  // FIFO side
  assign fifo_rd_en = fifo_rd_valid & ~dp_clear;
  assign sample_taken = fifo_rd_en;
  assign word_complete = fifo_rd_en & (sample_lane == 2'd3);

  // word assembly
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_lane <= 2'd0;
      assembly_word <= 10'd0;
    end else if (dp_clear) begin
      sample_lane <= 2'd0;
      assembly_word <= 10'd0;
    end else if (fifo_rd_en) begin
      sample_lane <= sample_lane + 2'd1;
      if (sample_lane == 2'd3) begin
        assembly_word <= assembly_word + 10'd1;
      end
    end
  end

  // lane registers, one clock gate a lane
  for (genvar lane = 0; lane < 3; lane++) begin : g_lane
    assign lane_load[lane] = fifo_rd_en & (sample_lane == 2'(lane));

    clock_gate u_gate (
      .clk  (clk),
      .en   (lane_load[lane]),
      .te   (scan_en),
      .gclk (lane_clk[lane])
    );
  end

  // The residue word and its row feed the four residue banks along the
  // channel and are placed across it, so they keep their enable on the
  // free clock. The copy word lies together and has a gate.
  clock_gate u_cp_word_gate (
    .clk  (clk),
    .en   (word_complete),
    .te   (scan_en),
    .gclk (cp_word_clk)
  );

  always_ff @(posedge lane_clk[0]) begin
    res_lane0 <= fifo_rd_data[7:0];
    cp_lane0 <= fifo_rd_data[15:8];
  end

  always_ff @(posedge lane_clk[1]) begin
    res_lane1 <= fifo_rd_data[7:0];
    cp_lane1 <= fifo_rd_data[15:8];
  end

  always_ff @(posedge lane_clk[2]) begin
    res_lane2 <= fifo_rd_data[7:0];
    cp_lane2 <= fifo_rd_data[15:8];
  end

  assign res_assembly = {res_lane2, res_lane1, res_lane0};
  assign cp_assembly = {cp_lane2, cp_lane1, cp_lane0};

  always_ff @(posedge clk) begin
    if (word_complete) begin
      res_write_data <= {fifo_rd_data[7:0], res_assembly};
      write_word <= assembly_word;
    end
  end

  always_ff @(posedge cp_word_clk) begin
    cp_write_data <= {fifo_rd_data[15:8], cp_assembly};
  end

  // free cycles of each history
  assign res_free = (slot_cycle >= 4'd8) & (slot_cycle <= 4'd14);
  assign cp_free = (slot_cycle <= 4'd6);
  assign res_write = res_pending & res_free & ~dp_clear;
  assign cp_write = cp_pending & cp_free & ~dp_clear;
  assign res_write_pending = res_pending;

  // pending writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_pending <= 1'b0;
      cp_pending <= 1'b0;
    end else if (dp_clear) begin
      res_pending <= 1'b0;
      cp_pending <= 1'b0;
    end else if (word_complete) begin
      res_pending <= 1'b1;
      cp_pending <= 1'b1;
    end else begin
      if (res_write) begin
        res_pending <= 1'b0;
      end
      if (cp_write) begin
        cp_pending <= 1'b0;
      end
    end
  end

  // word and fill counters, a word counts once both histories hold it
  logic word_counted;
  logic count_clk;

  assign word_counted = (res_write & ~cp_pending) | (cp_write & ~res_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= 11'd0;
    end else if (dp_clear) begin
      fill_count <= 11'd0;
    end else if (word_counted & !fill_count[10]) begin
      fill_count <= fill_count + 11'd1;
    end
  end

  clock_gate u_count_gate (
    .clk  (clk),
    .en   (dp_clear | word_counted),
    .te   (scan_en),
    .gclk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      words_written <= 46'd0;
    end else if (dp_clear) begin
      words_written <= 46'd0;
    end else begin
      words_written <= words_written + 46'd1;
    end
  end

  assign hist_full = fill_count[10];

  // bank requests
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      res_bank_write[bank] = res_write & (write_word[1:0] == bank[1:0]);
      cp_bank_write[bank] = cp_write & (write_word[1:0] == bank[1:0]);
      res_bank_read[bank] = res_read;
      cp_bank_read[bank] = cp_read;
      if (res_write) begin
        res_bank_row[bank] = write_word[9:2];
      end else if (bank[1:0] < res_read_word[1:0]) begin
        res_bank_row[bank] = res_read_word[9:2] + 8'd1;
      end else begin
        res_bank_row[bank] = res_read_word[9:2];
      end
      if (cp_write) begin
        cp_bank_row[bank] = write_word[9:2];
      end else if (bank[1:0] < cp_read_word[1:0]) begin
        cp_bank_row[bank] = cp_read_word[9:2] + 8'd1;
      end else begin
        cp_bank_row[bank] = cp_read_word[9:2];
      end
    end
  end

  bank_request u_res_request0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (res_bank_read[0]),
    .write      (res_bank_write[0]),
    .row        (res_bank_row[0]),
    .write_data (res_write_data),
    .csb        (res_csb[0]),
    .web        (res_web[0]),
    .addr       (res_addr[0]),
    .din        (res_din[0])
  );

  sram_256x32 u_res_bank0 (
    .clk   (clk),
    .csb   (res_csb[0]),
    .web   (res_web[0]),
    .wmask (4'hf),
    .addr  (res_addr[0]),
    .din   (res_din[0]),
    .dout  (res_dout[0])
  );

  bank_capture u_res_capture0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb     (res_csb[0]),
    .web     (res_web[0]),
    .dout    (res_dout[0]),
    .data    (res_bank_data[31:0])
  );

  bank_request u_res_request1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (res_bank_read[1]),
    .write      (res_bank_write[1]),
    .row        (res_bank_row[1]),
    .write_data (res_write_data),
    .csb        (res_csb[1]),
    .web        (res_web[1]),
    .addr       (res_addr[1]),
    .din        (res_din[1])
  );

  sram_256x32 u_res_bank1 (
    .clk   (clk),
    .csb   (res_csb[1]),
    .web   (res_web[1]),
    .wmask (4'hf),
    .addr  (res_addr[1]),
    .din   (res_din[1]),
    .dout  (res_dout[1])
  );

  bank_capture u_res_capture1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb     (res_csb[1]),
    .web     (res_web[1]),
    .dout    (res_dout[1]),
    .data    (res_bank_data[63:32])
  );

  bank_request u_res_request2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (res_bank_read[2]),
    .write      (res_bank_write[2]),
    .row        (res_bank_row[2]),
    .write_data (res_write_data),
    .csb        (res_csb[2]),
    .web        (res_web[2]),
    .addr       (res_addr[2]),
    .din        (res_din[2])
  );

  sram_256x32 u_res_bank2 (
    .clk   (clk),
    .csb   (res_csb[2]),
    .web   (res_web[2]),
    .wmask (4'hf),
    .addr  (res_addr[2]),
    .din   (res_din[2]),
    .dout  (res_dout[2])
  );

  bank_capture u_res_capture2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb     (res_csb[2]),
    .web     (res_web[2]),
    .dout    (res_dout[2]),
    .data    (res_bank_data[95:64])
  );

  bank_request u_res_request3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (res_bank_read[3]),
    .write      (res_bank_write[3]),
    .row        (res_bank_row[3]),
    .write_data (res_write_data),
    .csb        (res_csb[3]),
    .web        (res_web[3]),
    .addr       (res_addr[3]),
    .din        (res_din[3])
  );

  sram_256x32 u_res_bank3 (
    .clk   (clk),
    .csb   (res_csb[3]),
    .web   (res_web[3]),
    .wmask (4'hf),
    .addr  (res_addr[3]),
    .din   (res_din[3]),
    .dout  (res_dout[3])
  );

  bank_capture u_res_capture3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb     (res_csb[3]),
    .web     (res_web[3]),
    .dout    (res_dout[3]),
    .data    (res_bank_data[127:96])
  );

  bank_request u_cp_request0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (cp_bank_read[0]),
    .write      (cp_bank_write[0]),
    .row        (cp_bank_row[0]),
    .write_data (cp_write_data),
    .csb        (cp_csb[0]),
    .web        (cp_web[0]),
    .addr       (cp_addr[0]),
    .din        (cp_din[0])
  );

  sram_256x32 u_cp_bank0 (
    .clk   (clk),
    .csb   (cp_csb[0]),
    .web   (cp_web[0]),
    .wmask (4'hf),
    .addr  (cp_addr[0]),
    .din   (cp_din[0]),
    .dout  (cp_dout[0])
  );

  bank_capture u_cp_capture0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb     (cp_csb[0]),
    .web     (cp_web[0]),
    .dout    (cp_dout[0]),
    .data    (cp_bank_data[31:0])
  );

  bank_request u_cp_request1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (cp_bank_read[1]),
    .write      (cp_bank_write[1]),
    .row        (cp_bank_row[1]),
    .write_data (cp_write_data),
    .csb        (cp_csb[1]),
    .web        (cp_web[1]),
    .addr       (cp_addr[1]),
    .din        (cp_din[1])
  );

  sram_256x32 u_cp_bank1 (
    .clk   (clk),
    .csb   (cp_csb[1]),
    .web   (cp_web[1]),
    .wmask (4'hf),
    .addr  (cp_addr[1]),
    .din   (cp_din[1]),
    .dout  (cp_dout[1])
  );

  bank_capture u_cp_capture1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb     (cp_csb[1]),
    .web     (cp_web[1]),
    .dout    (cp_dout[1]),
    .data    (cp_bank_data[63:32])
  );

  bank_request u_cp_request2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (cp_bank_read[2]),
    .write      (cp_bank_write[2]),
    .row        (cp_bank_row[2]),
    .write_data (cp_write_data),
    .csb        (cp_csb[2]),
    .web        (cp_web[2]),
    .addr       (cp_addr[2]),
    .din        (cp_din[2])
  );

  sram_256x32 u_cp_bank2 (
    .clk   (clk),
    .csb   (cp_csb[2]),
    .web   (cp_web[2]),
    .wmask (4'hf),
    .addr  (cp_addr[2]),
    .din   (cp_din[2]),
    .dout  (cp_dout[2])
  );

  bank_capture u_cp_capture2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb     (cp_csb[2]),
    .web     (cp_web[2]),
    .dout    (cp_dout[2]),
    .data    (cp_bank_data[95:64])
  );

  bank_request u_cp_request3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .read       (cp_bank_read[3]),
    .write      (cp_bank_write[3]),
    .row        (cp_bank_row[3]),
    .write_data (cp_write_data),
    .csb        (cp_csb[3]),
    .web        (cp_web[3]),
    .addr       (cp_addr[3]),
    .din        (cp_din[3])
  );

  sram_256x32 u_cp_bank3 (
    .clk   (clk),
    .csb   (cp_csb[3]),
    .web   (cp_web[3]),
    .wmask (4'hf),
    .addr  (cp_addr[3]),
    .din   (cp_din[3]),
    .dout  (cp_dout[3])
  );

  bank_capture u_cp_capture3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .csb     (cp_csb[3]),
    .web     (cp_web[3]),
    .dout    (cp_dout[3]),
    .data    (cp_bank_data[127:96])
  );

endmodule
