// Unit testbench of bpc_mq_coder: replays an op file and checks bytes and lengths against an expected file

module bpc_mq_coder_tb;

  localparam int MAX_OPS = 4000000;
  localparam int MAX_EXPECTED = 1000000;
  localparam int MAX_ERRORS = 10;

  logic        clk;
  logic        rst_n;
  logic        out_ready;
  logic        op_valid;
  logic        op_ready;
  logic [1:0]  op_kind;
  logic [4:0]  op_ctx;
  logic        op_bit;
  logic        op_reset_ctx;
  logic [1:0]  byte_count;
  logic [15:0] byte_data;
  logic        len_valid;
  logic [15:0] len_value;
  logic        len_final;
  logic        busy;

  bpc_mq_coder dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .out_ready    (out_ready),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op_kind      (op_kind),
    .op_ctx       (op_ctx),
    .op_bit       (op_bit),
    .op_reset_ctx (op_reset_ctx),
    .byte_count   (byte_count),
    .byte_data    (byte_data),
    .len_valid    (len_valid),
    .len_value    (len_value),
    .len_final    (len_final),
    .busy         (busy)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // op stream and expected outputs
  logic [7:0]  ops [MAX_OPS];
  int          op_total;
  logic [7:0]  expected_bytes [MAX_EXPECTED];
  int          byte_total;
  logic [16:0] expected_lengths [MAX_EXPECTED];
  int          bytes_before_length [MAX_EXPECTED];
  int          length_total;
  int          block_total;

  function automatic void read_ops(input string path);
    int fd;
    int kind;
    int ctx;
    int value;
    int code;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open op file %s", path);
    end
    op_total = 0;
    block_total = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      // A line that ends before the format makes $sscanf return -1 in some simulators, so each kind is read on its own.
      code = $sscanf(line, "%d", kind);
      if (code != 1 || kind < 0 || kind > 3) begin
        $fatal(1, "bad op line: %s", line);
      end
      if (kind == 0) begin
        code = $sscanf(line, "%d %d %d", kind, ctx, value) - 2;
      end else if (kind == 1) begin
        code = $sscanf(line, "%d %d", kind, ctx) - 1;
      end
      if (code != 1) begin
        $fatal(1, "bad op line: %s", line);
      end
      // packed as kind[7:6], reset or bit [5], context [4:0]
      if (kind == 0) begin
        ops[op_total] = {2'd0, value[0], ctx[4:0]};
      end else if (kind == 1) begin
        ops[op_total] = {2'd1, ctx[0], 5'd0};
      end else begin
        ops[op_total] = {kind[1:0], 6'd0};
      end
      if (kind == 2) begin
        block_total++;
      end
      op_total++;
    end
    $fclose(fd);
  endfunction

  function automatic void read_expected(input string path);
    int fd;
    int value;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open expected file %s", path);
    end
    byte_total = 0;
    length_total = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      if (line[0] == "B") begin
        value = line.substr(2, line.len() - 1).atohex();
        expected_bytes[byte_total] = value[7:0];
        byte_total++;
      end else if (line[0] == "T" || line[0] == "L") begin
        value = line.substr(2, line.len() - 1).atoi();
        expected_lengths[length_total] = {line[0] == "L", value[15:0]};
        bytes_before_length[length_total] = byte_total;
        length_total++;
      end else begin
        $fatal(1, "bad expected line: %s", line);
      end
    end
    $fclose(fd);
  endfunction

  // small xorshift, so every simulator draws the same stalls for one seed
  int unsigned random_state;

  function automatic int unsigned draw_percent();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % 100;
  endfunction

  // checking state
  int  next_op;
  int  bytes_seen;
  int  lengths_seen;
  int  errors;
  int  cycles;
  int  decisions;
  int  ready_low_cycles;
  int  two_byte_cycles;
  int  last_final_cycle;
  int  stall_percent;
  int  gap_percent;
  int  open_blocks;
  int  pass_end_taken;
  int  pass_end_latency;
  logic out_ready_before;
  logic [35:0] outputs_before;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycles, message);
    end
  endfunction

  function automatic void check_byte(input logic [7:0] value);
    if (bytes_seen >= byte_total) begin
      fail($sformatf("extra byte %02x", value));
    end else if (value !== expected_bytes[bytes_seen]) begin
      fail($sformatf("byte %0d is %02x, expected %02x", bytes_seen, value, expected_bytes[bytes_seen]));
    end
    bytes_seen++;
  endfunction

  // drive the op at the head of the stream
  function automatic void present_op(input logic valid);
    op_valid <= valid && (next_op < op_total);
    op_kind <= ops[next_op][7:6];
    op_bit <= ops[next_op][5];
    op_reset_ctx <= ops[next_op][5];
    op_ctx <= ops[next_op][4:0];
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;

      // busy from the first op taken until the final length has left
      if (open_blocks > 0 && !busy) begin
        fail("busy low inside a block");
      end
      if (open_blocks == 0 && busy && cycles > last_final_cycle + 1 && next_op >= op_total) begin
        fail("busy high with no work");
      end

      // The coder holds its outputs while out_ready is low, and they count in a cycle with out_ready high.
      if (!out_ready_before && {byte_count, byte_data, len_valid, len_value, len_final} !== outputs_before) begin
        fail("outputs changed after a cycle with out_ready low");
      end
      if ($isunknown({op_ready, byte_count, len_valid, len_final, busy})) begin
        fail("unknown control output");
      end
      if (byte_count == 2'd3) begin
        fail("byte_count is 3");
      end
      if (out_ready && byte_count != 2'd0) begin
        check_byte(byte_data[15:8]);
      end
      if (out_ready && byte_count == 2'd2) begin
        check_byte(byte_data[7:0]);
        two_byte_cycles++;
      end
      if (out_ready && len_valid) begin
        if (lengths_seen >= length_total) begin
          fail($sformatf("extra length %0d", len_value));
        end else begin
          if ({len_final, len_value} !== expected_lengths[lengths_seen]) begin
            fail($sformatf("length %0d is %0d final %0d, expected %0d final %0d", lengths_seen, len_value, len_final,
                           expected_lengths[lengths_seen][15:0], expected_lengths[lengths_seen][16]));
          end
          if (len_final && bytes_seen != bytes_before_length[lengths_seen]) begin
            fail($sformatf("final length with %0d bytes out, expected %0d", bytes_seen, bytes_before_length[lengths_seen]));
          end
        end
        if (!len_final && pass_end_latency == 0) begin
          pass_end_latency = cycles - pass_end_taken;
        end
        lengths_seen++;
        if (len_final) begin
          open_blocks--;
          last_final_cycle = cycles;
        end
      end
      outputs_before = {byte_count, byte_data, len_valid, len_value, len_final};

      // ops
      if (!out_ready && op_ready) begin
        fail("op_ready high with out_ready low");
      end
      if (out_ready && !op_ready) begin
        ready_low_cycles++;
      end
      if (op_valid && op_ready) begin
        if (op_kind == 2'd0) begin
          decisions++;
        end
        if (op_kind == 2'd1 && pass_end_taken == 0) begin
          pass_end_taken = cycles;
        end
        if (op_kind == 2'd3) begin
          open_blocks++;
        end
        next_op++;
      end

      out_ready_before = out_ready;
      out_ready <= (draw_percent() >= stall_percent);
      present_op(draw_percent() >= gap_percent);
    end
  end

  initial begin
    string ops_path;
    string expected_path;
    int seed;
    int watchdog;

    if (!$value$plusargs("ops=%s", ops_path)) begin
      $fatal(1, "missing +ops=FILE");
    end
    if (!$value$plusargs("expect=%s", expected_path)) begin
      $fatal(1, "missing +expect=FILE");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 0;
    end
    random_state = 32'h9E3779B9 ^ seed;

    read_ops(ops_path);
    read_expected(expected_path);

    next_op = 0;
    bytes_seen = 0;
    lengths_seen = 0;
    errors = 0;
    cycles = 0;
    decisions = 0;
    ready_low_cycles = 0;
    two_byte_cycles = 0;
    last_final_cycle = 0;
    open_blocks = 0;
    pass_end_taken = 0;
    pass_end_latency = 0;
    out_ready_before = 1'b1;
    outputs_before = '0;

    rst_n = 1'b0;
    out_ready = 1'b0;
    op_valid = 1'b0;
    op_kind = 2'd0;
    op_ctx = 5'd0;
    op_bit = 1'b0;
    op_reset_ctx = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // run until every op is in and every output is out, or the watchdog fires
    watchdog = 0;
    while ((next_op < op_total || busy || lengths_seen < length_total) && watchdog < 100 * op_total + 1000) begin
      @(posedge clk);
      watchdog++;
    end
    repeat (4) @(posedge clk);

    if (next_op < op_total || lengths_seen < length_total || bytes_seen < byte_total) begin
      fail($sformatf("hang: ops %0d of %0d, bytes %0d of %0d, lengths %0d of %0d", next_op, op_total, bytes_seen, byte_total,
                     lengths_seen, length_total));
    end
    if (busy) begin
      fail("busy still high at the end");
    end

    // with out_ready high, op_ready drops only for the two cycles after each end of block
    if (ready_low_cycles != 2 * block_total) begin
      fail($sformatf("op_ready low in %0d cycles with out_ready high, expected %0d", ready_low_cycles, 2 * block_total));
    end

    $display("blocks %0d ops %0d decisions %0d bytes %0d lengths %0d cycles %0d two-byte cycles %0d pass-end latency %0d",
             block_total, op_total, decisions, bytes_seen, lengths_seen, cycles, two_byte_cycles, pass_end_latency);
    if (errors != 0) begin
      $display("MQ UNIT FAIL (%0d errors)", errors);
      $fatal(1, "mismatch");
    end
    $display("MQ UNIT PASS");
    $finish;
  end

endmodule
