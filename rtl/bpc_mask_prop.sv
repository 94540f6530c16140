// ROI mask propagator. We collect each mask line, split it into horizontal
// low and high halves by the 5/3 support rule, and OR the result into the
// vertical rows of level 1. The LL part of each finished level-1 row is a
// line of level 2, and the level-2 LL row a line of level 3. Finished rows go
// into the tile's mask SRAM, whose port is shared with the scaler's reads.
//
// Mask SRAM word map (one word is one subband row, or half of one):
//   HL1   0 + 2*row + half      LH1 128 + 2*row + half   HH1 256 + 2*row + half
//   HL2 384 + row               LH2 416 + row            HH2 448 + row
//   LL3 480 + row, bits 15:0    HL3 480 + row, bits 31:16
//   LH3 496 + row, bits 15:0    HH3 496 + row, bits 31:16
// Bit i of a word is subband column i, or 32 + i in the upper half of a
// level-1 row.
module bpc_mask_prop (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            enable,

  input  logic [7:0]      mask_data,
  input  logic            mask_last,
  input  logic            mask_valid,
  output logic            mask_ready,

  output logic [1:0][7:0] lines_done,
  input  logic            rd_valid,
  output logic            rd_ready,
  input  logic            rd_buf,
  input  logic [8:0]      rd_addr,
  output logic            rd_data_valid,
  output logic [31:0]     rd_data,
  input  logic            release_valid,
  input  logic            release_buf,
  output logic            scaler_wake,

  output logic            frame_error
);

  localparam int TILE_BEATS = 2048;

  // Returns {H[63:0], L[63:0]} for one 128-sample line. A narrower line is
  // passed zero-extended, which drops the indices past its end.
  function automatic logic [127:0] dilate(input logic [127:0] x);
    logic [63:0] low;
    logic [63:0] high;
    for (int j = 0; j < 64; j++) begin
      low[j] = x[2*j] | x[2*j+1];
      high[j] = x[2*j] | x[2*j+1];
      if (j > 0) begin
        low[j] = low[j] | x[2*j-1];
        high[j] = high[j] | x[2*j-1];
      end
      if (j < 63) begin
        high[j] = high[j] | x[2*j+2] | x[2*j+3];
      end
    end
    return {high, low};
  endfunction

  // beat capture
  logic        take;
  logic [10:0] capture_count;
  logic        in_buf;
  logic [1:0]  owned;
  logic        beat_valid;
  logic [7:0]  beat_data;
  logic        beat_last;
  logic [10:0] beat_pos;
  logic        beat_buf;

  assign take = mask_valid & mask_ready;

  logic [10:0] count_next;
  logic        in_buf_next;
  logic [1:0]  owned_next;

  always_comb begin
    count_next = capture_count;
    in_buf_next = in_buf;
    owned_next = owned;
    if (take) begin
      count_next = capture_count + 11'd1;
      if (capture_count == 11'(TILE_BEATS - 1)) begin
        in_buf_next = ~in_buf;
      end
      if (capture_count == 11'd0) begin
        owned_next[in_buf] = 1'b1;
      end
    end
    if (release_valid) begin
      owned_next[release_buf] = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_count <= '0;
      in_buf <= 1'b0;
      owned <= '0;
      mask_ready <= 1'b0;
      beat_valid <= 1'b0;
      beat_data <= '0;
      beat_last <= 1'b0;
      beat_pos <= '0;
      beat_buf <= 1'b0;
    end else begin
      capture_count <= count_next;
      in_buf <= in_buf_next;
      owned <= owned_next;
      mask_ready <= enable & ((count_next != 11'd0) | ~owned_next[in_buf_next]);
      beat_valid <= take;
      if (take) begin
        beat_data <= mask_data;
        beat_last <= mask_last;
        beat_pos <= capture_count;
        beat_buf <= in_buf;
      end
    end
  end

  // framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
    end else begin
      frame_error <= beat_valid & (beat_last != (beat_pos == 11'(TILE_BEATS - 1)));
    end
  end

  // The scaler sleeps behind its clock gate while idle. A change of the
  // enable opens the gate for a cycle so that coef_ready follows it.
  logic enable_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
      scaler_wake <= 1'b0;
    end else begin
      enable_seen <= enable;
      scaler_wake <= enable ^ enable_seen;
    end
  end

  // line assembly
  logic [119:0] line_bits;
  logic         line_end;
  logic [6:0]   line_y;
  logic [127:0] line_full;

  assign line_end = beat_valid & (beat_pos[3:0] == 4'd15);
  assign line_y = beat_pos[10:4];
  assign line_full = {beat_data, line_bits};

  // One clock gate per four beats of a line. The last beat goes straight into
  // the level-1 rows, so the last group holds three beats.
  for (genvar group = 0; group < 4; group++) begin : g_line
    localparam int BEATS = (group == 3) ? 3 : 4;

    logic               group_load;
    logic               group_clk;
    logic [8*BEATS-1:0] bits_q;

    assign group_load = beat_valid & (beat_pos[3:2] == 2'(group));

    bpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_load),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        bits_q <= '0;
      end else if (beat_valid) begin
        for (int k = 0; k < BEATS; k++) begin
          if (beat_pos[3:0] == 4'(4 * group + k)) begin
            bits_q[8*k +: 8] <= beat_data;
          end
        end
      end
    end

    assign line_bits[32*group +: 8*BEATS] = bits_q;
  end

  // Level rows. A vertical low row j covers lines 2j-1 to 2j+1, and the
  // high row j covers 2j-1 to 2j+3, which is low row j OR low row j+1. Each
  // level therefore keeps the low row being summed, the last finished low
  // row and the one above it, and forms a high row only as it is written.
  // The low row sum has a clock gate that opens at every line of its level,
  // and the other two rows share one that opens at every second line.

  // level 1
  logic [127:0] h1;
  logic [127:0] sum1;
  logic [127:0] row1;
  logic [127:0] above1;
  logic         row1_load;
  logic         sum1_clk;
  logic         row1_clk;

  assign h1 = dilate(line_full);
  assign row1_load = line_end & line_y[0];

  bpc_clock_gate u_sum1_gate (
    .clk         (clk),
    .enable      (line_end),
    .test_enable (scan_en),
    .gated_clk   (sum1_clk)
  );

  bpc_clock_gate u_row1_gate (
    .clk         (clk),
    .enable      (row1_load),
    .test_enable (scan_en),
    .gated_clk   (row1_clk)
  );

  always_ff @(posedge sum1_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum1 <= '0;
    end else if (line_end) begin
      if (line_y[0] || line_y == 7'd0) begin
        sum1 <= h1;
      end else begin
        sum1 <= sum1 | h1;
      end
    end
  end

  always_ff @(posedge row1_clk or negedge rst_n) begin
    if (!rst_n) begin
      row1 <= '0;
      above1 <= '0;
    end else if (row1_load) begin
      row1 <= sum1 | h1;
      above1 <= row1;
    end
  end

  // level 2, fed with the LL half of the level-1 row
  logic         l2_valid;
  logic [5:0]   l2_y;
  logic         l2_buf;
  logic [127:0] h2_wide;
  logic [63:0]  h2;
  logic [63:0]  sum2;
  logic [63:0]  row2;
  logic [63:0]  above2;
  logic         row2_load;
  logic         sum2_clk;
  logic         row2_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
      l2_y <= '0;
      l2_buf <= 1'b0;
    end else begin
      l2_valid <= line_end & line_y[0];
      if (line_end & line_y[0]) begin
        l2_y <= line_y[6:1];
        l2_buf <= beat_buf;
      end
    end
  end

  assign h2_wide = dilate({64'd0, row1[63:0]});
  assign h2 = {h2_wide[95:64], h2_wide[31:0]};
  assign row2_load = l2_valid & l2_y[0];

  bpc_clock_gate u_sum2_gate (
    .clk         (clk),
    .enable      (l2_valid),
    .test_enable (scan_en),
    .gated_clk   (sum2_clk)
  );

  bpc_clock_gate u_row2_gate (
    .clk         (clk),
    .enable      (row2_load),
    .test_enable (scan_en),
    .gated_clk   (row2_clk)
  );

  always_ff @(posedge sum2_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum2 <= '0;
    end else if (l2_valid) begin
      if (l2_y[0] || l2_y == 6'd0) begin
        sum2 <= h2;
      end else begin
        sum2 <= sum2 | h2;
      end
    end
  end

  always_ff @(posedge row2_clk or negedge rst_n) begin
    if (!rst_n) begin
      row2 <= '0;
      above2 <= '0;
    end else if (row2_load) begin
      row2 <= sum2 | h2;
      above2 <= row2;
    end
  end

  // level 3, fed with the LL half of the level-2 row
  logic         l3_valid;
  logic [4:0]   l3_y;
  logic         l3_buf;
  logic [127:0] h3_wide;
  logic [31:0]  h3;
  logic [31:0]  sum3;
  logic [31:0]  row3;
  logic [31:0]  above3;
  logic         row3_load;
  logic         sum3_clk;
  logic         row3_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
      l3_y <= '0;
      l3_buf <= 1'b0;
    end else begin
      l3_valid <= l2_valid & l2_y[0];
      if (l2_valid & l2_y[0]) begin
        l3_y <= l2_y[5:1];
        l3_buf <= l2_buf;
      end
    end
  end

  assign h3_wide = dilate({96'd0, row2[31:0]});
  assign h3 = {h3_wide[79:64], h3_wide[15:0]};
  assign row3_load = l3_valid & l3_y[0];

  bpc_clock_gate u_sum3_gate (
    .clk         (clk),
    .enable      (l3_valid),
    .test_enable (scan_en),
    .gated_clk   (sum3_clk)
  );

  bpc_clock_gate u_row3_gate (
    .clk         (clk),
    .enable      (row3_load),
    .test_enable (scan_en),
    .gated_clk   (row3_clk)
  );

  always_ff @(posedge sum3_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum3 <= '0;
    end else if (l3_valid) begin
      if (l3_y[0] || l3_y == 5'd0) begin
        sum3 <= h3;
      end else begin
        sum3 <= sum3 | h3;
      end
    end
  end

  always_ff @(posedge row3_clk or negedge rst_n) begin
    if (!rst_n) begin
      row3 <= '0;
      above3 <= '0;
    end else if (row3_load) begin
      row3 <= sum3 | h3;
      above3 <= row3;
    end
  end

  // write arbitration, level 1 first
  logic        busy1;
  logic        busy2;
  logic        busy3;
  logic        pick1;
  logic        pick2;
  logic        pick3;
  logic        wr_valid;
  logic        wr_buf;
  logic [8:0]  wr_addr;
  logic [31:0] wr_data;

  assign pick1 = busy1;
  assign pick2 = busy2 & ~busy1;
  assign pick3 = busy3 & ~busy1 & ~busy2;
  assign wr_valid = busy1 | busy2 | busy3;

  // Every level writes its rows within one row time, before row and above
  // move on. The bottom high row of a tile is the last low row alone, and it
  // stays in row1 until the next tile's line 1.

  // level 1 writer: HL row m, then LH and HH row m-1
  logic [5:0]   low_row1;
  logic [2:0]   word1;
  logic         skip1;
  logic         last1;
  logic         bottom1;
  logic         buf1;
  logic [127:0] high1;
  logic [5:0]   high_row1;
  logic [8:0]   addr1;
  logic [31:0]  data1;

  assign high1 = bottom1 ? row1 : (row1 | above1);
  assign high_row1 = bottom1 ? low_row1 : low_row1 - 6'd1;

  always_comb begin
    case (word1)
      3'd0: addr1 = {2'd0, low_row1, 1'b0};
      3'd1: addr1 = {2'd0, low_row1, 1'b1};
      3'd2: addr1 = {2'd1, high_row1, 1'b0};
      3'd3: addr1 = {2'd1, high_row1, 1'b1};
      3'd4: addr1 = {2'd2, high_row1, 1'b0};
      default: addr1 = {2'd2, high_row1, 1'b1};
    endcase
    case (word1)
      3'd0: data1 = row1[95:64];
      3'd1: data1 = row1[127:96];
      3'd2: data1 = high1[31:0];
      3'd3: data1 = high1[63:32];
      3'd4: data1 = high1[95:64];
      default: data1 = high1[127:96];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy1 <= 1'b0;
      low_row1 <= '0;
      word1 <= '0;
      skip1 <= 1'b0;
      last1 <= 1'b0;
      bottom1 <= 1'b0;
      buf1 <= 1'b0;
    end else if (line_end & line_y[0]) begin
      busy1 <= 1'b1;
      low_row1 <= line_y[6:1];
      word1 <= '0;
      skip1 <= (line_y[6:1] == 6'd0);
      last1 <= (line_y == 7'd127);
      bottom1 <= 1'b0;
      buf1 <= beat_buf;
    end else if (pick1) begin
      if (word1 == 3'd1 && skip1) begin
        busy1 <= 1'b0;
      end else if (word1 == 3'd5 && last1) begin
        word1 <= 3'd2;
        last1 <= 1'b0;
        bottom1 <= 1'b1;
      end else if (word1 == 3'd5) begin
        busy1 <= 1'b0;
      end else begin
        word1 <= word1 + 3'd1;
      end
    end
  end

  // level 2 writer: HL row q, then LH and HH row q-1
  logic [4:0]  low_row2;
  logic [1:0]  word2;
  logic        skip2;
  logic        last2;
  logic        bottom2;
  logic        buf2;
  logic [63:0] high2;
  logic [4:0]  high_row2;
  logic [8:0]  addr2;
  logic [31:0] data2;

  assign high2 = bottom2 ? row2 : (row2 | above2);
  assign high_row2 = bottom2 ? low_row2 : low_row2 - 5'd1;

  always_comb begin
    case (word2)
      2'd0: addr2 = {4'b1100, low_row2};
      2'd1: addr2 = {4'b1101, high_row2};
      default: addr2 = {4'b1110, high_row2};
    endcase
    case (word2)
      2'd0: data2 = row2[63:32];
      2'd1: data2 = high2[31:0];
      default: data2 = high2[63:32];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy2 <= 1'b0;
      low_row2 <= '0;
      word2 <= '0;
      skip2 <= 1'b0;
      last2 <= 1'b0;
      bottom2 <= 1'b0;
      buf2 <= 1'b0;
    end else if (l2_valid & l2_y[0]) begin
      busy2 <= 1'b1;
      low_row2 <= l2_y[5:1];
      word2 <= '0;
      skip2 <= (l2_y[5:1] == 5'd0);
      last2 <= (l2_y == 6'd63);
      bottom2 <= 1'b0;
      buf2 <= l2_buf;
    end else if (pick2) begin
      if (word2 == 2'd0 && skip2) begin
        busy2 <= 1'b0;
      end else if (word2 == 2'd2 && last2) begin
        word2 <= 2'd1;
        last2 <= 1'b0;
        bottom2 <= 1'b1;
      end else if (word2 == 2'd2) begin
        busy2 <= 1'b0;
      end else begin
        word2 <= word2 + 2'd1;
      end
    end
  end

  // level 3 writer: LL and HL row r, then LH and HH row r-1
  logic [3:0]  low_row3;
  logic        word3;
  logic        skip3;
  logic        last3;
  logic        bottom3;
  logic        buf3;
  logic [3:0]  high_row3;
  logic [8:0]  addr3;
  logic [31:0] data3;

  assign high_row3 = bottom3 ? low_row3 : low_row3 - 4'd1;
  assign addr3 = word3 ? {5'b11111, high_row3} : {5'b11110, low_row3};
  assign data3 = !word3 ? row3 : (bottom3 ? row3 : (row3 | above3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy3 <= 1'b0;
      low_row3 <= '0;
      word3 <= 1'b0;
      skip3 <= 1'b0;
      last3 <= 1'b0;
      bottom3 <= 1'b0;
      buf3 <= 1'b0;
    end else if (l3_valid & l3_y[0]) begin
      busy3 <= 1'b1;
      low_row3 <= l3_y[4:1];
      word3 <= 1'b0;
      skip3 <= (l3_y[4:1] == 4'd0);
      last3 <= (l3_y == 5'd31);
      bottom3 <= 1'b0;
      buf3 <= l3_buf;
    end else if (pick3) begin
      if (!word3 && skip3) begin
        busy3 <= 1'b0;
      end else if (word3 && last3) begin
        last3 <= 1'b0;
        bottom3 <= 1'b1;
      end else if (word3) begin
        busy3 <= 1'b0;
      end else begin
        word3 <= 1'b1;
      end
    end
  end

  always_comb begin
    if (busy1) begin
      wr_buf = buf1;
      wr_addr = addr1;
      wr_data = data1;
    end else if (busy2) begin
      wr_buf = buf2;
      wr_addr = addr2;
      wr_data = data2;
    end else begin
      wr_buf = buf3;
      wr_addr = addr3;
      wr_data = data3;
    end
  end

  // lines published per buffer
  logic [1:0][7:0] processed;
  logic [1:0]      in_flight;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      in_flight[b] = (line_end & (beat_buf == 1'(b)))
                   | (l2_valid & (l2_buf == 1'(b)))
                   | (l3_valid & (l3_buf == 1'(b)))
                   | (busy1 & (buf1 == 1'(b)))
                   | (busy2 & (buf2 == 1'(b)))
                   | (busy3 & (buf3 == 1'(b)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      processed <= '0;
      lines_done <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_valid && release_buf == 1'(b)) begin
          processed[b] <= '0;
          lines_done[b] <= '0;
        end else begin
          if (line_end && beat_buf == 1'(b)) begin
            processed[b] <= {1'b0, line_y} + 8'd1;
          end
          if (!in_flight[b]) begin
            lines_done[b] <= processed[b];
          end
        end
      end
    end
  end

  // SRAM ports, a write goes before a read
  logic        rd_take;
  logic [1:0]  sram_req;
  logic [1:0]  sram_write;
  logic [1:0][8:0]  sram_addr;
  logic [1:0][31:0] sram_wdata;
  logic [1:0][31:0] sram_rdata;
  logic [1:0][31:0] sram_capture;
  logic        rd_stage1;
  logic        rd_stage1_buf;
  logic        rd_stage2;
  logic        rd_stage2_buf;
  logic        rd_select;

  assign rd_ready = ~(wr_valid & (wr_buf == rd_buf));
  assign rd_take = rd_valid & rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_req <= '0;
      sram_write <= '0;
      sram_addr <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (wr_valid && wr_buf == 1'(b)) begin
          sram_req[b] <= 1'b1;
          sram_write[b] <= 1'b1;
          sram_addr[b] <= wr_addr;
        end else if (rd_take && rd_buf == 1'(b)) begin
          sram_req[b] <= 1'b1;
          sram_write[b] <= 1'b0;
          sram_addr[b] <= rd_addr;
        end else begin
          sram_req[b] <= 1'b0;
          sram_write[b] <= 1'b0;
        end
      end
    end
  end

  // One clock gate per buffer over its write data, and one over its read
  // capture, opened while a read's data is on the macro output.
  for (genvar b = 0; b < 2; b++) begin : g_sram
    logic        write_load;
    logic        read_load;
    logic        write_clk;
    logic        capture_clk;
    logic [31:0] wdata_q;
    logic [31:0] capture_q;

    assign write_load = wr_valid & (wr_buf == 1'(b));
    assign read_load = rd_stage2 & (rd_stage2_buf == 1'(b));

    bpc_clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write_load),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
      if (!rst_n) begin
        wdata_q <= '0;
      end else if (write_load) begin
        wdata_q <= wr_data;
      end
    end

    assign sram_wdata[b] = wdata_q;

    bpc_sram_1p512x32 u_sram (
      .clk   (clk),
      .req   (sram_req[b]),
      .write (sram_write[b]),
      .addr  (sram_addr[b]),
      .wdata (sram_wdata[b]),
      .rdata (sram_rdata[b])
    );

    // The capture has no load enable, because the macro's output arrives
    // late in the cycle, so the gate alone holds the word between reads.
    bpc_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_load),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_q <= '0;
      end else begin
        capture_q <= sram_rdata[b];
      end
    end

    assign sram_capture[b] = capture_q;
  end

  // read return, three cycles after the request is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_stage1 <= 1'b0;
      rd_stage1_buf <= 1'b0;
      rd_stage2 <= 1'b0;
      rd_stage2_buf <= 1'b0;
      rd_data_valid <= 1'b0;
      rd_select <= 1'b0;
    end else begin
      rd_stage1 <= rd_take;
      rd_stage1_buf <= rd_buf;
      rd_stage2 <= rd_stage1;
      rd_stage2_buf <= rd_stage1_buf;
      rd_data_valid <= rd_stage2;
      rd_select <= rd_stage2_buf;
    end
  end

  assign rd_data = sram_capture[rd_select];

endmodule
