// Lane unit bench: loads blocks from model traces, checks the MQ op stream and the words.
`timescale 1ns / 1ps

module bpc_lane_tb;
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
  logic        out_ready = 1'b0;
  logic [1:0]  out_kind;
  logic [31:0] out_data;
  logic [5:0]  out_block;
  logic        out_last;

  always #4 clk = ~clk;

  // clock gate as in the top level: open for held work or a valid offered to the lane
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

  // blocks from the trace folder
  typedef struct {
    desc_t       desc;
    logic [63:0] words[$];
    logic [10:0] ops[$];
    logic [31:0] code_words[$];
    logic [31:0] length_words[$];
    logic [31:0] final_word;
    logic [31:0] header;
  } block_t;

  block_t blocks[$];
  logic [10:0] expected_ops[$];
  string  folder;
  string  list_file;
  int     load_gap = 4;
  int     idle_gap = 0;
  int     stall_percent = 0;
  int     errors = 0;
  int     max_errors = 10;

  function automatic logic [31:0] header_word(desc_t desc);
    logic [6:0] passes;
    logic [4:0] zero_planes;
    passes = desc.coded ? 7'(desc.top_plane) * 7'd3 + 7'd1 : 7'd0;
    zero_planes = desc.coded ? 5'd28 - desc.top_plane : 5'd29;
    return {2'b00, desc.style, 4'h0, desc.shift, 3'b000, zero_planes, desc.small_block, passes};
  endfunction

  task automatic read_block(input string stem);
    block_t block;
    int fd;
    int code;
    int index, tile, shift, style, top, coded, small_block;
    logic [63:0] word;
    string kind;
    int value;
    int a, b, c;
    logic [7:0] bytes[$];
    int passes;

    fd = $fopen({folder, "/", stem, ".blk"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s.blk", stem);
    code = $fscanf(fd, "desc %d %d %d %d %d %d %d\n", index, tile, shift, style, top, coded, small_block);
    if (code != 7) $fatal(1, "bad descriptor in %s.blk", stem);
    block.desc = '{index: 5'(index), tile: 1'(tile), shift: 4'(shift), style: 6'(style),
                   top_plane: 5'(top), coded: 1'(coded), small_block: 1'(small_block)};
    while ($fscanf(fd, "%h\n", word) == 1) block.words.push_back(word);
    $fclose(fd);

    fd = $fopen({folder, "/", stem, ".ops"}, "r");
    if (fd != 0) begin
      while (!$feof(fd)) begin
        code = $fscanf(fd, "%d", a);
        if (code != 1) break;
        if (a == 0) begin
          code = $fscanf(fd, "%d %d\n", b, c);
          block.ops.push_back({2'd0, 5'(b), 1'(c), 1'b0, 2'b00});
        end else if (a == 1) begin
          code = $fscanf(fd, "%d\n", b);
          block.ops.push_back({2'd1, 5'd0, 1'b0, 1'(b), 2'b00});
        end else begin
          block.ops.push_back({2'(a), 5'd0, 1'b0, 1'b0, 2'b00});
        end
      end
      $fclose(fd);
    end

    passes = 0;
    fd = $fopen({folder, "/", stem, ".out"}, "r");
    if (fd != 0) begin
      while ($fscanf(fd, "%s", kind) == 1) begin
        if (kind == "B") begin
          code = $fscanf(fd, "%h\n", a);
          bytes.push_back(8'(a));
        end else begin
          code = $fscanf(fd, "%d\n", value);
          if (kind == "T") begin
            block.length_words.push_back({9'h0, 7'(passes), 16'(value)});
            passes++;
          end else begin
            block.final_word = {9'h0, 7'(passes), 16'(value)};
          end
        end
      end
      $fclose(fd);
    end
    while (bytes.size() % 4 != 0) bytes.push_back(8'h00);
    for (int i = 0; i < bytes.size(); i += 4) begin
      block.code_words.push_back({bytes[i], bytes[i + 1], bytes[i + 2], bytes[i + 3]});
    end
    block.header = header_word(block.desc);
    blocks.push_back(block);
    foreach (block.ops[i]) expected_ops.push_back(block.ops[i]);
  endtask

  // scaler side: claim a free half, load the words, dispatch
  int loaded = 0;

  initial begin : loader
    string stem;
    int fd;
    if (!$value$plusargs("dir=%s", folder)) $fatal(1, "+dir= missing");
    if (!$value$plusargs("list=%s", list_file)) list_file = {folder, "/list.txt"};
    void'($value$plusargs("gap=%d", load_gap));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("idle=%d", idle_gap));
    fd = $fopen(list_file, "r");
    if (fd == 0) $fatal(1, "cannot open %s", list_file);
    while ($fscanf(fd, "%s\n", stem) == 1) read_block(stem);
    $fclose(fd);
    $display("bench: %0d blocks, %0d ops expected", blocks.size(), expected_ops.size());

    // the reset is asserted with the lane clock stopped, as after power-up
    #1 rst_n = 1'b0;
    repeat (5) @(posedge clk) #1;
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;

    foreach (blocks[n]) begin
      logic half;
      while (half_free == 2'b00) @(posedge clk) #1;
      half = half_free[0] ? 1'b0 : 1'b1;
      claim_valid = 1'b1;
      claim_half = half;
      @(posedge clk) #1;
      claim_valid = 1'b0;
      foreach (blocks[n].words[i]) begin
        repeat (load_gap - 1) @(posedge clk);
        #1;
        ld_valid = 1'b1;
        ld_half = half;
        ld_addr = 8'(i);
        ld_data = blocks[n].words[i];
        @(posedge clk) #1;
        ld_valid = 1'b0;
      end
      dsp_valid = 1'b1;
      dsp_half = half;
      dsp_desc = blocks[n].desc;
      @(posedge clk) #1;
      dsp_valid = 1'b0;
      loaded++;
      // the scaler never claims within four cycles of a claim
      repeat (4 + $urandom_range(idle_gap)) @(posedge clk);
      #1;
    end
  end

  // Merger side. Inputs change a time step after the clock edge, because the lane runs on
  // the gated clock, which is derived from clk.
  always @(posedge clk) begin
    #1 out_ready = ($urandom_range(99) >= stall_percent);
  end

  // op stream, checked where the context unit writes the decision FIFO
  int op_count = 0;
  int decision_count = 0;
  int taken_count = 0;

  always @(posedge lane_clk) begin
    if (rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        logic [10:0] seen;
        logic [10:0] want;
        logic [1:0]  kind;
        if (!dut.push_mask[slot]) continue;
        kind = dut.push_kind[slot];
        seen = {kind, kind == 2'd0 ? dut.push_ctx[slot] : 5'd0, kind == 2'd0 ? dut.push_bit[slot] : 1'b0,
                kind == 2'd1 ? dut.push_reset_ctx : 1'b0, 2'b00};
        want = (op_count < expected_ops.size()) ? expected_ops[op_count] : 11'h7ff;
        if (seen != want) begin
          if (errors < max_errors) begin
            $error({"op %0d: kind %0d ctx %0d bit %0d reset %0d, model kind %0d ctx %0d bit %0d ",
                    "reset %0d (pass %0d plane %0d column %h cursor %0d)"},
                   op_count, seen[10:9], seen[8:4], seen[3], seen[2], want[10:9], want[8:4], want[3], want[2],
                   dut.pass_kind, dut.plane, dut.u_coder.cur_index, dut.u_coder.cursor);
          end
          errors++;
        end
        if (kind == 2'd0) decision_count++;
        op_count++;
      end
      if (dut.op_valid && dut.op_ready) begin
        logic [10:0] taken;
        taken = {dut.op_kind, dut.op_kind == 2'd0 ? dut.op_ctx : 5'd0, dut.op_kind == 2'd0 ? dut.op_bit : 1'b0,
                 dut.op_kind == 2'd1 ? dut.op_reset_ctx : 1'b0, 2'b00};
        if (taken_count < expected_ops.size() && taken != expected_ops[taken_count]) begin
          if (errors < max_errors) $error("op %0d taken by the MQ coder differs from the op written", taken_count);
          errors++;
        end
        taken_count++;
      end
    end
  end

  // coder byte trace for debugging
  bit trace_bytes = 0;

  initial trace_bytes = $test$plusargs("bytes");

  always @(posedge lane_clk) begin
    if (trace_bytes && dut.coder_ready && dut.byte_count != 0) begin
      $display("MQBYTES %0d %h", dut.byte_count, dut.byte_data);
    end
    if (trace_bytes && out_valid && out_ready) begin
      $display("OUTWORD %0d %h %h %0d", out_kind, out_block, out_data, out_last);
    end
    if (trace_bytes && dut.coder_ready && dut.len_valid) begin
      $display("MQLEN %0d %0d", dut.len_final, dut.len_value);
    end
  end

  // output words, matched to the open block with the same tag
  int header_seen[$];
  int code_seen[$];
  int length_seen[$];
  int final_seen[$];
  int words_seen = 0;
  int blocks_done = 0;
  longint first_cycle = -1;
  longint last_cycle = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  always @(posedge lane_clk) begin
    if (rst_n && dut.dsp_valid_q && first_cycle < 0) first_cycle = cycle;
    if (rst_n && out_valid && out_ready) begin
      int hit;
      hit = -1;
      while (header_seen.size() < blocks.size()) begin
        header_seen.push_back(0);
        code_seen.push_back(0);
        length_seen.push_back(0);
        final_seen.push_back(0);
      end
      for (int n = 0; n < blocks.size(); n++) begin
        if (hit < 0 && final_seen[n] == 0 && {blocks[n].desc.tile, blocks[n].desc.index} == out_block
            && (out_kind == KIND_HEADER) == (header_seen[n] == 0)) begin
          hit = n;
        end
      end
      if (hit < 0) begin
        $error("word %h kind %0d block %h matches no open block", out_data, out_kind, out_block);
        errors++;
      end else begin
        block_t b;
        b = blocks[hit];
        case (out_kind)
          KIND_HEADER: begin
            if (out_data != b.header || out_last != !b.desc.coded) begin
              $error("block %0d header %h last %0d, expected %h", hit, out_data, out_last, b.header);
              errors++;
            end
            header_seen[hit] = 1;
            if (!b.desc.coded) begin
              final_seen[hit] = 1;
              blocks_done++;
            end
          end
          KIND_CODE: begin
            if (code_seen[hit] >= b.code_words.size() || out_data != b.code_words[code_seen[hit]]) begin
              if (errors < max_errors) begin
                $error("block %0d code word %0d: %h, expected %h", hit, code_seen[hit], out_data,
                       code_seen[hit] < b.code_words.size() ? b.code_words[code_seen[hit]] : 32'hx);
              end
              errors++;
            end
            code_seen[hit]++;
          end
          KIND_LENGTH: begin
            if (out_last) begin
              if (out_data != b.final_word || code_seen[hit] != b.code_words.size()
                  || length_seen[hit] != b.length_words.size()) begin
                $error("block %0d final %h after %0d code and %0d length words, expected %h after %0d and %0d",
                       hit, out_data, code_seen[hit], length_seen[hit], b.final_word,
                       b.code_words.size(), b.length_words.size());
                errors++;
              end
              final_seen[hit] = 1;
              blocks_done++;
            end else begin
              if (length_seen[hit] >= b.length_words.size()
                  || out_data != b.length_words[length_seen[hit]]) begin
                if (errors < max_errors) begin
                  $error("block %0d length word %0d: %h, expected %h", hit, length_seen[hit], out_data,
                         length_seen[hit] < b.length_words.size() ? b.length_words[length_seen[hit]] : 32'hx);
                end
                errors++;
              end
              length_seen[hit]++;
            end
          end
          default: begin
            $error("word kind 3");
            errors++;
          end
        endcase
      end
      words_seen++;
      last_cycle = cycle;
    end
  end

  // end of run, with the coding cycles that gave the MQ coder no decision sorted by cause
  longint busy_cycles = 0;
  longint lost[8];

  always @(posedge lane_clk) begin
    if (rst_n && dut.ctrl != dut.CTRL_IDLE) begin
      busy_cycles++;
      if (!(dut.op_valid && dut.op_ready && dut.op_kind == 2'd0)) begin
        if (dut.op_valid && dut.op_ready) lost[0]++;
        else if (dut.op_valid) lost[1]++;
        else if (dut.ctrl != dut.CTRL_RUN) lost[2]++;
        else if (dut.u_coder.cur_valid && !dut.u_coder.right_known) lost[3]++;
        else if (dut.u_coder.cur_valid) lost[4]++;
        else if (dut.queue_count != 0 || !dut.fetch_empty) lost[5]++;
        else if (dut.scan_running) lost[6]++;
        else lost[7]++;
      end
    end
  end

  initial begin : finish
    longint limit;
    limit = 4000000;
    void'($value$plusargs("limit=%d", limit));
    wait (rst_n);
    while (!(blocks.size() > 0 && blocks_done == blocks.size()) && cycle < limit) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if (blocks_done != blocks.size()) begin
      $error("%0d of %0d blocks finished after %0d cycles", blocks_done, blocks.size(), cycle);
      errors++;
    end
    if (op_count != expected_ops.size() || taken_count != op_count) begin
      $error("%0d ops written, %0d taken by the MQ coder, %0d expected", op_count, taken_count,
             expected_ops.size());
      errors++;
    end
    if (active) begin
      $error("active still high when all words have left");
      errors++;
    end
    $display("bench: %0d ops, %0d decisions, %0d words, %0d cycles from first dispatch to last word",
             op_count, decision_count, words_seen, last_cycle - first_cycle);
    $display("bench: %0d cycles with a block in coding, %0.3f cycles per decision",
             busy_cycles, real'(busy_cycles) / real'(decision_count > 0 ? decision_count : 1));
    $display({"bench: lost cycles: other op %0d, coder held %0d, pass or block turn %0d, ",
              "waiting for right column %0d, column without decision %0d, fetch in flight %0d, ",
              "scan searching %0d, draining %0d"},
             lost[0], lost[1], lost[2], lost[3], lost[4], lost[5], lost[6], lost[7]);
    if (errors == 0) begin
      $display("LANE PASS");
    end else begin
      $display("LANE FAIL (%0d errors)", errors);
      $fatal(1, "lane bench failed");
    end
    $finish;
  end

endmodule
