// Unit testbench of bpc_merge with random lane traffic and back-pressure.
`timescale 1ns / 1ps

module bpc_merge_tb;

  import bpc_pkg::*;

  localparam int TILES = 12;
  localparam int BLOCKS_PER_TILE = 19;

  typedef struct packed {
    logic       last;
    logic [5:0] block;
    logic [1:0] kind;
    logic [31:0] data;
  } word_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.1667 clk = ~clk;

  logic [NUM_LANES-1:0]       lane_valid = '0;
  logic [NUM_LANES-1:0]       lane_ready;
  logic [NUM_LANES-1:0][1:0]  lane_kind = '0;
  logic [NUM_LANES-1:0][31:0] lane_data = '0;
  logic [NUM_LANES-1:0][5:0]  lane_block = '0;
  logic [NUM_LANES-1:0]       lane_last = '0;
  logic [31:0] cs_data;
  logic [1:0]  cs_kind;
  logic [5:0]  cs_block;
  logic        cs_last;
  logic        cs_valid;
  logic        cs_ready = 1'b0;
  logic        done_valid;
  logic        done_tile;
  logic        block_done;
  logic        tile_done;

  bpc_merge u_merge (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .lane_valid (lane_valid),
    .lane_ready (lane_ready),
    .lane_kind  (lane_kind),
    .lane_data  (lane_data),
    .lane_block (lane_block),
    .lane_last  (lane_last),
    .cs_data    (cs_data),
    .cs_kind    (cs_kind),
    .cs_block   (cs_block),
    .cs_last    (cs_last),
    .cs_valid   (cs_valid),
    .cs_ready   (cs_ready),
    .done_valid (done_valid),
    .done_tile  (done_tile),
    .block_done (block_done),
    .tile_done  (tile_done)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // stimulus
  // Every word carries its lane in data[31:30] and a per-lane serial number
  // below, so the checker can tell each word apart.
  localparam int LANE_WORDS = 4096;

  word_t send_word [NUM_LANES][LANE_WORDS];
  int    send_tile [NUM_LANES][LANE_WORDS];
  bit    send_first [NUM_LANES][LANE_WORDS];
  int    send_count [NUM_LANES];
  int    send_next [NUM_LANES];
  int    check_next [NUM_LANES];
  int    total_words = 0;

  initial begin
    int order [BLOCKS_PER_TILE];
    foreach (send_count[lane]) begin
      send_count[lane] = 0;
      send_next[lane] = 0;
      check_next[lane] = 0;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      foreach (order[i]) begin
        order[i] = i;
      end
      order.shuffle();
      foreach (order[i]) begin
        int lane;
        int length;
        lane = $urandom_range(NUM_LANES - 1);
        length = ($urandom_range(5) == 0) ? 1 : $urandom_range(16, 2);
        for (int k = 0; k < length; k++) begin
          int slot;
          slot = send_count[lane];
          send_tile[lane][slot] = tile;
          send_first[lane][slot] = (k == 0);
          send_word[lane][slot].last = (k == length - 1);
          send_word[lane][slot].block = {1'(tile % 2), 5'(order[i])};
          send_word[lane][slot].kind = (k == 0) ? KIND_HEADER : ((k == length - 1) ? KIND_LENGTH : 2'($urandom_range(2, 1)));
          send_word[lane][slot].data = {2'(lane), 30'(slot)};
          send_count[lane]++;
          total_words++;
        end
      end
    end
  end

  // lane sources
  // A lane starts a block of tile n only once tile n - 2 has left, as the
  // scaler guarantees in the design.
  int  lane_percent = 100;
  int  ready_percent = 100;
  bit  tile_left [TILES];
  int  tiles_left = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (!lane_valid[lane] | lane_ready[lane]) begin
          int slot;
          bit offer;
          slot = send_next[lane];
          offer = (slot < send_count[lane]) && (int'($urandom_range(99)) < lane_percent);
          if (offer && send_first[lane][slot] && (send_tile[lane][slot] >= 2)) begin
            offer = tile_left[send_tile[lane][slot] - 2];
          end
          lane_valid[lane] <= offer;
          if (offer) begin
            {lane_last[lane], lane_block[lane], lane_kind[lane], lane_data[lane]} <= send_word[lane][slot];
            send_next[lane] = slot + 1;
          end
        end
      end
      cs_ready <= (int'($urandom_range(99)) < ready_percent);
    end
  end

  // checker
  word_t     held_word;
  logic      held = 1'b0;
  logic      expect_done = 1'b0;
  logic      expect_done_tile = 1'b0;
  logic      expect_tile_done = 1'b0;
  int        blocks_of [2] = '{0, 0};
  int        tile_of [2] = '{0, 1};
  int        words_seen = 0;
  int        beats_per_lane [NUM_LANES];
  int        blocks_seen = 0;
  int        tiles_seen = 0;

  always @(posedge clk) begin
    word_t word;
    int lane;
    word = {cs_last, cs_block, cs_kind, cs_data};

    if (held & (!cs_valid | (word != held_word))) begin
      fail("cs_* changed before the beat");
    end
    held <= rst_n & cs_valid & !cs_ready;
    held_word <= word;

    if (cs_valid & cs_ready) begin
      lane = int'(cs_data[31:30]);
      words_seen++;
      if ((lane >= NUM_LANES) || (check_next[lane] >= send_next[lane])) begin
        fail($sformatf("word 0x%011h was never sent", word));
      end else begin
        word_t expected;
        expected = send_word[lane][check_next[lane]];
        check_next[lane]++;
        if (word != expected) begin
          fail($sformatf("lane %0d: got 0x%011h, expected 0x%011h", lane, word, expected));
        end
        beats_per_lane[lane]++;
      end
    end

    if (rst_n & ((done_valid !== expect_done) | (block_done !== expect_done))) begin
      fail($sformatf("done_valid %0b block_done %0b, expected %0b", done_valid, block_done, expect_done));
    end
    if (expect_done & (done_tile !== expect_done_tile)) begin
      fail("done_tile wrong");
    end
    if (rst_n & (tile_done !== expect_tile_done)) begin
      fail($sformatf("tile_done %0b, expected %0b", tile_done, expect_tile_done));
    end

    expect_tile_done <= 1'b0;
    if (expect_done) begin
      int bit_index;
      bit_index = int'(expect_done_tile);
      blocks_seen++;
      blocks_of[bit_index]++;
      if (blocks_of[bit_index] == BLOCKS_PER_TILE) begin
        blocks_of[bit_index] = 0;
        tile_left[tile_of[bit_index]] = 1'b1;
        tile_of[bit_index] += 2;
        tiles_seen++;
        expect_tile_done <= 1'b1;
      end
    end
    expect_done <= cs_valid & cs_ready & cs_last;
    expect_done_tile <= cs_block[5];
  end

  // phases
  initial begin
    int start_words;
    int start_beats [NUM_LANES];

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // full rate with every lane busy
    repeat (20) @(posedge clk);
    start_words = words_seen;
    start_beats = beats_per_lane;
    repeat (90) @(posedge clk);
    if (words_seen - start_words < 88) begin
      fail($sformatf("%0d words in 90 cycles at full rate", words_seen - start_words));
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if ((beats_per_lane[lane] - start_beats[lane] < 28) | (beats_per_lane[lane] - start_beats[lane] > 32)) begin
        fail($sformatf("lane %0d served %0d times in 90 cycles", lane, beats_per_lane[lane] - start_beats[lane]));
      end
    end
    $display("%0t full rate checked", $time);

    // random back-pressure
    lane_percent = 60;
    ready_percent = 50;
    repeat (1500) @(posedge clk);
    lane_percent = 90;
    ready_percent = 10;
    repeat (1500) @(posedge clk);
    lane_percent = 20;
    ready_percent = 90;
    repeat (1000) @(posedge clk);
    for (int burst = 0; burst < 200; burst++) begin
      lane_percent = $urandom_range(100);
      ready_percent = ($urandom_range(1) == 0) ? 0 : 100;
      repeat ($urandom_range(12, 1)) @(posedge clk);
    end
    lane_percent = 100;
    ready_percent = 70;
    while ((words_seen < total_words) || (blocks_seen < TILES * BLOCKS_PER_TILE)) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);

    if (tiles_seen != TILES) begin
      fail($sformatf("%0d tiles completed, expected %0d", tiles_seen, TILES));
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (check_next[lane] != send_count[lane]) begin
        fail($sformatf("lane %0d has words left", lane));
      end
    end
    $display("%0d words, %0d blocks, %0d tiles", words_seen, blocks_seen, tiles_seen);

    if (errors == 0) begin
      $display("bpc_merge_tb PASS");
      $finish;
    end else begin
      $fatal(1, "bpc_merge_tb FAIL with %0d errors", errors);
    end
  end

  initial begin
    #2ms;
    $fatal(1, "bpc_merge_tb FAIL: watchdog");
  end

endmodule
