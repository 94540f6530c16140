// Lane cycle bench: codes one block at a time on an idle lane and prints when each word leaves.
`timescale 1ns / 1ps

module bpc_lane_cycles_tb;
  import bpc_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        claim_valid = 1'b0;
  logic        claim_half = 1'b0;
  logic        ld_valid = 1'b0;
  logic        ld_half = 1'b0;
  logic [7:0]  ld_addr = '0;
  logic [63:0] ld_data = '0;
  logic        dsp_valid = 1'b0;
  logic        dsp_half = 1'b0;
  desc_t       dsp_desc = '0;
  logic [1:0]  half_free;
  logic        active;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [1:0]  out_kind;
  logic [31:0] out_data;
  logic [5:0]  out_block;
  logic        out_last;

  always #4 clk = ~clk;

  // lane clock gate as in the top level
  logic lane_clk;
  logic gate_open;

  always_latch begin
    if (!clk) gate_open = active | claim_valid | ld_valid | dsp_valid;
  end

  assign lane_clk = clk & gate_open;

  bpc_lane dut (
    .clk         (lane_clk),
    .sram_clk    (lane_clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .claim_valid (claim_valid),
    .claim_half  (claim_half),
    .ld_valid    (ld_valid),
    .ld_half     (ld_half),
    .ld_addr     (ld_addr),
    .ld_data     (ld_data),
    .dsp_valid   (dsp_valid),
    .dsp_half    (dsp_half),
    .dsp_desc    (dsp_desc),
    .half_free   (half_free),
    .active      (active),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_kind    (out_kind),
    .out_data    (out_data),
    .out_block   (out_block),
    .out_last    (out_last)
  );

  longint cycle = 0;

  always @(posedge clk) cycle++;

  // Transfers are logged at the falling edge, where the inputs set after the rising edge
  // and the lane's outputs are both settled. Each line carries the cycle of the rising edge
  // that takes it.
  int blocks_done = 0;

  always @(negedge clk) begin
    if (rst_n && dsp_valid) begin
      $display("D %0d %0d %0d", dsp_desc.tile, dsp_desc.index, cycle + 1);
    end
    if (rst_n && out_valid && out_ready) begin
      $display("W %0d %0d %0d %h %0d %0d", out_block[5], out_block[4:0], out_kind, out_data, out_last,
               cycle + 1);
      if (out_last) blocks_done++;
    end
  end

  // blocks of the trace, one at a time
  string  folder;
  int     load_gap = 4;
  longint limit = 400000;

  task automatic code_block(input string stem, input int number);
    int fd;
    int fields;
    int index, tile, shift, style, top, coded, small_block;
    logic [63:0] word;
    logic [63:0] words[$];
    longint start;

    fd = $fopen({folder, "/", stem, ".blk"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s.blk", stem);
    fields = $fscanf(fd, "desc %d %d %d %d %d %d %d\n", index, tile, shift, style, top, coded, small_block);
    if (fields != 7) $fatal(1, "bad descriptor in %s.blk", stem);
    while ($fscanf(fd, "%h\n", word) == 1) words.push_back(word);
    $fclose(fd);

    claim_half = 1'(number % 2);
    if (!half_free[claim_half]) $fatal(1, "half %0d not free for block %s", claim_half, stem);
    claim_valid = 1'b1;
    @(posedge clk) #1;
    claim_valid = 1'b0;

    foreach (words[i]) begin
      repeat (load_gap - 1) @(posedge clk);
      #1;
      ld_valid = 1'b1;
      ld_half = claim_half;
      ld_addr = 8'(i);
      ld_data = words[i];
      @(posedge clk) #1;
      ld_valid = 1'b0;
    end

    dsp_valid = 1'b1;
    dsp_half = claim_half;
    dsp_desc = '{index: 5'(index), tile: 1'(tile), shift: 4'(shift), style: 6'(style),
                 top_plane: 5'(top), coded: 1'(coded), small_block: 1'(small_block)};
    @(posedge clk) #1;
    dsp_valid = 1'b0;

    start = cycle;
    while (blocks_done <= number && cycle - start < limit) @(posedge clk);
    if (blocks_done <= number) $fatal(1, "block %s has no last word after %0d cycles", stem, limit);

    // the lane must be idle again before the next claim
    while (active && cycle - start < limit) @(posedge clk);
    repeat (8) @(posedge clk);
    #1;
  endtask

  initial begin : run
    string list_file;
    string stem;
    string stems[$];
    int fd;

    if (!$value$plusargs("dir=%s", folder)) $fatal(1, "+dir= missing");
    if (!$value$plusargs("list=%s", list_file)) list_file = {folder, "/list.txt"};
    void'($value$plusargs("gap=%d", load_gap));
    void'($value$plusargs("limit=%d", limit));
    fd = $fopen(list_file, "r");
    if (fd == 0) $fatal(1, "cannot open %s", list_file);
    while ($fscanf(fd, "%s\n", stem) == 1) stems.push_back(stem);
    $fclose(fd);

    // reset with the lane clock stopped, as after power-up
    #1 rst_n = 1'b0;
    repeat (5) @(posedge clk) #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;

    foreach (stems[n]) code_block(stems[n], n);
    $display("END %0d", stems.size());
    $finish;
  end

endmodule
