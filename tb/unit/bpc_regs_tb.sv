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
  // keeps moving and the crossings see many alignments. The phase sweeps turn
  // the jitter off and stretch one low phase so that the next rising edge
  // comes pclk_phase after a clk edge.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real  pclk_half = 12.5;
  logic pclk_jitter = 1'b1;
  logic pclk_align = 1'b0;
  real  pclk_phase = 0.0;

  always begin
    #3.333;
    clk = 1'b1;
    #3.334;
    clk = 1'b0;
  end

  always begin
    #(pclk_half);
    pclk = ~pclk;
    pclk_half = pclk_jitter ? 12.2 + real'($urandom_range(600)) / 1000.0 : 12.5;
    if (!pclk & pclk_align) begin
      #10;
      @(posedge clk);
      #(pclk_phase);
      pclk = 1'b1;
      pclk_align = 1'b0;
    end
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

  // snapshot word against the register side
  // The register side loads prdata from snap_data in WAIT_ACK once its
  // synchronized acknowledge is up, so the word must hold while that
  // acknowledge is up and may be loaded only once in one WAIT_ACK. A change
  // at the same instant as the acknowledge falls or the state leaves WAIT_ACK
  // counts as inside, because the simulator's order at a shared instant
  // stands for a race in silicon. The acknowledge synchronizer resets to 1,
  // so the first rule is off while the register side is in reset.
  localparam logic [1:0] REQUEST = 2'd1;
  localparam logic [1:0] WAIT_ACK = 2'd2;

  logic [1:0] regs_state_last = '0;
  realtime    ack_seen_fell = -1.0;
  realtime    wait_ack_left = -1.0;
  int         wait_ack_loads = 0;

  always @(u_regs.snap_ack_seen) begin
    if (!u_regs.snap_ack_seen) begin
      ack_seen_fell = $realtime;
    end
  end

  always @(u_regs.state) begin
    if (regs_state_last == WAIT_ACK) begin
      wait_ack_left = $realtime;
    end
    if (u_regs.state == WAIT_ACK) begin
      wait_ack_loads = 0;
    end
    regs_state_last = u_regs.state;
  end

  always @(snap_data) begin
    if (apb_rst_n & (u_regs.snap_ack_seen | (ack_seen_fell == $realtime))) begin
      fail("snap_data changed while the register side's acknowledge was up");
    end
    if ((u_regs.state == WAIT_ACK) | (wait_ack_left == $realtime)) begin
      wait_ack_loads++;
      if (wait_ack_loads > 1) begin
        fail("snap_data loaded twice while the register side waited for one acknowledge");
      end
    end
  end

  // first configuration after a core reset
  logic       first_load_armed = 1'b0;
  logic       enable_held_low = 1'b0;
  logic       expected_enable;
  logic [3:0] expected_shift;
  logic [5:0] expected_style;

  always @(posedge clk) begin
    if (first_load_armed & cfg_loaded) begin
      first_load_armed <= 1'b0;
      if ((cfg_enable != expected_enable) | (cfg_shift != expected_shift) | (cfg_style != expected_style)) begin
        fail($sformatf("first configuration after the core reset %0b/%0d/0x%02h, expected %0b/%0d/0x%02h",
                       cfg_enable, cfg_shift, cfg_style, expected_enable, expected_shift, expected_style));
      end
    end
    if (enable_held_low & cfg_loaded & cfg_enable) begin
      enable_held_low <= 1'b0;
      fail("cfg_enable high with cfg_loaded after ENABLE was written 0 in the core reset");
    end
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

  // Writes inside a core reset of reset_ns, starting write_at after it falls,
  // from ENABLE 1, shift 7 and style 0. Group 0 writes ROI_SHIFT, 1 CB_STYLE,
  // 2 CTRL with ENABLE 0, and 3 all three.
  task automatic write_in_core_reset(input int group, input real reset_ns, input real write_at);
    logic       enable;
    logic [3:0] shift;
    logic [5:0] style;
    realtime    released;
    realtime    written;
    int         write_errors;

    apb_write(CTRL, 32'h1);
    apb_write(ROI_SHIFT, 32'h7);
    apb_write(CB_STYLE, 32'h0);
    expect_core_config(1'b1, 4'd7, 6'h00);
    wait_core_ready();

    enable = (group == 0) | (group == 1);
    shift = ((group == 0) | (group == 3)) ? 4'($urandom_range(6)) : 4'd7;
    style = ((group == 1) | (group == 3)) ? 6'($urandom_range(63, 1)) : 6'h00;
    expected_enable = enable;
    expected_shift = shift;
    expected_style = style;
    write_errors = 0;

    fork
      begin
        rst_n = 1'b0;
        #1;
        first_load_armed = 1'b1;
        enable_held_low = !enable;
        #(reset_ns - 1.0);
        rst_n = 1'b1;
        released = $realtime;
      end
      begin
        #(write_at);
        @(posedge pclk);
        #1;
        if ((group == 0) | (group == 3)) begin
          apb_write(ROI_SHIFT, 32'(shift));
          write_errors += int'(read_error);
        end
        if ((group == 1) | (group == 3)) begin
          apb_write(CB_STYLE, 32'(style));
          write_errors += int'(read_error);
        end
        if ((group == 2) | (group == 3)) begin
          apb_write(CTRL, 32'h0);
          write_errors += int'(read_error);
        end
        written = $realtime - 1.0;
      end
    join

    if (written >= released) begin
      fail($sformatf("bench: write ended %0t after the core reset", written - released));
    end
    if (write_errors != 0) begin
      fail("configuration write in core reset ended with an error");
    end
    expect_core_config(enable, shift, style);
    wait_core_ready();
    repeat (100) @(posedge clk);
    if (first_load_armed) begin
      fail("cfg_loaded never rose after the core reset");
    end
    first_load_armed = 1'b0;
    enable_held_low = 1'b0;
  endtask

  // A core-register read with a one-cycle rst_n pulse offset after the pclk
  // edge that starts its setup phase, with that edge phase after a clk edge.
  // The pulse before cleared the core, so the value before this pulse differs
  // from any value taken after it. Stages: 0 before the snapshot, 1 snapshot
  // taken and prdata not loaded, 2 prdata loaded.
  int  sweep_stages [3];
  int  sweep_outcomes [3];
  real sweep_latest_end;

  task automatic read_at_reset_pulse(input logic [11:0] address, input real offset, input real phase, input int slot);
    logic [31:0] old_value;
    int          stage;
    realtime     pulse_time;

    wait (cfg_loaded);
    wait_core_ready();
    if (address == BLOCK_COUNT) begin
      repeat (2 + slot % 3) begin
        @(posedge clk);
        manual_block <= 1'b1;
        @(posedge clk);
        manual_block <= 1'b0;
      end
      @(posedge clk);
      old_value = 32'(expected_blocks);
    end else begin
      @(posedge clk);
      events <= 3'(1 + slot % 7);
      @(posedge clk);
      events <= 3'b000;
      old_value = 32'(1 + slot % 7);
    end

    pclk_phase = phase;
    pclk_align = 1'b1;
    wait (!pclk_align);
    #1;
    fork
      apb_read(address);
      begin
        #(offset - 1.0);
        if ((u_regs.state == WAIT_ACK) & snap_ack) begin
          stage = 1;
        end else if (u_regs.state == WAIT_ACK) begin
          stage = 0;
        end else begin
          stage = (u_regs.state == REQUEST) ? 0 : 2;
        end
        rst_n = 1'b0;
        pulse_time = $realtime;
        #6.667;
        rst_n = 1'b1;
      end
    join
    sweep_stages[stage]++;

    if (read_error) begin
      sweep_outcomes[0]++;
      if (read_data != 0) begin
        fail($sformatf("read 0x%03h at %.1f ns, phase %.2f ns: PSLVERR with 0x%08h", address, offset, phase, read_data));
      end
    end else if (read_data == old_value) begin
      sweep_outcomes[1]++;
      if ($realtime - 1.0 - pulse_time > sweep_latest_end) begin
        sweep_latest_end = $realtime - 1.0 - pulse_time;
      end
    end else begin
      sweep_outcomes[2]++;
      fail($sformatf("read 0x%03h at %.1f ns, phase %.2f ns: 0x%08h taken after the core reset, 0x%08h before",
                     address, offset, phase, read_data, old_value));
    end
  endtask

  // Offsets 60 to 170 ns in 2 ns steps and phases over one pclk period in
  // 0.5 ns steps.
  task automatic sweep_reset_pulse(input logic [11:0] address, input real phase_start);
    sweep_stages = '{0, 0, 0};
    sweep_outcomes = '{0, 0, 0};
    sweep_latest_end = -1000.0;
    pclk_jitter = 1'b0;
    for (int step = 0; step <= 55; step++) begin
      for (int slot = 0; slot < 50; slot++) begin
        read_at_reset_pulse(address, 60.0 + 2.0 * step, phase_start + 0.5 * slot, slot);
      end
    end
    pclk_jitter = 1'b1;
    wait (cfg_loaded);
    wait_core_ready();

    $display("%0t read 0x%03h at a one-cycle core reset: stages %0d/%0d/%0d, PSLVERR %0d, old value %0d, post-reset value %0d, latest normal end %.1f ns after the pulse",
             $time, address, sweep_stages[0], sweep_stages[1], sweep_stages[2],
             sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2], sweep_latest_end);
    if ((sweep_stages[0] == 0) | (sweep_stages[1] == 0) | (sweep_stages[2] == 0)) begin
      fail("the sweep missed a stage of the read handshake");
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
    int seed;
    real reset_ns;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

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

    // configuration writes inside a core reset
    // Round 0 of each group is 400 ns of reset with the write starting 150 ns
    // in. The other rounds draw the length and start, and every write still
    // ends before the release.
    for (int group = 0; group < 4; group++) begin
      for (int round = 0; round < 6; round++) begin
        reset_ns = (round == 0) ? 400.0 : real'($urandom_range(700, 300));
        if (group == 3) begin
          reset_ns += 200.0;
        end
        write_in_core_reset(group, reset_ns,
                            (round == 0) ? 150.0 : real'($urandom_range(int'(reset_ns) - ((group == 3) ? 260 : 110), 60)));
      end
    end
    $display("%0t configuration writes in core reset checked", $time);

    // pending reads at a one-cycle core reset
    rst_n = 1'b0;
    wait_pclk(1);
    rst_n = 1'b1;
    sweep_reset_pulse(BLOCK_COUNT, real'((seed * 137) % 500) / 1000.0);
    sweep_reset_pulse(STATUS, real'((seed * 251) % 500) / 1000.0);
    $display("%0t pending reads at a one-cycle core reset checked", $time);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #40ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
