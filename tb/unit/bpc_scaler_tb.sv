// Unit testbench of the scaler and the mask propagator. The bench stands in
// for the lanes and the merger and checks every dispatched block against the
// reference model's trace (+trace=DIR). Without a trace only the ROI bits go
// unchecked.
`timescale 1ns/1ps

module bpc_scaler_tb
  import bpc_pkg::*;
;

  localparam int MAX_BEATS = 80000;
  localparam int MAX_MASK = 16 * 2048;
  localparam int MAX_BLOCKS = 16 * 19;
  localparam int MAX_TILES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // a falling edge, so that the asynchronous resets run
  initial #1 rst_n = 1'b0;

  always #4.166 clk = ~clk;

  // configuration as the core registers hold it
  logic       cfg_loaded = 1'b0;
  logic       cfg_enable = 1'b0;
  logic [3:0] cfg_shift = '0;
  logic [5:0] cfg_style = '0;

  logic [15:0] coef_data;
  logic [4:0]  coef_block;
  logic        coef_last;
  logic        coef_valid;
  logic        coef_ready;
  logic [7:0]  mask_data;
  logic        mask_last;
  logic        mask_valid;
  logic        mask_ready;

  logic [1:0][7:0] lines_done;
  logic        rd_valid;
  logic        rd_ready;
  logic        rd_buf;
  logic [8:0]  rd_addr;
  logic        rd_data_valid;
  logic [31:0] rd_data;
  logic        release_valid;
  logic        release_buf;
  logic        wake;
  logic        mask_frame;

  logic [NUM_LANES-1:0][1:0] lane_half_free;
  logic [NUM_LANES-1:0]      lane_claim;
  logic                      claim_half;
  logic [NUM_LANES-1:0]      ld_valid;
  logic                      ld_half;
  logic [7:0]                ld_addr;
  logic [63:0]               ld_data;
  logic [NUM_LANES-1:0]      dsp_valid;
  logic                      dsp_half;
  desc_t                     dsp_desc;
  logic                      done_valid;
  logic                      done_tile;
  logic                      stat_saturated;
  logic                      stat_frame_error;
  logic                      active;

  // clock gate as in the top level
  logic gate_open;
  logic scaler_clk;

  always_latch begin
    if (!clk) gate_open = active | coef_valid | done_valid;
  end

  assign scaler_clk = clk & gate_open;

  bpc_mask_prop u_mask_prop (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .enable        (cfg_loaded & cfg_enable),
    .mask_data     (mask_data),
    .mask_last     (mask_last),
    .mask_valid    (mask_valid),
    .mask_ready    (mask_ready),
    .lines_done    (lines_done),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_buf        (rd_buf),
    .rd_addr       (rd_addr),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .release_valid (release_valid),
    .release_buf   (release_buf),
    .scaler_wake   (wake),
    .frame_error   (mask_frame)
  );

  bpc_scaler dut (
    .clk                (scaler_clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .coef_data          (coef_data),
    .coef_block         (coef_block),
    .coef_last          (coef_last),
    .coef_valid         (coef_valid),
    .coef_ready         (coef_ready),
    .cfg_loaded         (cfg_loaded),
    .cfg_enable         (cfg_enable),
    .cfg_shift          (cfg_shift),
    .cfg_style          (cfg_style),
    .mask_lines_done    (lines_done),
    .mask_rd_valid      (rd_valid),
    .mask_rd_ready      (rd_ready),
    .mask_rd_buf        (rd_buf),
    .mask_rd_addr       (rd_addr),
    .mask_rd_data_valid (rd_data_valid),
    .mask_rd_data       (rd_data),
    .mask_release       (release_valid),
    .mask_release_buf   (release_buf),
    .mask_wake          (wake),
    .lane_half_free     (lane_half_free),
    .lane_claim         (lane_claim),
    .claim_half         (claim_half),
    .ld_valid           (ld_valid),
    .ld_half            (ld_half),
    .ld_addr            (ld_addr),
    .ld_data            (ld_data),
    .dsp_valid          (dsp_valid),
    .dsp_half           (dsp_half),
    .dsp_desc           (dsp_desc),
    .done_valid         (done_valid),
    .done_tile          (done_tile),
    .stat_saturated     (stat_saturated),
    .stat_frame_error   (stat_frame_error),
    .active             (active)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) $display("ERROR %0t: %s", $time, text);
  endtask

  // case files
  logic [21:0] coef_beats [MAX_BEATS];
  logic [8:0]  mask_beats [MAX_MASK];
  logic [31:0] meta [64];
  int          coef_count;
  int          mask_count;
  int          tiles;
  int          tile_shift [MAX_TILES];
  int          tile_style [MAX_TILES];
  int          tile_cfg_beat [MAX_TILES];
  string       case_dir;
  string       trace_dir;
  bit          have_trace = 0;
  bit          coupled = 0;
  int          gap;
  int          hold;
  int          seed;

  // blocks as the stream frames them
  int          block_count = 0;
  int          block_tile [MAX_BLOCKS];
  int          block_index [MAX_BLOCKS];
  int          block_first [MAX_BLOCKS];
  int          expected_frame_errors = 0;
  int          expected_saturations = 0;
  int          tile_first_block [MAX_TILES];

  function automatic int read_hex(input string path, output logic [63:0] values [$]);
    int fd;
    string line;
    logic [63:0] value;
    values.delete();
    fd = $fopen(path, "r");
    if (fd == 0) return 0;
    while (!$feof(fd)) begin
      if ($fgets(line, fd) == 0) break;
      if (line.len() < 1 || (line.len() >= 2 && line.substr(0, 1) == "//")) continue;
      if ($sscanf(line, "%h", value) == 1) values.push_back(value);
    end
    $fclose(fd);
    return 1;
  endfunction

  task automatic frame_stream();
    int k = 0;
    int tile = 0;
    int in_tile = 0;
    while (k < coef_count) begin
      int index;
      int size;
      index = int'(coef_beats[k][20:16]);
      if (index >= 19) begin
        expected_frame_errors++;
        k++;
        continue;
      end
      size = (index >= 15) ? 256 : 1024;
      if (in_tile == 0) tile_first_block[tile] = block_count;
      block_tile[block_count] = tile;
      block_index[block_count] = index;
      block_first[block_count] = k;
      block_count++;
      for (int i = 0; i < size && k + i < coef_count; i++) begin
        logic signed [15:0] value;
        if (coef_beats[k + i][21] != (i == size - 1)) expected_frame_errors++;
        value = coef_beats[k + i][15:0];
        if (value > 16383 || value < -16383) expected_saturations++;
      end
      k += size;
      in_tile++;
      if (in_tile == 19) begin
        in_tile = 0;
        tile++;
      end
    end
  endtask

  initial begin
    logic [63:0] values [$];

    // +hold sets the lane time per word and plane, +coupled holds the mask one
    // line ahead of a wavelet source that stalls on its upper level-1 blocks
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("gap=%d", gap)) gap = 10;
    if (!$value$plusargs("hold=%d", hold)) hold = 1;
    coupled = $test$plusargs("coupled");
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no +case=DIR");
      $finish;
    end
    have_trace = $value$plusargs("trace=%s", trace_dir);
    if (!read_hex({case_dir, "/meta.hex"}, values)) begin
      $display("BENCH FAIL cannot read %s/meta.hex", case_dir);
      $finish;
    end
    tiles = int'(values[3]);
    for (int t = 0; t < tiles; t++) begin
      tile_shift[t] = int'(values[5 + 3*t]);
      tile_style[t] = int'(values[6 + 3*t]);
      tile_cfg_beat[t] = int'(values[7 + 3*t]);
    end
    void'(read_hex({case_dir, "/coef.hex"}, values));
    coef_count = values.size();
    for (int i = 0; i < coef_count; i++) coef_beats[i] = values[i][21:0];
    void'(read_hex({case_dir, "/mask.hex"}, values));
    mask_count = values.size();
    for (int i = 0; i < mask_count; i++) mask_beats[i] = values[i][8:0];
    if (coef_count == 0 || mask_count == 0 || coef_count > MAX_BEATS || mask_count > MAX_MASK) begin
      $display("BENCH FAIL case %s: %0d coefficient and %0d mask beats", case_dir, coef_count, mask_count);
      $finish;
    end
    frame_stream();
    $display("case %s: %0d tiles, %0d blocks, %0d coefficient beats", case_dir, tiles, block_count, coef_count);
  end

  // coefficient source, configuration written ahead of each tile
  int coef_sent = 0;
  int cfg_tile = 0;
  bit source_enabled = 0;
  int coef_block_now;

  always @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_sent <= 0;
      cfg_tile <= 0;
    end else begin
      int next;
      next = coef_sent + ((coef_valid && coef_ready) ? 1 : 0);
      if (coef_valid && coef_ready) coef_sent <= next;
      if (!coef_valid || coef_ready) begin
        if (cfg_tile < tiles && next == tile_cfg_beat[cfg_tile]) begin
          cfg_shift <= 4'(tile_shift[cfg_tile]);
          cfg_style <= 6'(tile_style[cfg_tile]);
          cfg_tile <= cfg_tile + 1;
        end
        if (next < coef_count && source_enabled && $urandom_range(0, 99) >= gap) begin
          coef_valid <= 1'b1;
          coef_data <= coef_beats[next][15:0];
          coef_block <= coef_beats[next][20:16];
          coef_last <= coef_beats[next][21];
        end else begin
          coef_valid <= 1'b0;
        end
      end
    end
  end

  // which stream block the source is in
  always_comb begin
    coef_block_now = block_count;
    for (int b = 0; b < block_count; b++) begin
      if (coef_sent >= block_first[b]) coef_block_now = b;
    end
  end

  // mask source, optionally held one line ahead of the upper level-1 blocks
  int mask_sent = 0;
  int mask_limit;

  always_comb begin
    mask_limit = mask_count;
    if (coupled && coef_block_now < block_count) begin
      int t;
      bit upper_only;
      t = block_tile[coef_block_now];
      upper_only = 1;
      for (int b = tile_first_block[t]; b <= coef_block_now; b++) begin
        if (!(block_index[b] inside {0, 1, 4, 5, 8, 9})) upper_only = 0;
      end
      mask_limit = upper_only ? (t * 2048 + 66 * 16) : ((t + 1) * 2048);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
      mask_sent <= 0;
    end else begin
      int next;
      next = mask_sent + ((mask_valid && mask_ready) ? 1 : 0);
      if (mask_valid && mask_ready) mask_sent <= next;
      if (!mask_valid || mask_ready) begin
        if (next < mask_count && next < mask_limit && source_enabled && $urandom_range(0, 99) >= gap) begin
          mask_valid <= 1'b1;
          mask_data <= mask_beats[next][7:0];
          mask_last <= mask_beats[next][8];
        end else begin
          mask_valid <= 1'b0;
        end
      end
    end
  end

  // lanes: load, check, code for a while, free the half, report done
  logic [63:0] lane_words [NUM_LANES][2][256];
  bit          lane_written [NUM_LANES][2][256];
  bit          lane_loading [NUM_LANES][2];
  longint      lane_free_at [NUM_LANES][2];
  int          lane_block [NUM_LANES][2];
  int          dispatched = 0;
  int          claimed = 0;
  int          done_per_tile [MAX_TILES];
  int          done_total = 0;
  longint      cycle = 0;
  int          done_queue [$];
  longint      done_time [$];
  int          saturations = 0;
  int          frame_errors = 0;
  int          mask_frame_errors = 0;
  int          releases = 0;
  logic [NUM_LANES-1:0] claim_before;
  logic [NUM_LANES-1:0] dsp_before;
  logic                 release_before;

  function automatic int msb_of(input int value);
    int m = -1;
    for (int i = 0; i < 32; i++) if (value >> i & 1) m = i;
    return m;
  endfunction

  task automatic check_block(input int lane, input int h, input desc_t desc);
    int b = lane_block[lane][h];
    int size = desc.small_block ? 16 : 32;
    int words = size * size / 4;
    int tile = block_tile[b];
    int bg = 0;
    int roi = 0;
    int top;
    bit coded;
    if (desc.index != 5'(block_index[b])) begin
      fail($sformatf("block %0d: descriptor index %0d, stream index %0d", b, desc.index, block_index[b]));
      return;
    end
    if (desc.tile != 1'(tile) || desc.shift != 4'(tile_shift[tile]) || desc.style != 6'(tile_style[tile])
        || desc.small_block != (block_index[b] >= 15)) begin
      fail($sformatf("block %0d (tile %0d index %0d): descriptor tile %0d shift %0d style %0d small %0d",
                     b, tile, block_index[b], desc.tile, desc.shift, desc.style, desc.small_block));
    end
    for (int a = 0; a < words; a++) begin
      if (!lane_written[lane][h][a]) begin
        fail($sformatf("block %0d: word %0d not loaded before the descriptor", b, a));
        return;
      end
    end
    // sign and magnitude against the stream
    for (int k = 0; k < size * size; k++) begin
      logic signed [15:0] value;
      logic [15:0] field;
      int row;
      int col;
      int magnitude;
      value = coef_beats[block_first[b] + k][15:0];
      row = 4 * (k / (4 * size)) + k % 4;
      col = (k / 4) % size;
      field = lane_words[lane][h][(row / 4) * size + col][16 * (row % 4) +: 16];
      magnitude = (value < 0) ? -int'(value) : int'(value);
      if (magnitude > 16383) magnitude = 16383;
      if (field[13:0] != 14'(magnitude) || field[15] != (value < 0)) begin
        fail($sformatf("block %0d beat %0d: word field %h for coefficient %0d", b, k, field, value));
        return;
      end
      if (field[14]) roi |= magnitude;
      else bg |= magnitude;
    end
    coded = (bg != 0) || (roi != 0);
    top = 0;
    if (bg != 0) top = msb_of(bg);
    if (roi != 0 && msb_of(roi) + int'(desc.shift) > top) top = msb_of(roi) + int'(desc.shift);
    if (desc.coded != coded || desc.top_plane != 5'(top)) begin
      fail($sformatf("block %0d: top plane %0d coded %0d, words give %0d %0d",
                     b, desc.top_plane, desc.coded, top, coded));
    end
    if (have_trace) check_trace(lane, h, desc, b, words);
  endtask

  task automatic check_trace(input int lane, input int h, input desc_t desc, input int b, input int words);
    int fd;
    string path;
    string line;
    int index, tile, shift, style, top, coded, small_flag;
    logic [63:0] word;
    int count = 0;
    path = $sformatf("%s/t%0d_b%0d.blk", trace_dir, block_tile[b], block_index[b]);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    void'($fgets(line, fd));
    if ($sscanf(line, "desc %d %d %d %d %d %d %d", index, tile, shift, style, top, coded, small_flag) != 7) begin
      fail($sformatf("%s: bad first line", path));
      $fclose(fd);
      return;
    end
    if (desc.index != 5'(index) || desc.tile != 1'(tile) || desc.shift != 4'(shift) || desc.style != 6'(style)
        || desc.top_plane != 5'(top) || desc.coded != 1'(coded) || desc.small_block != 1'(small_flag)) begin
      fail($sformatf("%s: descriptor %0d %0d %0d %0d %0d %0d %0d, model %s", path, desc.index, desc.tile,
                     desc.shift, desc.style, desc.top_plane, desc.coded, desc.small_block, line));
    end
    while (!$feof(fd) && count < words) begin
      if ($fgets(line, fd) == 0) break;
      if ($sscanf(line, "%h", word) != 1) continue;
      if (lane_words[lane][h][count] !== word) begin
        fail($sformatf("%s: word %0d is %h, model %h", path, count, lane_words[lane][h][count], word));
        break;
      end
      count++;
    end
    $fclose(fd);
    if (count != words && errors == 0) fail($sformatf("%s: %0d words, expected %0d", path, count, words));
    checked_blocks++;
  endtask

  int checked_blocks = 0;

  always @(posedge clk) begin
    cycle++;
    done_valid <= 1'b0;
    if (!rst_n) begin
      for (int l = 0; l < NUM_LANES; l++) begin
        for (int h = 0; h < 2; h++) begin
          lane_half_free[l][h] <= 1'b1;
          lane_loading[l][h] = 0;
          lane_free_at[l][h] = 0;
        end
      end
      for (int t = 0; t < MAX_TILES; t++) done_per_tile[t] = 0;
      claimed = 0;
      dispatched = 0;
      done_total = 0;
      done_queue.delete();
      done_time.delete();
      saturations = 0;
      frame_errors = 0;
      mask_frame_errors = 0;
      releases = 0;
      checked_blocks = 0;
      if (ld_valid != '0 || dsp_valid != '0 || lane_claim != '0 || release_valid || rd_valid) begin
        fail("scaler outputs not cleared in reset");
      end
    end else begin
      // claims
      for (int l = 0; l < NUM_LANES; l++) begin
        if (lane_claim[l]) begin
          if (claim_before[l]) fail("claim pulse longer than a cycle");
          if (!lane_half_free[l][claim_half] || lane_loading[l][claim_half]) begin
            fail($sformatf("claim of lane %0d half %0d, which is busy", l, claim_half));
          end
          lane_half_free[l][claim_half] <= 1'b0;
          lane_loading[l][claim_half] = 1;
          lane_block[l][claim_half] = claimed;
          for (int a = 0; a < 256; a++) lane_written[l][claim_half][a] = 0;
          if (claimed < block_count) begin
            int t;
            t = block_tile[claimed];
            if (claimed == tile_first_block[t] && t >= 2 && done_per_tile[t - 2] != 19) begin
              fail($sformatf("tile %0d started when only %0d blocks of tile %0d had left", t, done_per_tile[t - 2], t - 2));
            end
          end
          claimed++;
        end
      end
      if ($countones(lane_claim) > 1) fail("two claims at once");
      // loads
      for (int l = 0; l < NUM_LANES; l++) begin
        if (ld_valid[l]) begin
          if (!lane_loading[l][ld_half]) begin
            fail($sformatf("load into lane %0d half %0d, which was not claimed", l, ld_half));
          end else if (lane_written[l][ld_half][ld_addr]) begin
            fail($sformatf("lane %0d half %0d word %0d loaded twice", l, ld_half, ld_addr));
          end
          lane_words[l][ld_half][ld_addr] = ld_data;
          lane_written[l][ld_half][ld_addr] = 1;
        end
      end
      // dispatches
      for (int l = 0; l < NUM_LANES; l++) begin
        if (dsp_valid[l]) begin
          int b;
          int plane_time;
          if (dsp_before[l]) fail("dispatch pulse longer than a cycle");
          if (!lane_loading[l][dsp_half]) begin
            fail($sformatf("dispatch to lane %0d half %0d, which was not claimed", l, dsp_half));
          end else begin
            lane_loading[l][dsp_half] = 0;
            b = lane_block[l][dsp_half];
            check_block(l, dsp_half, dsp_desc);
            plane_time = dsp_desc.coded ? (int'(dsp_desc.top_plane) + 1) : 0;
            lane_free_at[l][dsp_half] = cycle + 20 + longint'(hold) * plane_time * (dsp_desc.small_block ? 64 : 256);
            // blocks of a lane finish in dispatch order
            if (lane_free_at[l][~dsp_half] > lane_free_at[l][dsp_half]) begin
              lane_free_at[l][dsp_half] = lane_free_at[l][~dsp_half] + 20;
            end
            done_queue.push_back(b);
            done_time.push_back(lane_free_at[l][dsp_half] + $urandom_range(5, 60));
            dispatched++;
          end
        end
      end
      // halves free once coded
      for (int l = 0; l < NUM_LANES; l++) begin
        for (int h = 0; h < 2; h++) begin
          if (!lane_half_free[l][h] && !lane_loading[l][h] && !lane_claim[l] && cycle >= lane_free_at[l][h]) begin
            lane_half_free[l][h] <= 1'b1;
          end
        end
      end
      // merger: one block leaves per cycle at most
      for (int i = 0; i < done_queue.size(); i++) begin
        if (cycle >= done_time[i]) begin
          int b;
          b = done_queue[i];
          done_valid <= 1'b1;
          done_tile <= 1'(block_tile[b]);
          done_per_tile[block_tile[b]]++;
          done_total++;
          done_queue.delete(i);
          done_time.delete(i);
          break;
        end
      end
      // status pulses and the mask release
      if (stat_saturated) saturations++;
      if (stat_frame_error) frame_errors++;
      if (mask_frame) mask_frame_errors++;
      if (release_valid) begin
        if (release_before) fail("release pulse longer than a cycle");
        if (release_buf != 1'(releases % 2)) fail($sformatf("release %0d of buffer %0d", releases, release_buf));
        releases++;
      end
    end
    claim_before <= lane_claim;
    dsp_before <= dsp_valid;
    release_before <= release_valid;
  end

  // no beat is taken once the enable has been low for a few cycles
  int disabled_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      if (coef_ready) fail("coef_ready high in reset");
    end else if (coef_valid && coef_ready && disabled_cycles > 3) begin
      fail("coefficient taken while disabled");
    end
    if (cfg_loaded && cfg_enable) disabled_cycles = 0;
    else disabled_cycles++;
  end

  // run
  int reset_at;

  initial begin
    int limit;
    coef_valid = 1'b0;
    mask_valid = 1'b0;
    done_valid = 1'b0;
    for (int t = 0; t < MAX_TILES; t++) done_per_tile[t] = 0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    if (coef_ready || mask_ready) fail("ready before the configuration is loaded");
    cfg_loaded = 1'b1;
    cfg_enable = 1'b1;
    repeat (6) @(posedge clk);
    if (!coef_ready || !mask_ready) fail("ready not raised without a valid");
    source_enabled = 1;

    // drop the enable for a while once the stream is going
    wait (coef_sent > coef_count / 3);
    @(posedge clk);
    cfg_enable = 1'b0;
    repeat (4) @(posedge clk);
    begin
      int frozen_coef;
      int frozen_mask;
      frozen_coef = coef_sent;
      frozen_mask = mask_sent;
      repeat (200) @(posedge clk);
      if (coef_sent != frozen_coef || mask_sent != frozen_mask) fail("beats taken while disabled");
    end
    cfg_enable = 1'b1;

    // a core reset in mid-traffic clears the configuration too, which
    // arrives again a little later, and the case starts over
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      wait (coef_sent >= reset_at);
      repeat ($urandom_range(0, 50)) @(posedge clk);
      #2;
      rst_n = 1'b0;
      cfg_loaded = 1'b0;
      repeat (3) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      repeat (12) @(posedge clk);
      cfg_loaded = 1'b1;
      $display("core reset at coefficient beat %0d", reset_at);
    end

    limit = 4000000;
    while ((done_total < block_count || coef_sent < coef_count) && limit > 0) begin
      @(posedge clk);
      limit--;
    end
    repeat (50) @(posedge clk);
    if (done_total != block_count) fail($sformatf("%0d of %0d blocks done", done_total, block_count));
    if (saturations != expected_saturations) fail($sformatf("%0d saturation events, expected %0d", saturations, expected_saturations));
    if (frame_errors != expected_frame_errors) fail($sformatf("%0d framing events, expected %0d", frame_errors, expected_frame_errors));
    if (releases != tiles) fail($sformatf("%0d mask releases for %0d tiles", releases, tiles));
    if (active) fail("scaler still active at the end");
    $display("blocks %0d dispatched, %0d checked against the trace, %0d cycles for %0d beats",
             dispatched, checked_blocks, cycle, coef_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  int wd_ms = 200;

  initial begin
    void'($value$plusargs("watchdog=%d", wd_ms));
    #(wd_ms * 1ms);
    $display("BENCH FAIL watchdog: %0d of %0d beats sent, %0d of %0d blocks done, %0d mask beats sent",
             coef_sent, coef_count, done_total, block_count, mask_sent);
    $display("lines_done %0d %0d, scaler state %0d, fifo %0d, active %0d", lines_done[0], lines_done[1],
             dut.state, dut.fifo_count, active);
    $display("done_count %0d %0d tile_seq %0d tile_blocks %0d", dut.done_count[0], dut.done_count[1], dut.tile_seq, dut.tile_blocks);
    $display("head %0d reserved %0d tile_clear %0d mask %0d free %0d seen %b", dut.head.block, dut.head_reserved, dut.tile_clear, dut.mask_present, dut.any_free, dut.half_free_seen);
    $finish;
  end

endmodule
