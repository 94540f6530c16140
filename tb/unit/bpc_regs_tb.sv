// Unit testbench of bpc_regs and bpc_core_regs on two asynchronous clocks.
`timescale 1ns / 1ps

module bpc_regs_tb;

  localparam logic [11:0] CTRL        = 12'h000;
  localparam logic [11:0] ROI_SHIFT   = 12'h004;
  localparam logic [11:0] CB_STYLE    = 12'h008;
  localparam logic [11:0] STATUS      = 12'h00C;
  localparam logic [11:0] TILE_COUNT  = 12'h010;
  localparam logic [11:0] BLOCK_COUNT = 12'h014;
  localparam logic [11:0] UNMAPPED    = 12'h018;

  // clocks
  // pclk gets a little jitter on every half period, so its phase against clk
  // keeps moving and the crossings see many alignments.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real  pclk_half = 12.5;

  always #4.1667 clk = ~clk;

  always begin
    #(pclk_half);
    pclk = ~pclk;
    pclk_half = 12.2 + real'($urandom_range(600)) / 1000.0;
  end

  // resets
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic core_rst_n;
  logic apb_rst_n;

  bpc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  bpc_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (1'b0),
    .rst_out_n (apb_rst_n)
  );

  // design
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        cfg_req;
  logic [11:0] cfg_data;
  logic        cfg_ack;
  logic        reload_req;
  logic        snap_req;
  logic [2:0]  snap_clear;
  logic        snap_ack;
  logic [35:0] snap_data;

  logic        cfg_loaded;
  logic        cfg_enable;
  logic [3:0]  cfg_shift;
  logic [5:0]  cfg_style;

  logic        stat_saturated;
  logic        stat_coef_frame;
  logic        stat_mask_frame;
  logic        block_done;
  logic        tile_done;
  logic        core_busy;

  bpc_regs u_regs (
    .pclk       (pclk),
    .rst_n      (apb_rst_n),
    .paddr      (paddr),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .cfg_req    (cfg_req),
    .cfg_data   (cfg_data),
    .cfg_ack    (cfg_ack),
    .reload_req (reload_req),
    .snap_req   (snap_req),
    .snap_clear (snap_clear),
    .snap_ack   (snap_ack),
    .snap_data  (snap_data)
  );

  bpc_core_regs u_core (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .reload_req      (reload_req),
    .snap_req        (snap_req),
    .snap_clear      (snap_clear),
    .snap_ack        (snap_ack),
    .snap_data       (snap_data),
    .cfg_loaded      (cfg_loaded),
    .cfg_enable      (cfg_enable),
    .cfg_shift       (cfg_shift),
    .cfg_style       (cfg_style),
    .stat_saturated  (stat_saturated),
    .stat_coef_frame (stat_coef_frame),
    .stat_mask_frame (stat_mask_frame),
    .block_done      (block_done),
    .tile_done       (tile_done),
    .core_busy       (core_busy)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // core-side events
  // The coefficient-frame event can also be driven in exactly the core cycle
  // that applies a clear of that bit, to test that the set wins.
  logic [2:0] events = '0;
  logic       inject_on_clear = 1'b0;
  logic       injected = 1'b0;
  logic       traffic = 1'b0;
  logic       clear_now;

  assign clear_now = u_core.snap_take & u_core.snap_clear[1];
  assign stat_saturated = events[0];
  assign stat_coef_frame = events[1] | (inject_on_clear & clear_now);
  assign stat_mask_frame = events[2];

  always @(posedge clk) begin
    if (inject_on_clear & clear_now) begin
      injected <= 1'b1;
    end
  end

  logic manual_block = 1'b0;
  logic manual_tile = 1'b0;
  logic manual_busy = 1'b0;

  always @(posedge clk) begin
    if (traffic) begin
      block_done <= ($urandom_range(3) == 0);
      tile_done <= ($urandom_range(40) == 0);
      core_busy <= ($urandom_range(1) == 0);
    end else begin
      block_done <= manual_block;
      tile_done <= manual_tile;
      core_busy <= manual_busy;
    end
  end

  // reference counts, cleared with the core
  int expected_blocks = 0;
  int expected_tiles = 0;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      expected_blocks <= 0;
      expected_tiles <= 0;
    end else begin
      expected_blocks <= expected_blocks + int'(block_done);
      expected_tiles <= expected_tiles + int'(tile_done);
    end
  end

  // crossing and port rules
  logic        cfg_req_last = 1'b0;
  logic [11:0] cfg_data_last;
  logic        snap_req_last = 1'b0;
  logic [2:0]  snap_clear_last;
  logic        snap_ack_last = 1'b0;
  logic [35:0] snap_data_last;

  always @(posedge pclk) begin
    if (cfg_req_last & cfg_req & (cfg_data != cfg_data_last)) begin
      fail("cfg_data changed while cfg_req was high");
    end
    if (snap_req_last & snap_req & (snap_clear != snap_clear_last)) begin
      fail("snap_clear changed while snap_req was high");
    end
    cfg_req_last <= cfg_req;
    cfg_data_last <= cfg_data;
    snap_req_last <= snap_req;
    snap_clear_last <= snap_clear;
  end

  always @(posedge clk) begin
    if (snap_ack_last & snap_ack & (snap_data != snap_data_last)) begin
      fail("snap_data changed while snap_ack was high");
    end
    snap_ack_last <= snap_ack;
    snap_data_last <= snap_data;
  end

  always @(negedge pclk) begin
    if (!apb_rst_n & pready) begin
      fail("pready high while the APB side is in reset");
    end
    if (pslverr & !pready) begin
      fail("pslverr high without pready");
    end
  end

  always @(negedge clk) begin
    if (!core_rst_n & (cfg_loaded | !reload_req)) begin
      fail("core reports a configuration while in reset");
    end
  end

  // APB master
  // Signals change 1 ns after a rising pclk edge and are sampled at the
  // falling edge, where pready is stable.
  logic [31:0] read_data;
  logic        read_error;
  int          read_waits;
  logic        aborted;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    paddr = address;
    pwrite = write;
    pwdata = data;
    psel = 1'b1;
    penable = 1'b0;
    aborted = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    read_waits = 0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        break;
      end
      read_waits++;
      if (read_waits > 100) begin
        fail($sformatf("transfer at 0x%03h never completed", address));
        break;
      end
    end
    read_data = prdata;
    read_error = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_access(1'b1, address, data);
  endtask

  task automatic apb_read(input logic [11:0] address);
    apb_access(1'b0, address, '0);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    apb_read(address);
    if (read_error | (read_data != value)) begin
      fail($sformatf("read 0x%03h gave 0x%08h error %0b, expected 0x%08h", address, read_data, read_error, value));
    end
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(posedge pclk);
    #1;
  endtask

  // Waits until the core has its configuration back and answers snapshots.
  task automatic wait_core_ready();
    int tries;
    tries = 0;
    do begin
      apb_read(TILE_COUNT);
      tries++;
    end while (read_error & (tries < 50));
    if (read_error) begin
      fail("core never came back after reset");
    end
  endtask

  task automatic expect_core_config(input logic enable, input logic [3:0] shift, input logic [5:0] style);
    int cycles;
    cycles = 0;
    while (!(cfg_loaded & (cfg_enable == enable) & (cfg_shift == shift) & (cfg_style == style)) & (cycles < 200)) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 200) begin
      fail($sformatf("core configuration %0b/%0d/0x%02h, expected %0b/%0d/0x%02h", cfg_enable, cfg_shift, cfg_style, enable, shift, style));
    end
  endtask

  // Reads BLOCK_COUNT while traffic runs and checks that the snapshot lies
  // between the counts seen at the start and at the end of the transfer.
  task automatic check_block_count_live();
    int count_before;
    int count_after;
    count_before = expected_blocks;
    apb_read(BLOCK_COUNT);
    count_after = expected_blocks;
    if (!read_error & ((int'(read_data) < count_before) | (int'(read_data) > count_after))) begin
      fail($sformatf("BLOCK_COUNT %0d outside %0d to %0d", read_data, count_before, count_after));
    end
  endtask

  // core configuration during an APB reset may only take the old value, a
  // value whose write was under way, or the reset value once released
  logic       watch_config = 1'b0;
  logic [3:0] allowed_shift [3];

  always @(posedge clk) begin
    if (watch_config & cfg_loaded) begin
      if ((cfg_shift != allowed_shift[0]) & (cfg_shift != allowed_shift[1]) & (cfg_shift != allowed_shift[2])) begin
        fail($sformatf("core shift %0d during an APB reset", cfg_shift));
      end
    end
  end

  initial begin
    int apb_waits;
    logic [3:0] shift;

    // both resets
    wait_pclk(4);
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_pclk(4);
    expect_core_config(1'b0, 4'd0, 6'd0);
    expect_read(CTRL, 32'h0);
    expect_read(ROI_SHIFT, 32'h0);
    expect_read(CB_STYLE, 32'h0);
    expect_read(STATUS, 32'h0);
    expect_read(TILE_COUNT, 32'h0);
    expect_read(BLOCK_COUNT, 32'h0);
    $display("%0t reset values checked", $time);

    // register access
    apb_write(CTRL, 32'hFFFF_FFFF);
    apb_write(ROI_SHIFT, 32'hFFFF_FFF5);
    apb_write(CB_STYLE, 32'h0000_00EA);
    apb_write(UNMAPPED, 32'h1234_5678);
    apb_write(TILE_COUNT, 32'h0000_1234);
    expect_read(CTRL, 32'h1);
    expect_read(ROI_SHIFT, 32'h5);
    expect_read(ROI_SHIFT | 12'h3, 32'h5);
    expect_read(CB_STYLE, 32'h2A);
    expect_read(UNMAPPED, 32'h0);
    expect_read(12'hFFC, 32'h0);
    expect_read(TILE_COUNT, 32'h0);
    expect_core_config(1'b1, 4'd5, 6'h2A);
    $display("%0t register access checked", $time);

    // counters, sticky bits and BUSY
    repeat (7) begin
      @(posedge clk);
      manual_block <= 1'b1;
      @(posedge clk);
      manual_block <= 1'b0;
    end
    repeat (3) begin
      @(posedge clk);
      manual_tile <= 1'b1;
      @(posedge clk);
      manual_tile <= 1'b0;
    end
    @(posedge clk);
    events <= 3'b101;
    manual_busy <= 1'b1;
    @(posedge clk);
    events <= 3'b000;
    expect_read(BLOCK_COUNT, 32'd7);
    expect_read(TILE_COUNT, 32'd3);
    expect_read(STATUS, 32'h105);
    manual_busy <= 1'b0;
    apb_write(STATUS, 32'h1);
    if (read_error) begin
      fail("STATUS write ended with an error");
    end
    expect_read(STATUS, 32'h4);
    apb_write(STATUS, 32'hFFFF_FFFF);
    expect_read(STATUS, 32'h0);
    $display("%0t counters and status checked", $time);

    // clear against a set in the same core cycle
    @(posedge clk);
    events <= 3'b010;
    @(posedge clk);
    events <= 3'b000;
    expect_read(STATUS, 32'h2);
    inject_on_clear = 1'b1;
    apb_write(STATUS, 32'h2);
    inject_on_clear = 1'b0;
    if (!injected) begin
      fail("the event was not driven in the clear cycle");
    end
    if (u_core.status[1] !== 1'b1) begin
      fail("a clear won over a set in the same cycle");
    end
    expect_read(STATUS, 32'h2);
    apb_write(STATUS, 32'h2);
    expect_read(STATUS, 32'h0);
    $display("%0t set against clear checked", $time);

    // core in reset
    rst_n = 1'b0;
    wait_pclk(3);
    apb_read(STATUS);
    if (!read_error | (read_data != 0) | (read_waits != 1)) begin
      fail($sformatf("STATUS in core reset: error %0b data 0x%08h waits %0d", read_error, read_data, read_waits));
    end
    apb_read(TILE_COUNT);
    if (!read_error | (read_data != 0)) begin
      fail("TILE_COUNT in core reset did not end with an error");
    end
    apb_write(STATUS, 32'h7);
    if (!read_error) begin
      fail("STATUS write in core reset did not end with an error");
    end
    expect_read(ROI_SHIFT, 32'h5);
    apb_write(ROI_SHIFT, 32'h6);
    if (read_error) begin
      fail("ROI_SHIFT write in core reset ended with an error");
    end

    // access in the first pclk cycle after the core reset ends
    rst_n = 1'b1;
    apb_read(BLOCK_COUNT);
    if (read_data != 0) begin
      fail("BLOCK_COUNT right after core reset is not 0");
    end
    expect_read(ROI_SHIFT, 32'h6);
    expect_core_config(1'b1, 4'd6, 6'h2A);
    wait_core_ready();
    $display("%0t core reset checked", $time);

    // core reset while a snapshot is pending
    for (int delay = 0; delay < 6; delay++) begin
      fork
        apb_read(TILE_COUNT);
        begin
          @(posedge pclk);
          repeat (delay) @(posedge clk);
          #0.3;
          rst_n = 1'b0;
        end
      join
      if (!read_error & (delay < 3)) begin
        fail($sformatf("pending snapshot not ended with an error (delay %0d)", delay));
      end
      wait_pclk(2);
      rst_n = 1'b1;
      wait_core_ready();
    end
    $display("%0t pending access against core reset checked", $time);

    // core reset alone in mid-traffic
    apb_write(ROI_SHIFT, 32'h5);
    expect_core_config(1'b1, 4'd5, 6'h2A);
    traffic = 1'b1;
    for (int round = 0; round < 12; round++) begin
      repeat ($urandom_range(4, 1)) check_block_count_live();
      #($urandom_range(30000) / 1000.0);
      rst_n = 1'b0;
      #($urandom_range(1000, 1) / 10.0);
      @(posedge pclk);
      #1;
      rst_n = 1'b1;
      apb_read(BLOCK_COUNT);
      if (read_error & (read_data != 0)) begin
        fail("error response with nonzero data");
      end
      expect_read(ROI_SHIFT, 32'h5);
      expect_core_config(1'b1, 4'd5, 6'h2A);
      wait_core_ready();
      check_block_count_live();
    end
    $display("%0t core reset in mid-traffic checked", $time);

    // APB reset alone in mid-traffic, swept across a configuration send
    for (int round = 0; round < 24; round++) begin
      shift = 4'($urandom_range(15));
      apb_write(CTRL, 32'h1);
      apb_write(ROI_SHIFT, 32'(shift));
      expect_core_config(1'b1, shift, 6'h2A);
      allowed_shift[0] = shift;
      allowed_shift[1] = shift ^ 4'hF;
      allowed_shift[2] = shift;
      watch_config = 1'b1;
      fork
        apb_write(ROI_SHIFT, 32'(shift ^ 4'hF));
        begin
          @(posedge pclk);
          #($urandom_range(round * 4000) / 1000.0 + 0.3);
          presetn = 1'b0;
        end
      join
      #($urandom_range(1000, 1) / 10.0);
      if (!cfg_enable) begin
        fail("core lost ENABLE during an APB reset");
      end
      allowed_shift[2] = 4'd0;
      @(posedge pclk);
      #1;
      presetn = 1'b1;
      apb_read(ROI_SHIFT);
      apb_waits = read_waits;
      if (read_error | (read_data != 0) | (apb_waits < 1)) begin
        fail($sformatf("first access after APB reset: data 0x%08h error %0b waits %0d", read_data, read_error, apb_waits));
      end
      check_block_count_live();
      expect_core_config(1'b0, 4'd0, 6'd0);
      watch_config = 1'b0;
      apb_write(CB_STYLE, 32'h2A);
    end
    $display("%0t APB reset in mid-traffic checked", $time);

    // APB reset while a snapshot is pending
    for (int delay = 0; delay < 8; delay++) begin
      fork
        apb_read(BLOCK_COUNT);
        begin
          @(posedge pclk);
          repeat (delay) @(posedge clk);
          #0.3;
          presetn = 1'b0;
        end
      join
      wait_pclk(2);
      @(posedge pclk);
      #1;
      presetn = 1'b1;
      check_block_count_live();
      if (read_error) begin
        fail("snapshot after an APB reset ended with an error");
      end
    end
    $display("%0t pending access against APB reset checked", $time);

    // both resets at random times
    for (int round = 0; round < 20; round++) begin
      apb_write(ROI_SHIFT, 32'($urandom_range(15)));
      check_block_count_live();
      fork
        begin
          #($urandom_range(60000) / 1000.0);
          rst_n = 1'b0;
          #($urandom_range(60000, 100) / 1000.0);
          rst_n = 1'b1;
        end
        begin
          #($urandom_range(60000) / 1000.0);
          presetn = 1'b0;
          #($urandom_range(60000, 100) / 1000.0);
          presetn = 1'b1;
        end
        repeat (3) apb_read(TILE_COUNT);
      join
      shift = 4'($urandom_range(15));
      apb_write(ROI_SHIFT, 32'(shift));
      apb_write(CB_STYLE, 32'h2A);
      apb_write(CTRL, 32'h1);
      expect_core_config(1'b1, shift, 6'h2A);
      wait_core_ready();
      check_block_count_live();
    end
    traffic = 1'b0;
    $display("%0t resets at random times checked", $time);

    if (errors == 0) begin
      $display("bpc_regs_tb PASS");
      $finish;
    end else begin
      $fatal(1, "bpc_regs_tb FAIL with %0d errors", errors);
    end
  end

  initial begin
    #5ms;
    $fatal(1, "bpc_regs_tb FAIL: watchdog");
  end

endmodule
