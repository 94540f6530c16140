// Second respin additions to the testbench: CTRL.LANE_OFF and the lane isolation cases

  localparam int LANE_OFF_SETTLE_CYCLES = 100;
  localparam int LANES_WITH_ONE_OUT = 2;
  localparam int RATE_LANE_OFF = 2;
  localparam int IDLE_WRITE_DELAY = 1000;
  localparam int SWEEP_FIRST_OFFSET = 6;
  localparam int SWEEP_OFFSETS = 19;
  localparam int SWEEP_FIRST_TILE = 3;
  localparam int SWEEP_TILES = 2;
  localparam int DRAIN_CYCLES = 20;
  localparam int APB_RESET_HOLD_LIMIT = 20000;

  // +laneoff=NAME: cycle, idle, resets, registers, sweep or rate
  string lane_mode;
  real   two_lane_limit;

  initial begin
    if (!$value$plusargs("laneoff=%s", lane_mode))
      lane_mode = "";
    if (!$value$plusargs("two_lane_limit=%f", two_lane_limit))
      two_lane_limit = 1.5;
  end

  // LANE_OFF in the register file, and in the core once it has surely arrived there
  logic [1:0] lane_off_register;
  logic [1:0] lane_off_core;
  bit         lane_off_known;
  bit         lane_off_settling;
  longint     lane_off_settle_start;
  longint     lane_off_known_since;
  bit         lane_apb_in_reset;

  // blocks admitted while a lane was surely out, tagged with that LANE_OFF value
  int     lane_block_tag [MAX_SLOTS];
  bit     lane_block_open [MAX_SLOTS];
  int     lane_open_tagged [4];
  int     lane_open_tagged_most [4];
  int     lane_tagged_blocks [4];
  int     lane_open_blocks;
  int     lane_open_blocks_most;
  int     lane_block_slot;
  int     lane_block_first;
  longint lane_block_start;

  function automatic logic [31:0] lane_ctrl_word(logic [1:0] lane_off, bit enable);
    return {29'd0, lane_off, enable};
  endfunction

  // CTRL as it stands, with ENABLE set, for writes that must not move the lane
  function automatic logic [31:0] lane_ctrl_kept();
    return lane_ctrl_word(lane_off_register, 1'b1);
  endfunction

  // APB side, sampled just after each falling edge once the bench has driven it. A CTRL
  // write that changes the field leaves the core's value open until LANE_OFF_SETTLE_CYCLES
  // after the transfer, which covers a word that waits for the handshake of the one before
  // it. During presetn the core keeps its copy, and the reset value is open from the
  // release on.
  initial begin
    lane_off_register = 2'd0;
    lane_off_core = 2'd0;
    lane_off_known = 1'b1;
    lane_off_settling = 1'b0;
    lane_off_known_since = 0;
    lane_apb_in_reset = 1'b0;
    forever begin
      @(negedge pclk);
      #1;
      if (presetn !== 1'b1) begin
        lane_off_register = 2'd0;
        if (lane_off_settling) begin
          lane_off_settling = 1'b0;
          lane_off_known = 1'b0;
        end
        lane_apb_in_reset = 1'b1;
        continue;
      end
      if (lane_apb_in_reset) begin
        lane_apb_in_reset = 1'b0;
        lane_off_known = lane_off_known && lane_off_core == 2'd0;
        lane_off_settling = !lane_off_known;
        lane_off_settle_start = cycle;
      end
      if (apb_psel === 1'b1 && apb_pwrite === 1'b1 && apb_paddr[11:2] == ADDR_CTRL[11:2]) begin
        if (apb_penable !== 1'b1) begin
          if (!(lane_off_known && apb_pwdata[2:1] == lane_off_core)) begin
            lane_off_known = 1'b0;
            lane_off_settling = 1'b0;
          end
        end else if (apb_pready === 1'b1) begin
          lane_off_register = apb_pwdata[2:1];
          if (!lane_off_known) begin
            lane_off_settling = 1'b1;
            lane_off_settle_start = cycle;
          end
        end
      end
    end
  end

  // core side
  initial
    forever begin
      @(negedge clk);
      if (lane_off_settling && cycle - lane_off_settle_start >= LANE_OFF_SETTLE_CYCLES) begin
        lane_off_settling = 1'b0;
        lane_off_core = lane_off_register;
        lane_off_known = 1'b1;
        lane_off_known_since = cycle;
      end
    end

  function automatic void lane_clear_blocks();
    for (int s = 0; s < MAX_SLOTS; s++) begin
      lane_block_tag[s] = 0;
      lane_block_open[s] = 1'b0;
    end
    for (int v = 0; v < 4; v++)
      lane_open_tagged[v] = 0;
    lane_open_blocks = 0;
    lane_block_slot = -1;
  endfunction

  function automatic void lane_open_tag(int tag);
    lane_open_tagged[tag]++;
    if (lane_open_tagged[tag] > lane_open_tagged_most[tag])
      lane_open_tagged_most[tag] = lane_open_tagged[tag];
    if (lane_open_tagged[tag] > LANES_WITH_ONE_OUT)
      report_error($sformatf("%0d blocks admitted with LANE_OFF %0d have words in flight on cs_* at once, but only %0d lanes take blocks",
                             lane_open_tagged[tag], tag, LANES_WITH_ONE_OUT));
  endfunction

  // The scaler admits a block after its first beat and before its third, since its
  // input buffer holds two beats. A block whose first three beats all fall in one
  // settled period was admitted under that period's LANE_OFF.
  function automatic void lane_beat(int position);
    if (beat_type[position] == 2'd1) begin
      lane_block_slot = beat_tile[position] * BLOCKS_PER_TILE + int'(coef_memory[position][20:16]);
      lane_block_first = position;
      lane_block_start = cycle;
      lane_block_tag[lane_block_slot] = 0;
    end else if (beat_type[position] == 2'd0 && lane_block_slot >= 0 && position == lane_block_first + 2
                 && lane_off_known && lane_off_known_since <= lane_block_start && lane_off_core != 2'd0) begin
      lane_block_tag[lane_block_slot] = lane_off_core;
      lane_tagged_blocks[lane_off_core]++;
      if (lane_block_open[lane_block_slot])
        lane_open_tag(lane_off_core);
    end
  endfunction

  // A lane codes one block at a time and queues its words in order, so a block's code and
  // length words never interleave with those of another block of the same lane. The next
  // block's header can leave before the last word of the block before it, so a block counts
  // from its first word after the header. The blocks of one LANE_OFF value then have words
  // in flight in two lanes at most.
  function automatic void lane_word(int slot, bit header);
    int tag;
    tag = lane_block_tag[slot];
    if (!header && !lane_block_open[slot]) begin
      lane_block_open[slot] = 1'b1;
      lane_open_blocks++;
      if (lane_open_blocks > lane_open_blocks_most)
        lane_open_blocks_most = lane_open_blocks;
      if (tag != 0)
        lane_open_tag(tag);
    end
    if (block_done[slot] && lane_block_open[slot]) begin
      lane_block_open[slot] = 1'b0;
      lane_open_blocks--;
      if (tag != 0)
        lane_open_tagged[tag]--;
    end
  endfunction

  // CTRL read with the APB lock already held
  task automatic lane_read_ctrl(input logic [31:0] expected, input string when);
    logic [31:0] data;
    logic        error;
    int          wait_states;
    apb_transfer(1'b0, ADDR_CTRL, 32'h0, data, error, wait_states);
    if (error || data !== expected)
      report_error($sformatf("CTRL reads %08h (pslverr %b) %s, expected %08h", data, error, when, expected));
  endtask

  task automatic lane_write(logic [1:0] lane_off, string when);
    apb_write(ADDR_CTRL, lane_ctrl_word(lane_off, 1'b1));
    apb_check(ADDR_CTRL, lane_ctrl_word(lane_off, 1'b1), 32'hffff_ffff);
    note($sformatf("LANE_OFF %0d written %s, at coefficient beat %0d", lane_off, when, coef_position));
  endtask

  // each lane out in turn in mid-traffic, then back
  task automatic lane_cycle();
    logic [1:0] order [4];
    int         first;
    order = '{2'd1, 2'd2, 2'd3, 2'd0};
    first = tile_stream_start[epoch_tile];
    for (int step = 0; step < 4 && !finished; step++) begin
      int position;
      position = first + (num_beats - first) * (2 * step + 1) / 8;
      while (coef_position < position && !coef_driver_done && !finished)
        @(negedge clk);
      if (finished)
        return;
      lane_write(order[step], "in mid-traffic");
    end
  endtask

  // a lane out while the scaler is idle and its gate closed, before each tile
  task automatic lane_idle();
    for (int tile = epoch_tile; tile < num_tiles && !finished; tile++) begin
      if (tile > epoch_tile)
        while (!tile_done[tile - 1] && !finished)
          @(negedge clk);
      quiet_cycles(IDLE_WRITE_DELAY, "before LANE_OFF is written in an idle gap");
      if (finished)
        return;
      lane_write(2'(tile % 3 + 1), $sformatf("with the core idle, before tile %0d", tile));
    end
    while (!tile_done[num_tiles - 1] && !finished)
      @(negedge clk);
    if (!finished)
      lane_write(2'd0, "after the last tile");
  endtask

  // Lane 0 out from the first tile on, across the core reset and the APB reset of the
  // resets test. Its blocks have left by the APB reset, so a core that lost the setting
  // then would give the next block to the idle lane 0.
  task automatic lane_resets();
    while (coef_position < tile_first_beat[epoch_tile] + 2000 && !finished)
      @(negedge clk);
    if (!finished)
      lane_write(2'd1, "ahead of both resets");
  endtask

  // CTRL read in the core reset and after it, from inside the resets test
  task automatic lane_reset_read(string when);
    if (lane_mode == "resets")
      lane_read_ctrl(lane_ctrl_kept(), when);
  endtask

  // The APB reset of the resets test. With a lane out it is held until the next block
  // has been admitted, because the core must still keep that lane out then.
  task automatic lane_hold_apb_reset();
    int next_block;
    int held;
    repeat (6)
      @(negedge pclk);
    if (lane_mode != "resets")
      return;
    next_block = coef_position;
    while (next_block < num_beats && beat_type[next_block] != 2'd1)
      next_block++;
    held = 0;
    while (coef_position < next_block + 3 && held < APB_RESET_HOLD_LIMIT && !finished) begin
      @(negedge pclk);
      held++;
    end
    note($sformatf("presetn held %0d pclk cycles, across the first beats of the block at beat %0d", held + 6, next_block));
  endtask

  // LANE_OFF read-back, with ENABLE and the bits above it independent
  task automatic lane_registers();
    for (int value = 0; value < 8; value++) begin
      apb_write(ADDR_CTRL, 32'(value));
      apb_check(ADDR_CTRL, 32'(value), 32'hffff_ffff);
    end
    apb_write(ADDR_CTRL, 32'hffff_fffb);
    apb_check(ADDR_CTRL, 32'h3, 32'hffff_ffff);
    apb_write(ADDR_CTRL, 32'hffff_fffc);
    apb_check(ADDR_CTRL, 32'h4, 32'hffff_ffff);
    apb_check(ADDR_CTRL | 12'h003, 32'h4, 32'hffff_ffff);
    apb_write(ADDR_CTRL, 32'h1);
    apb_check(ADDR_CTRL, 32'h1, 32'hffff_ffff);
    note("CTRL read back for every LANE_OFF and ENABLE value");
  endtask

  task automatic lane_reset_both();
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
    last_progress = cycle;
  endtask

  function automatic bit lane_phase_in_window(int window);
    real position;
    position = $realtime / clk_period_ns;
    position -= $floor(position);
    if (window == 0)
      return position >= 0.125 && position < 0.375;
    return position >= 0.625 && position < 0.875;
  endfunction

  task automatic lane_drive_block(int first);
    int position;
    position = first;
    do begin
      coef_valid = 1'b1;
      coef_data = coef_memory[position][15:0];
      coef_block = coef_memory[position][20:16];
      coef_last = coef_memory[position][21];
      while (!(rst_n && coef_ready === 1'b1) && !finished)
        @(negedge clk);
      coefficient_beat(position);
      position++;
      @(negedge clk);
    end while (position < num_beats && beat_type[position] == 2'd0 && !finished);
    coef_valid = 1'b0;
  endtask

  // One block per attempt, with its first beat driven a fixed number of core cycles after
  // the pclk edge that starts the CTRL write. That edge is taken in one of two quarters of
  // the core cycle, half a cycle apart, so that the load cycle sits at the same offset for
  // every attempt of a quarter although the two clocks drift against each other. Four pclk
  // edges pass through every quarter when the periods are 6.667 and 25 ns. At a period
  // that divides 25 ns the edges keep one phase, and the attempt takes the fourth.
  task automatic lane_sweep_attempt(logic [1:0] lane_off, int offset, int window, int first);
    logic [31:0] ignored;
    logic        error;
    int          wait_states;
    apb_acquire();
    for (int tries = 0; tries < 4; tries++) begin
      @(negedge pclk);
      if (lane_phase_in_window(window))
        break;
    end
    fork
      apb_transfer(1'b1, ADDR_CTRL, lane_ctrl_word(lane_off, 1'b1), ignored, error, wait_states, 1'b1);
      begin
        repeat (offset)
          @(negedge clk);
        lane_drive_block(first);
      end
    join
    apb_release();
  endtask

  // Tiles 3 and 4 of the underrun case are nearly all zero, so every block is coded as soon
  // as it is in. Each attempt starts with every lane idle and moves the lane that is out
  // between lanes 0 and 1, so the lane that an old free flag would offer is the one now out.
  task automatic lane_sweep();
    logic [1:0] lane_off;
    int         attempt;
    int         previous;

    test_name = "laneoff_sweep";
    case_name = "respin_underrun";
    respin_case_loaded = 1'b1;
    replays = 1;
    use_gaps = 1'b0;
    use_back_pressure = 1'b0;
    use_idle = 1'b0;
    use_dwt_coupling = 1'b0;
    load_case();
    if (finished)
      return;
    if (num_tiles < SWEEP_FIRST_TILE + SWEEP_TILES) begin
      case_error($sformatf("the sweep needs tiles %0d to %0d", SWEEP_FIRST_TILE, SWEEP_FIRST_TILE + SWEEP_TILES - 1));
      return;
    end
    note($sformatf("LANE_OFF sweep: first beat %0d to %0d core cycles after the CTRL write starts, tiles %0d and %0d of %s",
                   SWEEP_FIRST_OFFSET, SWEEP_FIRST_OFFSET + SWEEP_OFFSETS - 1, SWEEP_FIRST_TILE,
                   SWEEP_FIRST_TILE + 1, case_name));

    cycle_limit = cycle + 64 * longint'(num_beats) + 400000;
    reset_checker(SWEEP_FIRST_TILE);
    lane_reset_both();
    lane_off = 2'd1;
    apb_write(ADDR_CTRL, lane_ctrl_word(lane_off, 1'b1));
    repeat (LANE_OFF_SETTLE_CYCLES)
      @(negedge clk);

    attempt = 0;
    previous = -1;
    for (int tile = SWEEP_FIRST_TILE; tile < SWEEP_FIRST_TILE + SWEEP_TILES && !finished; tile++) begin
      int position;
      write_config(tile);
      repeat (CONFIG_SETTLE_CYCLES)
        @(negedge clk);
      @(negedge clk);
      for (int beat = tile * TILE_MASK_BEATS; beat < (tile + 1) * TILE_MASK_BEATS && !finished; beat++) begin
        mask_valid = 1'b1;
        mask_data = mask_memory[beat][7:0];
        mask_last = mask_memory[beat][8];
        while (!(rst_n && mask_ready === 1'b1) && !finished)
          @(negedge clk);
        mask_beat(beat);
        @(negedge clk);
      end
      mask_valid = 1'b0;

      position = tile_stream_start[tile];
      while (position < tile_end_beat[tile] && !finished) begin
        int slot;
        if (beat_type[position] != 2'd1) begin
          case_error($sformatf("beat %0d of the sweep is not a block's first beat", position));
          return;
        end
        slot = tile * BLOCKS_PER_TILE + int'(coef_memory[position][20:16]);
        if (previous >= 0)
          while (!block_done[previous] && !finished)
            @(negedge clk);
        repeat (DRAIN_CYCLES)
          @(negedge clk);
        lane_off = (lane_off == 2'd1) ? 2'd2 : 2'd1;
        lane_sweep_attempt(lane_off, SWEEP_FIRST_OFFSET + attempt % SWEEP_OFFSETS, attempt / SWEEP_OFFSETS, position);
        previous = slot;
        attempt++;
        position++;
        while (position < tile_end_beat[tile] && beat_type[position] == 2'd0)
          position++;
      end
    end

    for (int tile = SWEEP_FIRST_TILE; tile < SWEEP_FIRST_TILE + SWEEP_TILES && !finished; tile++)
      while (!tile_done[tile] && !finished)
        @(negedge clk);
    if (!finished)
      note($sformatf("LANE_OFF sweep: %0d attempts, every block checked", attempt));
  endtask

  // The case of the run streamed again after both resets with one lane out, against the
  // three-lane pass that the run has just made with the same tiles. Whole streams are compared,
  // first beat to last word, because a single tile's interval moves with the order in which the
  // two lanes finish its blocks.
  task automatic lane_rate();
    real    three_lanes;
    real    two_lanes;
    real    three_lanes_tile;
    real    two_lanes_tile;
    longint three_lane_cycles;
    longint two_lane_cycles;

    if (num_tiles < 3) begin
      case_error("the two-lane rate needs a case of at least three tiles");
      return;
    end
    three_lane_cycles = last_word_cycle - first_beat_cycle;
    three_lanes = real'(three_lane_cycles) / (num_tiles * TILE_COEFFICIENTS);
    three_lanes_tile = real'(tile_start_cycle[2] - tile_start_cycle[1]) / TILE_COEFFICIENTS;
    note($sformatf("two-lane pass of %s with LANE_OFF %0d", case_name, RATE_LANE_OFF));

    cycle_limit = cycle + 64 * longint'(num_beats) + 400000;
    reset_checker(0);
    lane_reset_both();
    write_config(0);
    apb_write(ADDR_CTRL, lane_ctrl_word(2'(RATE_LANE_OFF), 1'b1));
    repeat (LANE_OFF_SETTLE_CYCLES)
      @(negedge clk);
    start_epoch(0);
    wait_epoch_end();
    if (finished)
      return;

    two_lane_cycles = last_word_cycle - first_beat_cycle;
    two_lanes = real'(two_lane_cycles) / (num_tiles * TILE_COEFFICIENTS);
    two_lanes_tile = real'(tile_start_cycle[2] - tile_start_cycle[1]) / TILE_COEFFICIENTS;
    note($sformatf("tile 1 to tile 2: %0.3f cycles a coefficient with two lanes, %0.3f with three (ratio %0.3f)",
                   two_lanes_tile, three_lanes_tile, two_lanes_tile / three_lanes_tile));
    note($sformatf("whole streams: %0d cycles with two lanes, %0d with three", two_lane_cycles, three_lane_cycles));
    note($sformatf("FIGURE cycles_per_coefficient_three_lanes %0.3f", three_lanes));
    note($sformatf("FIGURE cycles_per_coefficient_two_lanes %0.3f", two_lanes));
    note($sformatf("FIGURE two_lane_rate_ratio %0.4f", two_lanes / three_lanes));
    if (real'(two_lane_cycles) > two_lane_limit * real'(three_lane_cycles))
      report_error($sformatf("two lanes take %0d cycles, more than %0.3f times the %0d of three",
                             two_lane_cycles, two_lane_limit, three_lane_cycles));
  endtask

  // concurrent cases, started with the base test's traffic
  task automatic lane_start();
    if (!(lane_mode inside {"", "cycle", "idle", "resets", "registers", "sweep", "rate"})) begin
      $display("ERROR unknown +laneoff=%s", lane_mode);
      end_run(1'b0);
      return;
    end
    case (lane_mode)
      "cycle":  fork lane_cycle(); join_none
      "idle":   fork lane_idle(); join_none
      "resets": fork lane_resets(); join_none
      default: ;
    endcase
  endtask

  // cases that follow the run's own
  task automatic lane_after_run();
    if (lane_mode == "sweep")
      lane_sweep();
    if (lane_mode == "rate")
      lane_rate();
    if (lane_mode != "" && !finished)
      note($sformatf("lane isolation: %0d, %0d and %0d blocks admitted with LANE_OFF 1, 2 and 3, at most %0d, %0d and %0d of them in flight at once, at most %0d blocks in flight in all",
                     lane_tagged_blocks[1], lane_tagged_blocks[2], lane_tagged_blocks[3], lane_open_tagged_most[1],
                     lane_open_tagged_most[2], lane_open_tagged_most[3], lane_open_blocks_most));
  endtask
