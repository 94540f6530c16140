// Coefficient scaler. A block is admitted once its tile may start, its mask
// rows are in the mask SRAM and a lane half is free. Its beats then pass
// through a two-stage pipeline that looks up the ROI bit in a two-stripe mask
// buffer, saturates the magnitude and packs four beats into one lane SRAM
// word, while the background and ROI magnitudes are OR-ed for the top plane.
// The descriptor follows the block's last word.
module bpc_scaler
  import bpc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [15:0]                   coef_data,
  input  logic [4:0]                    coef_block,
  input  logic                          coef_last,
  input  logic                          coef_valid,
  output logic                          coef_ready,

  input  logic                          cfg_loaded,
  input  logic                          cfg_enable,
  input  logic [3:0]                    cfg_shift,
  input  logic [5:0]                    cfg_style,

  input  logic [1:0][7:0]               mask_lines_done,
  output logic                          mask_rd_valid,
  input  logic                          mask_rd_ready,
  output logic                          mask_rd_buf,
  output logic [8:0]                    mask_rd_addr,
  input  logic                          mask_rd_data_valid,
  input  logic [31:0]                   mask_rd_data,
  output logic                          mask_release,
  output logic                          mask_release_buf,
  input  logic                          mask_wake,

  input  logic [NUM_LANES-1:0][1:0]     lane_half_free,
  output logic [NUM_LANES-1:0]          lane_claim,
  output logic                          claim_half,
  output logic [NUM_LANES-1:0]          ld_valid,
  output logic                          ld_half,
  output logic [7:0]                    ld_addr,
  output logic [63:0]                   ld_data,
  output logic [NUM_LANES-1:0]          dsp_valid,
  output logic                          dsp_half,
  output desc_t                         dsp_desc,
  input  logic                          done_valid,
  input  logic                          done_tile,

  output logic                          stat_saturated,
  output logic                          stat_frame_error,
  output logic                          active
);

  localparam int BLOCKS_PER_TILE = 19;
  localparam int LANE_BITS = (NUM_LANES > 1) ? $clog2(NUM_LANES) : 1;

  typedef struct packed {
    logic [5:0]  style;
    logic [3:0]  shift;
    logic        last;
    logic [4:0]  block;
    logic [15:0] data;
  } beat_t;

  typedef enum logic [2:0] {
    S_IDLE,
    S_STREAM,
    S_FLUSH,
    S_MSB,
    S_TOP,
    S_RELEASE
  } state_t;

  state_t state;

  // Input skid buffer. Each beat keeps the configuration of the cycle in
  // which it was taken, so a tile gets the shift and style that the core
  // held at its first beat, however long that beat waits here.
  beat_t [1:0] fifo_entry;
  logic        fifo_wr_ptr;
  logic        fifo_rd_ptr;
  logic [1:0]  fifo_count;
  logic        push;
  logic        pop;
  beat_t       head;
  logic [1:0]  count_next;

  assign push = coef_valid & coef_ready;
  assign head = fifo_entry[fifo_rd_ptr];
  assign count_next = fifo_count + 2'(push) - 2'(pop);

  // One clock gate per entry. It opens on coef_ready and the write pointer,
  // not on the push, to keep the port's valid off the gate's enable.
  for (genvar entry = 0; entry < 2; entry++) begin : g_fifo
    logic  entry_open;
    logic  entry_clk;
    beat_t entry_q;

    assign entry_open = coef_ready & (fifo_wr_ptr == 1'(entry));

    bpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_open),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else if (push && fifo_wr_ptr == 1'(entry)) begin
        entry_q <= '{style: cfg_style, shift: cfg_shift, last: coef_last,
                     block: coef_block, data: coef_data};
      end
    end

    assign fifo_entry[entry] = entry_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_ptr <= 1'b0;
      fifo_rd_ptr <= 1'b0;
      fifo_count <= '0;
      coef_ready <= 1'b0;
    end else begin
      if (push) begin
        fifo_wr_ptr <= ~fifo_wr_ptr;
      end
      if (pop) begin
        fifo_rd_ptr <= ~fifo_rd_ptr;
      end
      fifo_count <= count_next;
      coef_ready <= cfg_loaded & cfg_enable & (count_next != 2'd2);
    end
  end

  // tile state
  logic       tile_seq;
  logic [4:0] tile_blocks;
  logic [3:0] tile_shift;
  logic [5:0] tile_style;
  logic [1:0][4:0] done_count;

  // block state
  logic [4:0]           block_index;
  logic                 block_small;
  logic [LANE_BITS-1:0] block_lane;
  logic                 block_half;
  logic                 block_upper;
  logic [8:0]           block_mask_base;
  logic                 block_mask_step;

  // admission checks
  logic       head_valid;
  logic       head_reserved;
  logic [7:0] lines_needed;
  logic       tile_clear;
  logic       mask_present;
  logic [NUM_LANES-1:0][1:0] half_free_seen;
  logic       any_free;
  logic [LANE_BITS-1:0] free_lane;
  logic       free_half;
  logic       admit;

  assign head_valid = (fifo_count != 2'd0);
  assign head_reserved = (head.block >= 5'(BLOCKS_PER_TILE));

  always_comb begin
    case (head.block)
      5'd0, 5'd1: lines_needed = 8'd64;
      5'd4, 5'd5, 5'd8, 5'd9: lines_needed = 8'd66;
      default: lines_needed = 8'd128;
    endcase
  end

  assign tile_clear = (tile_blocks != 5'd0) | (done_count[tile_seq] == 5'(BLOCKS_PER_TILE));
  assign mask_present = (mask_lines_done[tile_seq] >= lines_needed);

  always_comb begin
    any_free = 1'b0;
    free_lane = '0;
    free_half = 1'b0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      for (int h = 1; h >= 0; h--) begin
        if (half_free_seen[lane][h]) begin
          any_free = 1'b1;
          free_lane = LANE_BITS'(lane);
          free_half = 1'(h);
        end
      end
    end
  end

  assign admit = (state == S_IDLE) & head_valid & ~head_reserved & tile_clear & mask_present & any_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_free_seen <= '0;
    end else begin
      half_free_seen <= lane_half_free;
    end
  end

  // Mask rows. Stripe k of the block goes into slot k mod 2, stripe k+1 is
  // fetched while stripe k streams in, and no beat of a stripe is taken
  // before its four rows have arrived.
  logic [5:0]  rd_issued;
  logic [5:0]  rd_returned;
  logic [5:0]  rows_total;
  logic [3:0]  beat_stripe;
  logic        rd_more;
  logic        rd_fire;
  logic [1:0][3:0][31:0] mask_rows;

  assign rows_total = block_small ? 6'd16 : 6'd32;
  assign rd_more = (state == S_STREAM) & (rd_issued != rows_total)
                 & ({1'b0, rd_issued[5:2]} <= {1'b0, beat_stripe} + 5'd1);
  assign rd_fire = mask_rd_valid & mask_rd_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_rd_valid <= 1'b0;
      mask_rd_buf <= 1'b0;
      mask_rd_addr <= '0;
      rd_issued <= '0;
    end else if (admit) begin
      mask_rd_valid <= 1'b0;
      mask_rd_buf <= tile_seq;
      rd_issued <= '0;
    end else if (rd_fire || !mask_rd_valid) begin
      if (rd_more) begin
        mask_rd_valid <= 1'b1;
        mask_rd_addr <= (rd_issued == 6'd0) ? block_mask_base
                      : mask_rd_addr + (block_mask_step ? 9'd2 : 9'd1);
        rd_issued <= rd_issued + 6'd1;
      end else begin
        mask_rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_returned <= '0;
    end else if (admit) begin
      rd_returned <= '0;
    end else if (mask_rd_data_valid) begin
      rd_returned <= rd_returned + 6'd1;
    end
  end

  // one clock gate per mask row, opened as its word returns
  logic [31:0] mask_word;

  assign mask_word = block_upper ? {16'd0, mask_rd_data[31:16]} : mask_rd_data;

  for (genvar slot = 0; slot < 2; slot++) begin : g_mask_slot
    for (genvar row = 0; row < 4; row++) begin : g_mask_row
      logic        row_load;
      logic        row_clk;
      logic [31:0] row_q;

      assign row_load = mask_rd_data_valid & (rd_returned[2:0] == 3'(4 * slot + row));

      bpc_clock_gate u_gate (
        .clk         (clk),
        .enable      (row_load),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
          row_q <= '0;
        end else if (!admit && row_load) begin
          row_q <= mask_word;
        end
      end

      assign mask_rows[slot][row] = row_q;
    end
  end

  // beat position
  logic [4:0] beat_col;
  logic [1:0] beat_row;
  logic       stripe_ready;
  logic       col_end;
  logic       stripe_end;
  logic       block_end;

  assign stripe_ready = (rd_returned[5:2] > beat_stripe);
  assign col_end = block_small ? (beat_col == 5'd15) : (beat_col == 5'd31);
  assign stripe_end = (beat_row == 2'd3) & col_end;
  assign block_end = stripe_end & (block_small ? (beat_stripe == 4'd3) : (beat_stripe == 4'd7));
  assign pop = head_valid & (((state == S_IDLE) & head_reserved) | ((state == S_STREAM) & stripe_ready));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_stripe <= '0;
      beat_col <= '0;
      beat_row <= '0;
    end else if (admit) begin
      beat_stripe <= '0;
      beat_col <= '0;
      beat_row <= '0;
    end else if (pop && state == S_STREAM) begin
      beat_row <= beat_row + 2'd1;
      if (beat_row == 2'd3) begin
        beat_col <= col_end ? 5'd0 : beat_col + 5'd1;
      end
      if (stripe_end) begin
        beat_stripe <= beat_stripe + 4'd1;
      end
    end
  end

  // stage 1: beat and its ROI bit
  logic        s1_valid;
  logic [15:0] s1_data;
  logic        s1_roi;
  logic [1:0]  s1_row;
  logic [7:0]  s1_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_data <= '0;
      s1_roi <= 1'b0;
      s1_row <= '0;
      s1_addr <= '0;
    end else begin
      s1_valid <= pop & (state == S_STREAM);
      if (pop && state == S_STREAM) begin
        s1_data <= head.data;
        s1_roi <= mask_rows[beat_stripe[0]][beat_row][beat_col];
        s1_row <= beat_row;
        s1_addr <= block_small ? {2'd0, beat_stripe[1:0], beat_col[3:0]} : {beat_stripe[2:0], beat_col};
      end
    end
  end

  // stage 2: magnitude, saturation, lane word
  logic [15:0] s2_abs;
  logic        s2_sat;
  logic [13:0] s2_mag;
  logic [15:0] s2_word;
  logic [13:0] bg_or;
  logic [13:0] roi_or;

  assign s2_abs = s1_data[15] ? (~s1_data + 16'd1) : s1_data;
  assign s2_sat = s2_abs[15] | s2_abs[14];
  assign s2_mag = s2_sat ? 14'h3fff : s2_abs[13:0];
  assign s2_word = {s1_data[15], s1_roi, s2_mag};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_valid <= '0;
      ld_half <= 1'b0;
      ld_addr <= '0;
      bg_or <= '0;
      roi_or <= '0;
      stat_saturated <= 1'b0;
    end else begin
      ld_valid <= '0;
      stat_saturated <= s1_valid & s2_sat;
      if (admit) begin
        bg_or <= '0;
        roi_or <= '0;
      end else if (s1_valid) begin
        if (s1_row == 2'd3) begin
          ld_valid[block_lane] <= 1'b1;
          ld_half <= block_half;
          ld_addr <= s1_addr;
        end
        if (s1_roi) begin
          roi_or <= roi_or | s2_mag;
        end else begin
          bg_or <= bg_or | s2_mag;
        end
      end
    end
  end

  // lane word, one clock gate per row
  for (genvar row = 0; row < 4; row++) begin : g_ld_row
    logic        word_load;
    logic        word_clk;
    logic [15:0] word_q;

    assign word_load = s1_valid & (s1_row == 2'(row));

    bpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else if (!admit && word_load) begin
        word_q <= s2_word;
      end
    end

    assign ld_data[16*row +: 16] = word_q;
  end

  // top plane
  logic [3:0] bg_msb;
  logic       bg_nonzero;
  logic [3:0] roi_msb;
  logic       roi_nonzero;
  logic [4:0] roi_top;
  logic [4:0] top_plane;

  function automatic logic [3:0] msb14(input logic [13:0] value);
    msb14 = 4'd0;
    for (int i = 0; i < 14; i++) begin
      if (value[i]) begin
        msb14 = 4'(i);
      end
    end
  endfunction

  assign roi_top = {1'b0, roi_msb} + {1'b0, tile_shift};

  always_comb begin
    if (bg_nonzero && (!roi_nonzero || {1'b0, bg_msb} > roi_top)) begin
      top_plane = {1'b0, bg_msb};
    end else if (roi_nonzero) begin
      top_plane = roi_top;
    end else begin
      top_plane = 5'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_msb <= '0;
      bg_nonzero <= 1'b0;
      roi_msb <= '0;
      roi_nonzero <= 1'b0;
    end else if (state == S_MSB) begin
      bg_msb <= msb14(bg_or);
      bg_nonzero <= |bg_or;
      roi_msb <= msb14(roi_or);
      roi_nonzero <= |roi_or;
    end
  end

  // block and tile control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      tile_seq <= 1'b0;
      tile_blocks <= '0;
      tile_shift <= '0;
      tile_style <= '0;
      block_index <= '0;
      block_small <= 1'b0;
      block_lane <= '0;
      block_half <= 1'b0;
      block_upper <= 1'b0;
      block_mask_base <= '0;
      block_mask_step <= 1'b0;
      lane_claim <= '0;
      claim_half <= 1'b0;
      dsp_valid <= '0;
      dsp_half <= 1'b0;
      dsp_desc <= '0;
      mask_release <= 1'b0;
      mask_release_buf <= 1'b0;
    end else begin
      lane_claim <= '0;
      dsp_valid <= '0;
      mask_release <= 1'b0;
      case (state)
        S_IDLE: begin
          if (admit) begin
            state <= S_STREAM;
            tile_blocks <= tile_blocks + 5'd1;
            if (tile_blocks == 5'd0) begin
              tile_shift <= head.shift;
              tile_style <= head.style;
            end
            block_index <= head.block;
            block_small <= (head.block >= 5'd15);
            block_lane <= free_lane;
            block_half <= free_half;
            lane_claim[free_lane] <= 1'b1;
            claim_half <= free_half;
            // first mask word of the block in the propagator's word map
            block_upper <= (head.block == 5'd16) | (head.block == 5'd18);
            block_mask_step <= (head.block < 5'd12);
            if (head.block < 5'd12) begin
              block_mask_base <= {head.block[3:2], head.block[1], 5'd0, head.block[0]};
            end else if (head.block < 5'd15) begin
              block_mask_base <= {2'b11, head.block[1:0], 5'd0};
            end else if (head.block < 5'd17) begin
              block_mask_base <= 9'd480;
            end else begin
              block_mask_base <= 9'd496;
            end
          end
        end
        S_STREAM: begin
          if (pop && block_end) begin
            state <= S_FLUSH;
          end
        end
        S_FLUSH: begin
          if (!s1_valid) begin
            state <= S_MSB;
          end
        end
        S_MSB: begin
          state <= S_TOP;
        end
        S_TOP: begin
          dsp_valid[block_lane] <= 1'b1;
          dsp_half <= block_half;
          dsp_desc <= {block_index, tile_seq, tile_shift, tile_style, top_plane,
                       bg_nonzero | roi_nonzero, block_small};
          state <= (tile_blocks == 5'(BLOCKS_PER_TILE)) ? S_RELEASE : S_IDLE;
        end
        // Freeing the buffer waits for the whole mask, so that a stream with
        // repeated block indices cannot free it while it is still written.
        S_RELEASE: begin
          if (mask_lines_done[tile_seq] == 8'd128) begin
            mask_release <= 1'b1;
            mask_release_buf <= tile_seq;
            tile_seq <= ~tile_seq;
            tile_blocks <= '0;
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Blocks of the tile two back must have left before a tile starts. Both
  // counts start full, so tiles 0 and 1 start at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_count[0] <= 5'(BLOCKS_PER_TILE);
      done_count[1] <= 5'(BLOCKS_PER_TILE);
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (admit && tile_blocks == 5'd0 && tile_seq == 1'(t)) begin
          done_count[t] <= '0;
        end else if (done_valid && done_tile == 1'(t)) begin
          done_count[t] <= done_count[t] + 5'd1;
        end
      end
    end
  end

  // reserved index, or coef_last off the counted last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_frame_error <= 1'b0;
    end else begin
      stat_frame_error <= pop & ((state == S_IDLE) | (head.last != block_end));
    end
  end

  // The gate must stay open for one more edge after any pulse output is set,
  // so that the pulse is cleared, and for the edge after a beat is taken.
  logic active_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_held <= 1'b0;
    end else begin
      active_held <= push | head_valid | (state != S_IDLE) | s1_valid
                   | (|lane_claim) | (|ld_valid) | (|dsp_valid) | mask_release
                   | mask_rd_valid | stat_saturated | stat_frame_error
                   | (coef_ready != (cfg_loaded & cfg_enable & (count_next != 2'd2)));
    end
  end

  // The propagator runs on the free clock and pulses mask_wake when the
  // enable changes, so an idle scaler still follows it with coef_ready.
  assign active = active_held | mask_wake;

endmodule
