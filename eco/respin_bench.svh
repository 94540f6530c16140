// Respin additions to the top-level testbench: STATUS bit 3 and the respin's own cases

  localparam int STATUS_UNDERRUN = 3;
  localparam int TILE_SIZE = 128;
  localparam int LEVELS = 3;
  localparam int MAX_MAGNITUDE = 16383;
  localparam int UNDERRUN_IDLE_CYCLES = 1000;

  // Expected shift underrun of each tile, from the beats and the mask that the bench sends.
  bit tile_underrun [MAX_TILES];

  // the model's flags of a respin case, one line a tile
  logic [3:0] underrun_memory [MAX_TILES + 1];
  bit         respin_case_loaded;

  // ROI masks of one tile, [band][level - 1][row], bit = column; bands LL, HL, LH, HH
  bit [63:0] band_mask [4][LEVELS][TILE_SIZE / 2];

  // Style bit 3 selects vertically causal contexts in the respin. The base cases were coded
  // with the bit reserved, so a base run writes every style with bit 3 clear and expects the
  // headers so. The respin's own cases keep it.
  function automatic void clear_causal_style();
    int cleared;
    if (respin_case_loaded)
      return;
    cleared = 0;
    for (int t = 0; t < num_tiles; t++) begin
      if (tile_style[t] & 32'h8)
        cleared++;
      tile_style[t] = tile_style[t] & ~32'h8;
    end
    for (int w = 0; w < num_words; w++)
      if (word_memory[w][38:37] == 2'd0)
        word_memory[w][27] = 1'b0;
    if (cleared > 0)
      note($sformatf("style bit 3 cleared in %0d tile(s) of the base case", cleared));
  endfunction

  // One line of the 5/3 support rule. Sample 2m marks L[m], H[m-1] and H[m], sample 2m+1
  // marks L[m], L[m+1], H[m-1], H[m] and H[m+1]. Indices outside the line are dropped,
  // since their reflections land on coefficients that the same sample marks already.
  function automatic void split_line(input bit [TILE_SIZE-1:0] line, input int length,
                                     output bit [TILE_SIZE/2-1:0] low, output bit [TILE_SIZE/2-1:0] high);
    int half;
    half = length / 2;
    low = '0;
    high = '0;
    for (int m = 0; m < half; m++) begin
      bit even_here;
      bit odd_here;
      bit odd_before;
      bit even_after;
      bit odd_after;
      even_here = line[2 * m];
      odd_here = line[2 * m + 1];
      odd_before = (m > 0) && line[2 * m - 1];
      even_after = (m + 1 < half) && line[2 * m + 2];
      odd_after = (m + 1 < half) && line[2 * m + 3];
      low[m] = even_here | odd_here | odd_before;
      high[m] = even_here | even_after | odd_here | odd_after | odd_before;
    end
  endfunction

  // rows, then columns, then again on the LL mask, three levels
  function automatic void propagate_mask(int tile);
    bit [TILE_SIZE-1:0]   current [TILE_SIZE];
    bit [TILE_SIZE/2-1:0] low [TILE_SIZE];
    bit [TILE_SIZE/2-1:0] high [TILE_SIZE];
    int size;

    for (int y = 0; y < TILE_SIZE; y++)
      for (int k = 0; k < LINE_MASK_BEATS; k++)
        current[y][8 * k +: 8] = mask_memory[tile * TILE_MASK_BEATS + y * LINE_MASK_BEATS + k][7:0];

    size = TILE_SIZE;
    for (int level = 0; level < LEVELS; level++) begin
      int half;
      half = size / 2;
      for (int y = 0; y < size; y++)
        split_line(current[y], size, low[y], high[y]);
      for (int x = 0; x < half; x++) begin
        bit [TILE_SIZE-1:0]   low_column;
        bit [TILE_SIZE-1:0]   high_column;
        bit [TILE_SIZE/2-1:0] ll;
        bit [TILE_SIZE/2-1:0] lh;
        bit [TILE_SIZE/2-1:0] hl;
        bit [TILE_SIZE/2-1:0] hh;
        low_column = '0;
        high_column = '0;
        for (int y = 0; y < size; y++) begin
          low_column[y] = low[y][x];
          high_column[y] = high[y][x];
        end
        split_line(low_column, size, ll, lh);
        split_line(high_column, size, hl, hh);
        for (int m = 0; m < half; m++) begin
          band_mask[0][level][m][x] = ll[m];
          band_mask[1][level][m][x] = hl[m];
          band_mask[2][level][m][x] = lh[m];
          band_mask[3][level][m][x] = hh[m];
        end
      end
      for (int y = 0; y < half; y++)
        current[y] = {{(TILE_SIZE / 2){1'b0}}, band_mask[0][level][y]};
      size = half;
    end
  endfunction

  // ROI bit of beat k of block index, from the block's place in its subband
  function automatic bit beat_in_roi(int index, int k);
    int band;
    int level;
    int place;
    int width;
    int row;
    int column;
    width = (index >= 15) ? 16 : 32;
    if (index < 12) begin
      band = 1 + index / 4;
      level = 0;
      place = index % 4;
    end else if (index < 15) begin
      band = index - 11;
      level = 1;
      place = 0;
    end else begin
      band = index - 15;
      level = 2;
      place = 0;
    end
    row = 32 * (place / 2) + 4 * (k / (4 * width)) + k % 4;
    column = 32 * (place % 2) + (k / 4) % width;
    return band_mask[band][level][row][column];
  endfunction

  // A tile underruns when a background coefficient's saturated magnitude reaches 2^s.
  // Dropped beats of a reserved index belong to no block and count for nothing.
  function automatic void predict_underrun();
    string flags;
    flags = "";
    for (int t = 0; t < num_tiles; t++) begin
      int position;
      int threshold;
      propagate_mask(t);
      threshold = 1 << (tile_shift[t] & 15);
      tile_underrun[t] = 1'b0;
      position = tile_stream_start[t];
      while (position < tile_end_beat[t]) begin
        int index;
        int size;
        if (beat_type[position] == 2'd2) begin
          position++;
          continue;
        end
        index = int'(coef_memory[position][20:16]);
        size = (index >= 15) ? 256 : 1024;
        for (int k = 0; k < size && !tile_underrun[t]; k++) begin
          int magnitude;
          magnitude = $signed(coef_memory[position + k][15:0]);
          if (magnitude < 0)
            magnitude = -magnitude;
          if (magnitude > MAX_MAGNITUDE)
            magnitude = MAX_MAGNITUDE;
          if (magnitude >= threshold && !beat_in_roi(index, k))
            tile_underrun[t] = 1'b1;
        end
        position += size;
      end
      flags = {flags, tile_underrun[t] ? "1" : "0"};
    end
    note($sformatf("shift underrun expected in tiles 0 to %0d: %s", num_tiles - 1, flags));
  endfunction

  task automatic underrun_reads(input bit expected, input string when);
    logic [31:0] data;
    logic        error;
    int          wait_states;
    apb_acquire();
    apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error, wait_states);
    apb_release();
    if (error || data[STATUS_UNDERRUN] !== expected)
      report_error($sformatf("STATUS reads %08h (pslverr %b) %s, shift underrun should read %0d",
                             data, error, when, expected));
  endtask

  // read, held over a second read and a W1C of the other bits, cleared by its own
  task automatic check_underrun(input bit expected, input string when, input bit clear = 1'b1);
    underrun_reads(expected, when);
    underrun_reads(expected, {"on a second read ", when});
    apb_write(ADDR_STATUS, 32'h0000_0007);
    underrun_reads(expected, {"after a W1C of bits 2:0 ", when});
    if (!clear)
      return;
    apb_write(ADDR_STATUS, 32'h0000_0008);
    underrun_reads(1'b0, {"after a W1C of bit 3 ", when});
  endtask

  // nothing offered to the scaler, no word on the code stream
  task automatic quiet_cycles(int count, string when);
    repeat (count) begin
      @(negedge clk);
      if (coef_valid !== 1'b0 || mask_valid !== 1'b0 || cs_valid !== 1'b0) begin
        report_error($sformatf("coef_valid %b mask_valid %b cs_valid %b %s, the core should be idle",
                               coef_valid, mask_valid, cs_valid, when));
        return;
      end
    end
  endtask

  // STATUS as a whole: bit 3 as expected, BUSY and the other flags clear
  task automatic idle_status_reads(input bit expected, input string when);
    logic [31:0] data;
    logic        error;
    int          wait_states;
    apb_acquire();
    apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, error, wait_states);
    apb_release();
    if (error || data !== (32'(expected) << STATUS_UNDERRUN))
      report_error($sformatf("STATUS reads %08h (pslverr %b) %s, expected %08h with BUSY 0",
                             data, error, when, 32'(expected) << STATUS_UNDERRUN));
  endtask

  // The flag must be set in a block's dispatch cycle only. After the last block the
  // scaler's held bg_msb, bg_nonzero and descriptor still meet the compare when that
  // block underran, so a flag set by their level would return right after the clear.
  // BUSY 0 with no valid at the inputs means the scaler's clock gate has no enable term.
  task automatic clear_while_idle(input bit expected);
    quiet_cycles(UNDERRUN_IDLE_CYCLES, "before the idle clear");
    idle_status_reads(expected, "after the last block, scaler idle");
    apb_write(ADDR_STATUS, 32'h0000_0008);
    idle_status_reads(1'b0, "after a W1C of bit 3 with the scaler idle");
    quiet_cycles(UNDERRUN_IDLE_CYCLES, "after the idle clear");
    idle_status_reads(1'b0, $sformatf("%0d idle cycles after the W1C of bit 3", UNDERRUN_IDLE_CYCLES));
    note($sformatf("STATUS bit 3 %0d after the last block, cleared with the scaler idle and still clear after %0d cycles",
                   expected, UNDERRUN_IDLE_CYCLES));
  endtask

  // one tile, its mask first, then its coefficients
  task automatic send_tile(int tile);
    @(negedge clk);
    for (int position = tile * TILE_MASK_BEATS; position < (tile + 1) * TILE_MASK_BEATS && !finished; position++) begin
      mask_valid = 1'b1;
      mask_data = mask_memory[position][7:0];
      mask_last = mask_memory[position][8];
      while (!(rst_n && mask_ready === 1'b1) && !finished)
        @(negedge clk);
      mask_beat(position);
      @(negedge clk);
    end
    mask_valid = 1'b0;

    for (int position = tile_stream_start[tile]; position < tile_end_beat[tile] && !finished; position++) begin
      coef_valid = 1'b1;
      coef_data = coef_memory[position][15:0];
      coef_block = coef_memory[position][20:16];
      coef_last = coef_memory[position][21];
      while (!(rst_n && coef_ready === 1'b1) && !finished)
        @(negedge clk);
      coefficient_beat(position);
      @(negedge clk);
    end
    coef_valid = 1'b0;
  endtask

  // A respin case from model/gen_respin.py, after a reset of both domains. Its words go
  // through the same checker as the base cases. One tile at a time, each with its own
  // configuration, the flag is checked after every tile, and the last tile's flag is cleared
  // once the core is idle. With +stream the tiles run back to back, as in the workload run,
  // and the flag is checked after the last.
  task automatic run_respin_case(string name);
    string folder;
    bit    stream;
    bit    any_underrun;

    test_name = name;
    case_name = name;
    respin_case_loaded = 1'b1;
    replays = 1;
    stream = $test$plusargs("stream");
    use_gaps = 1'b0;
    use_back_pressure = 1'b0;
    use_idle = 1'b0;
    use_dwt_coupling = 1'b0;
    late_config = 1'b0;
    run_resets = 1'b0;
    run_config = 1'b0;
    note($sformatf("respin case %s, %s", name, stream ? "streamed" : "one tile at a time"));

    load_case();
    if (finished)
      return;

    // the bench's own prediction must agree with the model's
    folder = {case_dir, "/", case_name};
    if (!file_exists({folder, "/underrun.hex"})) begin
      case_error({"missing underrun.hex in ", folder});
      return;
    end
    foreach (underrun_memory[i])
      underrun_memory[i] = '1;
    $readmemh({folder, "/underrun.hex"}, underrun_memory);
    if (underrun_memory[num_tiles] !== '1) begin
      case_error("underrun.hex has more lines than tiles");
      return;
    end
    for (int t = 0; t < num_tiles; t++) begin
      if (underrun_memory[t] === '1 || underrun_memory[t] > 1) begin
        case_error($sformatf("underrun.hex has no flag for tile %0d", t));
        return;
      end
      if (underrun_memory[t][0] != tile_underrun[t]) begin
        case_error($sformatf("tile %0d: the bench expects shift underrun %0d, the model %0d",
                             t, tile_underrun[t], underrun_memory[t][0]));
        return;
      end
    end

    // both resets, released first so that their synchronizers fill with ones
    cycle_limit = cycle + 64 * longint'(num_beats) + 400000;
    reset_checker(0);
    repeat (4)
      @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    #1;
    checks_on = 1'b1;
    repeat (8)
      @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8)
      @(negedge pclk);
    apb_check(ADDR_STATUS, 32'h0, 32'hffff_ffff);
    apb_write(ADDR_CTRL, 32'h1);
    last_progress = cycle;

    if (stream) begin
      write_config(0);
      repeat (CONFIG_SETTLE_CYCLES)
        @(negedge clk);
      start_epoch(0);
      wait_epoch_end();
      if (finished)
        return;
      repeat (300)
        @(negedge clk);
      any_underrun = 1'b0;
      for (int t = 0; t < num_tiles; t++)
        any_underrun |= tile_underrun[t];
      check_underrun(any_underrun, "after the last tile");
      note($sformatf("all %0d tiles: words and STATUS bit 3 checked, underrun %0d", num_tiles, any_underrun));
      print_figures();
    end else begin
      for (int tile = 0; tile < num_tiles && !finished; tile++) begin
        write_config(tile);
        repeat (CONFIG_SETTLE_CYCLES)
          @(negedge clk);
        send_tile(tile);
        while (!tile_done[tile] && !finished)
          @(negedge clk);
        repeat (100)
          @(negedge clk);
        check_underrun(tile_underrun[tile], $sformatf("after tile %0d", tile), tile < num_tiles - 1);
        note($sformatf("tile %0d: words and STATUS bit 3 checked, underrun %0d", tile, tile_underrun[tile]));
      end

      // last tile's flag cleared while idle
      if (!finished)
        clear_while_idle(tile_underrun[num_tiles - 1]);
    end
  endtask
