// Testbench of the metal-only respin: code streams of respin cases, and STATUS bit 3.
// Tiles run one at a time. After each tile the underrun flag must read as the model says, stay
// set over a second read and a W1C of the other bits, and clear on a W1C of bit 3.
`timescale 1ns/1ps

module respin_tb;
  import bpc_pkg::*;

  localparam int MAX_BEATS = 1 << 18;
  localparam int MAX_MASK_BEATS = 1 << 15;
  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_TILES = 8;
  localparam int BLOCKS_PER_TILE = 19;
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_ROI_SHIFT = 12'h004;
  localparam logic [11:0] ADDR_CB_STYLE = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam int UNDERRUN = 3;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic [15:0] coef_data = '0;
  logic [4:0]  coef_block = '0;
  logic        coef_last = 1'b0;
  logic        coef_valid = 1'b0;
  logic        coef_ready;
  logic [7:0]  mask_data = '0;
  logic        mask_last = 1'b0;
  logic        mask_valid = 1'b0;
  logic        mask_ready;
  logic [31:0] cs_data;
  logic [1:0]  cs_kind;
  logic [5:0]  cs_block;
  logic        cs_last;
  logic        cs_valid;
  logic        cs_ready = 1'b1;
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #4.1665 clk = ~clk;
  always #12.5 pclk = ~pclk;

  mortirolo_bpc dut (
    .clk, .rst_n, .pclk, .presetn,
    .coef_data, .coef_block, .coef_last, .coef_valid, .coef_ready,
    .mask_data, .mask_last, .mask_valid, .mask_ready,
    .cs_data, .cs_kind, .cs_block, .cs_last, .cs_valid, .cs_ready,
    .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata, .apb_prdata, .apb_pready, .apb_pslverr,
    .test_mode (1'b0), .scan_en (1'b0), .scan_in, .scan_out
  );

  // case files
  logic [31:0] meta [64];
  logic [23:0] coef_memory [MAX_BEATS];
  logic [11:0] mask_memory [MAX_MASK_BEATS];
  logic [47:0] word_memory [MAX_WORDS];
  logic [3:0]  underrun_memory [MAX_TILES];
  string       case_dir;
  string       case_name;
  int          errors = 0;

  task automatic fail(string text);
    $display("ERROR %s", text);
    errors++;
    if (errors >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // watchdog
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > 4_000_000) begin
      $display("ERROR watchdog after %0d cycles", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // APB
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    do
      @(negedge pclk);
    while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0)
      fail($sformatf("PSLVERR on %s of %03h", write ? "write" : "read", address));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic status_is(input logic expected, string when);
    logic [31:0] value;
    apb(1'b0, ADDR_STATUS, 32'h0, value);
    if (value[UNDERRUN] !== expected)
      fail($sformatf("case %s: STATUS %08h %s, underrun should read %0d", case_name, value, when, expected));
  endtask

  // code stream, word by word against the model, per block
  // A word goes to the oldest tile of its sequence bit that still expects words of its block.
  int block_start [MAX_TILES][BLOCKS_PER_TILE];
  int block_next [MAX_TILES][BLOCKS_PER_TILE];
  int block_end [MAX_TILES][BLOCKS_PER_TILE];
  int words_left [MAX_TILES];
  int tiles = 0;
  longint last_word_cycle = 0;

  always @(posedge clk) begin
    if (cs_valid && cs_ready) begin
      int index;
      int tile;
      logic [47:0] expected;
      index = int'(cs_block[4:0]);
      tile = -1;
      for (int t = tiles - 1; t >= 0; t--)
        if (t % 2 == int'(cs_block[5]) && index < BLOCKS_PER_TILE && block_next[t][index] < block_end[t][index])
          tile = t;
      if (tile < 0)
        fail($sformatf("word %08h for block %02h that no tile expects", cs_data, cs_block));
      else begin
        expected = word_memory[block_next[tile][index]];
        if (cs_data !== expected[31:0] || cs_kind !== expected[38:37] || cs_last !== expected[39])
          fail($sformatf("tile %0d block %0d word %0d: kind %0d data %08h last %0d, model kind %0d data %08h last %0d",
                         tile, index, block_next[tile][index] - block_start[tile][index], cs_kind, cs_data, cs_last,
                         expected[38:37], expected[31:0], expected[39]));
        block_next[tile][index]++;
        words_left[tile]--;
        last_word_cycle = cycle;
      end
    end
  end

  // stimulus
  int     coef_position = 0;
  int     mask_position = 0;
  longint tile_start_cycle [MAX_TILES];

  task automatic send_mask(input int tile);
    for (int k = 0; k < 2048; k++) begin
      mask_data = mask_memory[mask_position][7:0];
      mask_last = mask_memory[mask_position][8];
      mask_valid = 1'b1;
      do
        @(posedge clk);
      while (!mask_ready);
      #1;
      mask_position++;
    end
    mask_valid = 1'b0;
  endtask

  task automatic send_coefficients(input int tile);
    tile_start_cycle[tile] = cycle;
    for (int k = 0; k < 16384; k++) begin
      coef_data = coef_memory[coef_position][15:0];
      coef_block = coef_memory[coef_position][20:16];
      coef_last = coef_memory[coef_position][21];
      coef_valid = 1'b1;
      do
        @(posedge clk);
      while (!coef_ready);
      #1;
      coef_position++;
    end
    coef_valid = 1'b0;
  endtask

  task automatic configure(input int tile);
    logic [31:0] ignored;
    apb(1'b1, ADDR_ROI_SHIFT, meta[5 + 3 * tile], ignored);
    apb(1'b1, ADDR_CB_STYLE, meta[6 + 3 * tile], ignored);
    repeat (40) @(negedge clk);
  endtask

  // underrun flag: read, held, not cleared by the other bits, cleared by its own
  task automatic check_flag(input logic expected, input string when);
    logic [31:0] ignored;
    status_is(expected, when);
    status_is(expected, {"on a second read ", when});
    apb(1'b1, ADDR_STATUS, 32'h0000_0007, ignored);
    status_is(expected, {"after a W1C of bits 2:0 ", when});
    apb(1'b1, ADDR_STATUS, 32'h0000_0008, ignored);
    status_is(1'b0, {"after a W1C of bit 3 ", when});
  endtask

  initial begin
    int beats;
    int words;
    int position;
    bit stream;
    logic any_underrun;
    logic [31:0] ignored;

    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "respin_causal";
    stream = $test$plusargs("stream");
    $readmemh({case_dir, "/", case_name, "/meta.hex"}, meta);
    $readmemh({case_dir, "/", case_name, "/coef.hex"}, coef_memory);
    $readmemh({case_dir, "/", case_name, "/mask.hex"}, mask_memory);
    $readmemh({case_dir, "/", case_name, "/expect.hex"}, word_memory);
    $readmemh({case_dir, "/", case_name, "/underrun.hex"}, underrun_memory);
    beats = meta[0];
    words = meta[2];
    if (meta[3] < 1 || meta[3] > MAX_TILES || beats != 16384 * meta[3] || words > MAX_WORDS) begin
      $display("ERROR case %s: sizes out of range", case_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("case %s: %0d tiles, %0d words%s", case_name, meta[3], words, stream ? ", streamed" : "");

    // expected words of every tile, block by block
    position = 0;
    for (int tile = 0; tile < meta[3]; tile++) begin
      words_left[tile] = 0;
      for (int b = 0; b < BLOCKS_PER_TILE; b++) begin
        block_next[tile][b] = 0;
        block_end[tile][b] = 0;
      end
      while (position < words && int'(word_memory[position][47:40]) == tile) begin
        int index;
        index = int'(word_memory[position][36:32]);
        if (block_end[tile][index] == 0) begin
          block_start[tile][index] = position;
          block_next[tile][index] = position;
        end
        block_end[tile][index] = position + 1;
        words_left[tile]++;
        position++;
      end
    end

    // Both resets start released and then fall, so that every flop sees a reset edge, also
    // those behind a closed clock gate.
    repeat (4) @(negedge pclk);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(negedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(negedge pclk);
    status_is(1'b0, "after reset");
    apb(1'b1, ADDR_CTRL, 32'h1, ignored);

    if (stream) begin
      // all tiles back to back, with one configuration
      for (int tile = 1; tile < meta[3]; tile++)
        if (meta[5 + 3 * tile] != meta[5] || meta[6 + 3 * tile] != meta[6])
          fail("a streamed case needs one configuration for all tiles");
      configure(0);
      tiles = meta[3];
      fork
        for (int tile = 0; tile < meta[3]; tile++)
          send_mask(tile);
        for (int tile = 0; tile < meta[3]; tile++)
          send_coefficients(tile);
      join
      for (int tile = 0; tile < meta[3]; tile++)
        wait (words_left[tile] == 0);
      repeat (100) @(negedge clk);
      any_underrun = 1'b0;
      for (int tile = 0; tile < meta[3]; tile++)
        any_underrun |= underrun_memory[tile][0];
      check_flag(any_underrun, "after the last tile");

      // throughput between the first beats of tiles 1 and 2, where the lanes are busy
      if (meta[3] >= 3)
        $display("FIGURE cycles_per_coefficient %0.3f", real'(tile_start_cycle[2] - tile_start_cycle[1]) / 16384.0);
      else
        $display("FIGURE cycles_per_coefficient %0.3f", real'(last_word_cycle - tile_start_cycle[0]) / (16384.0 * meta[3]));
      $display("FIGURE coded_planes_per_coefficient %0.3f", meta[5 + 3 * meta[3]] / 1000.0);
      $display("FIGURE mq_decisions_per_coefficient %0.3f", meta[6 + 3 * meta[3]] / 1000.0);
    end else begin
      // one tile at a time, each with its own configuration and flag
      for (int tile = 0; tile < meta[3]; tile++) begin
        configure(tile);
        tiles = tile + 1;
        send_mask(tile);
        send_coefficients(tile);
        wait (words_left[tile] == 0);
        repeat (100) @(negedge clk);
        check_flag(underrun_memory[tile][0], $sformatf("after tile %0d", tile));
        $display("tile %0d: words and STATUS checked, underrun %0d", tile, underrun_memory[tile][0]);
      end
    end

    $display("%0d cycles", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
