// Unit testbench of the mask propagator, read back through the scaler's port.
`timescale 1ns/1ps

module bpc_mask_prop_tb;

  localparam int TILE = 128;
  localparam int BEATS = 2048;
  localparam int WORDS = 512;
  localparam int MAX_TILES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // a falling edge, so that the asynchronous resets run
  initial #1 rst_n = 1'b0;
  logic enable = 1'b0;

  always #4.166 clk = ~clk;

  logic [7:0]      mask_data;
  logic            mask_last;
  logic            mask_valid;
  logic            mask_ready;
  logic [1:0][7:0] lines_done;
  logic            rd_valid;
  logic            rd_ready;
  logic            rd_buf;
  logic [8:0]      rd_addr;
  logic            rd_data_valid;
  logic [31:0]     rd_data;
  logic            release_valid;
  logic            release_buf;
  logic            scaler_wake;
  logic            frame_error;

  bpc_mask_prop dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .enable        (enable),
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
    .scaler_wake   (scaler_wake),
    .frame_error   (frame_error)
  );

  // stimulus and expected images
  logic [8:0]  beats [MAX_TILES * BEATS];
  logic [31:0] image [MAX_TILES * WORDS];
  logic [31:0] model_image [MAX_TILES * WORDS];
  int          depends [WORDS];
  int          tiles;
  int          gap;
  int          seed;
  int          errors = 0;
  bit          use_model_image = 0;
  bit          inject_errors = 0;
  int          expected_frame_errors = 0;
  int          seen_frame_errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t: %s", $time, text);
    end
  endtask

  // one dimension of the support rule: {H[n/2-1:0], L[n/2-1:0]}
  function automatic void split(input bit x [], output bit low [], output bit high []);
    int n = x.size();
    low = new[n / 2];
    high = new[n / 2];
    for (int j = 0; j < n / 2; j++) begin
      low[j] = x[2*j] | x[2*j+1] | (j > 0 ? x[2*j-1] : 1'b0);
      high[j] = low[j] | (2*j+2 < n ? x[2*j+2] : 1'b0) | (2*j+3 < n ? x[2*j+3] : 1'b0);
    end
  endfunction

  typedef bit plane_t [][];

  function automatic plane_t new_plane(input int n);
    plane_t p;
    p = new[n];
    foreach (p[i]) p[i] = new[n];
    return p;
  endfunction

  // LL, HL, LH, HH of one level from an n x n plane
  function automatic void level(input plane_t in, output plane_t ll, output plane_t hl,
                                output plane_t lh, output plane_t hh);
    int n = in.size();
    plane_t low = new_plane(n);
    plane_t high = new_plane(n);
    bit line [];
    bit a [];
    bit b [];
    ll = new_plane(n / 2);
    hl = new_plane(n / 2);
    lh = new_plane(n / 2);
    hh = new_plane(n / 2);
    for (int y = 0; y < n; y++) begin
      line = new[n];
      for (int x = 0; x < n; x++) line[x] = in[y][x];
      split(line, a, b);
      for (int x = 0; x < n / 2; x++) begin
        low[y][x] = a[x];
        high[y][x] = b[x];
      end
    end
    for (int x = 0; x < n / 2; x++) begin
      line = new[n];
      for (int y = 0; y < n; y++) line[y] = low[y][x];
      split(line, a, b);
      for (int y = 0; y < n / 2; y++) begin
        ll[y][x] = a[y];
        lh[y][x] = b[y];
      end
      for (int y = 0; y < n; y++) line[y] = high[y][x];
      split(line, a, b);
      for (int y = 0; y < n / 2; y++) begin
        hl[y][x] = a[y];
        hh[y][x] = b[y];
      end
    end
  endfunction

  function automatic logic [31:0] row_word(input plane_t p, input int y, input int x0, input int width);
    logic [31:0] w = '0;
    for (int i = 0; i < width; i++) w[i] = p[y][x0 + i];
    return w;
  endfunction

  // the 512 mask SRAM words of one tile
  task automatic make_image(input int t);
    plane_t pixels = new_plane(TILE);
    plane_t ll1, hl1, lh1, hh1, ll2, hl2, lh2, hh2, ll3, hl3, lh3, hh3;
    for (int k = 0; k < BEATS; k++) begin
      for (int i = 0; i < 8; i++) begin
        pixels[k / 16][8 * (k % 16) + i] = beats[t * BEATS + k][i];
      end
    end
    level(pixels, ll1, hl1, lh1, hh1);
    level(ll1, ll2, hl2, lh2, hh2);
    level(ll2, ll3, hl3, lh3, hh3);
    for (int y = 0; y < 64; y++) begin
      for (int h = 0; h < 2; h++) begin
        image[t * WORDS + 2*y + h] = row_word(hl1, y, 32 * h, 32);
        image[t * WORDS + 128 + 2*y + h] = row_word(lh1, y, 32 * h, 32);
        image[t * WORDS + 256 + 2*y + h] = row_word(hh1, y, 32 * h, 32);
      end
    end
    for (int y = 0; y < 32; y++) begin
      image[t * WORDS + 384 + y] = row_word(hl2, y, 0, 32);
      image[t * WORDS + 416 + y] = row_word(lh2, y, 0, 32);
      image[t * WORDS + 448 + y] = row_word(hh2, y, 0, 32);
    end
    for (int y = 0; y < 16; y++) begin
      image[t * WORDS + 480 + y] = (row_word(hl3, y, 0, 16) << 16) | row_word(ll3, y, 0, 16);
      image[t * WORDS + 496 + y] = (row_word(hh3, y, 0, 16) << 16) | row_word(lh3, y, 0, 16);
    end
  endtask

  // last pixel line that each word depends on
  function automatic int low_line(input int row, input int lvl);
    int last = 2 * row + 1;
    for (int l = lvl - 1; l > 0; l--) last = 2 * last + 1;
    return last;
  endfunction

  function automatic int high_line(input int row, input int lvl);
    int rows = TILE >> lvl;
    int last = (2 * row + 3 < 2 * rows) ? 2 * row + 3 : 2 * rows - 1;
    for (int l = lvl - 1; l > 0; l--) last = 2 * last + 1;
    return last;
  endfunction

  initial begin
    for (int y = 0; y < 64; y++) begin
      for (int h = 0; h < 2; h++) begin
        depends[2*y + h] = low_line(y, 1);
        depends[128 + 2*y + h] = high_line(y, 1);
        depends[256 + 2*y + h] = high_line(y, 1);
      end
    end
    for (int y = 0; y < 32; y++) begin
      depends[384 + y] = low_line(y, 2);
      depends[416 + y] = high_line(y, 2);
      depends[448 + y] = high_line(y, 2);
    end
    for (int y = 0; y < 16; y++) begin
      depends[480 + y] = low_line(y, 3);
      depends[496 + y] = high_line(y, 3);
    end
  end

  // random tiles: empty, full, sparse pixels, rectangles, discs, edge
  // pixels, and a band that stops just above the bottom rows of level 3
  task automatic random_tile(input int t);
    int kind = (t < 7) ? t : $urandom_range(2, 6);
    int cx = $urandom_range(0, 127);
    int cy = $urandom_range(0, 127);
    int r = $urandom_range(3, 60);
    int x1 = $urandom_range(0, 127);
    int y1 = $urandom_range(0, 127);
    for (int k = 0; k < BEATS; k++) begin
      logic [7:0] d = '0;
      for (int i = 0; i < 8; i++) begin
        int x = 8 * (k % 16) + i;
        int y = k / 16;
        case (kind)
          0: d[i] = 1'b0;
          1: d[i] = 1'b1;
          2: d[i] = ($urandom_range(0, 99) < 2);
          3: d[i] = (x >= (cx < x1 ? cx : x1)) && (x <= (cx < x1 ? x1 : cx))
                 && (y >= (cy < y1 ? cy : y1)) && (y <= (cy < y1 ? y1 : cy));
          4: d[i] = ((x - cx) * (x - cx) + (y - cy) * (y - cy) <= r * r);
          5: d[i] = ((x == 0 || x == 127 || y == 0 || y == 127) && $urandom_range(0, 9) == 0)
                 || (x == 63 && y == 64) || (x == 64 && y == 63);
          default: d[i] = (y >= (t == 6 ? 100 : y1 % 116)) && (y < (t == 6 ? 112 : y1 % 116 + 12))
                        && (x >= cx % 64);
        endcase
      end
      beats[t * BEATS + k] = {(k == BEATS - 1), d};
    end
  endtask

  initial begin
    string case_dir;
    string image_file;

    // +case=DIR reads DIR/mask.hex, and +image=FILE the model's words for it;
    // without a case the tiles are drawn at random (+tiles=N)
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("gap=%d", gap)) gap = 20;
    inject_errors = $test$plusargs("errors");
    if ($value$plusargs("case=%s", case_dir)) begin
      int fd;
      int count = 0;
      string line;
      fd = $fopen({case_dir, "/mask.hex"}, "r");
      if (fd == 0) begin
        $display("BENCH FAIL cannot open %s/mask.hex", case_dir);
        $finish;
      end
      while (!$feof(fd)) begin
        logic [8:0] value;
        if ($fgets(line, fd) == 0) break;
        if (line.len() < 2 || line.substr(0, 1) == "//") continue;
        if ($sscanf(line, "%h", value) == 1) begin
          beats[count] = value;
          count++;
        end
      end
      $fclose(fd);
      tiles = count / BEATS;
      if (tiles == 0 || tiles > MAX_TILES || count % BEATS != 0) begin
        $display("BENCH FAIL %s/mask.hex holds %0d beats", case_dir, count);
        $finish;
      end
      if ($value$plusargs("image=%s", image_file)) begin
        $readmemh(image_file, model_image);
        use_model_image = 1;
      end
    end else begin
      if (!$value$plusargs("tiles=%d", tiles)) tiles = 10;
      for (int t = 0; t < tiles; t++) random_tile(t);
    end
    for (int t = 0; t < tiles; t++) begin
      make_image(t);
      if (use_model_image) begin
        for (int w = 0; w < WORDS; w++) begin
          if (model_image[t * WORDS + w] !== image[t * WORDS + w]) begin
            fail($sformatf("tile %0d word %0d: bench model %h, reference model %h",
                           t, w, image[t * WORDS + w], model_image[t * WORDS + w]));
          end
        end
      end
    end
    if (inject_errors) begin
      // tile 1 ends one beat early in its flags, tile 2 has a stray last
      if (tiles > 1) begin
        beats[BEATS + BEATS - 2][8] = 1'b1;
        beats[BEATS + BEATS - 1][8] = 1'b0;
      end
      if (tiles > 2) begin
        beats[2 * BEATS + 700][8] = 1'b1;
      end
    end
    for (int k = 0; k < tiles * BEATS; k++) begin
      if (beats[k][8] != (k % BEATS == BEATS - 1)) expected_frame_errors++;
    end
  end

  // mask source
  int sent = 0;
  bit source_hold = 0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= 0;
    end else if (mask_valid && mask_ready) begin
      sent <= sent + 1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else if (!mask_valid || mask_ready) begin
      int next;
      next = sent + ((mask_valid && mask_ready) ? 1 : 0);
      if (next < tiles * BEATS && !source_hold && $urandom_range(0, 99) >= gap) begin
        mask_valid <= 1'b1;
        mask_data <= beats[next][7:0];
        mask_last <= beats[next][8];
      end else begin
        mask_valid <= 1'b0;
      end
    end
  end

  // the scaler's side: read every word once its lines are in, then release
  int          read_tile = 0;
  int          next_word = 0;
  int          order [WORDS];
  int          pending [$];
  int          returned = 0;
  int          read_pause = 0;

  initial begin
    // words in the order in which they become readable
    int n = 0;
    for (int line = 0; line < TILE; line++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (depends[w] == line) begin
          order[n] = w;
          n++;
        end
      end
    end
  end

  always @(posedge clk) begin
    release_valid <= 1'b0;
    if (!rst_n) begin
      rd_valid <= 1'b0;
      read_tile <= 0;
      next_word <= 0;
      returned <= 0;
      pending.delete();
    end else begin
      if (rd_valid && rd_ready) begin
        pending.push_back(order[next_word - 1]);
      end
      // the reader also pauses now and then, so that it falls behind and
      // its reads meet the writes of the tile being received
      if (read_pause > 0) begin
        read_pause <= read_pause - 1;
      end else if ($urandom_range(0, 999) < 3) begin
        read_pause <= $urandom_range(50, 600);
      end
      if (!rd_valid || rd_ready) begin
        if (read_tile < tiles && next_word < WORDS && read_pause == 0
            && lines_done[read_tile % 2] > depends[order[next_word]]
            && $urandom_range(0, 99) >= gap) begin
          rd_valid <= 1'b1;
          rd_buf <= 1'(read_tile % 2);
          rd_addr <= 9'(order[next_word]);
          next_word <= next_word + 1;
        end else begin
          rd_valid <= 1'b0;
        end
      end
      if (rd_data_valid) begin
        int w;
        if (pending.size() == 0) begin
          fail("read data without a request");
        end else begin
          w = pending.pop_front();
          if (rd_data !== image[read_tile * WORDS + w]) begin
            fail($sformatf("tile %0d word %0d: read %h, expected %h",
                           read_tile, w, rd_data, image[read_tile * WORDS + w]));
          end
          returned <= returned + 1;
        end
      end
      if (returned == WORDS && !rd_valid && pending.size() == 0) begin
        if (lines_done[read_tile % 2] != 8'd128) begin
          fail($sformatf("tile %0d read whole but lines_done is %0d", read_tile, lines_done[read_tile % 2]));
        end
        release_valid <= 1'b1;
        release_buf <= 1'(read_tile % 2);
        read_tile <= read_tile + 1;
        next_word <= 0;
        returned <= 0;
      end
    end
  end

  // checks on every cycle
  int tiles_started;
  int idle_with_room;
  logic [1:0][7:0] lines_before;
  logic            enable_before;

  always @(posedge clk) begin
    if (!rst_n) begin
      tiles_started = 0;
      idle_with_room = 0;
      seen_frame_errors = 0;
      if (mask_ready) fail("mask_ready high in reset");
      if (lines_done != '0 || rd_data_valid || frame_error) fail("outputs not cleared in reset");
    end else begin
      if (frame_error) seen_frame_errors++;
      if (mask_valid && mask_ready && sent % BEATS == 0) begin
        tiles_started++;
        if (tiles_started > read_tile + 2) begin
          fail($sformatf("tile %0d taken while both buffers are held", tiles_started - 1));
        end
      end
      if (mask_ready && !enable && !enable_before) begin
        fail("mask_ready high while disabled");
      end
      if (!mask_ready && enable && mask_valid && (sent % BEATS != 0 || sent / BEATS < read_tile + 2)) begin
        idle_with_room++;
        if (idle_with_room == 4) fail("mask_ready low with room for the tile");
      end else begin
        idle_with_room = 0;
      end
      for (int b = 0; b < 2; b++) begin
        if (lines_done[b] < lines_before[b] && !(release_valid && release_buf == 1'(b))
            && lines_done[b] != 0) begin
          fail($sformatf("lines_done[%0d] fell from %0d to %0d", b, lines_before[b], lines_done[b]));
        end
        if (lines_done[b] > 8'd128) fail("lines_done above 128");
      end
    end
    lines_before = lines_done;
    enable_before = enable;
  end

  // enable dropped for a while in the middle of the run
  int reset_at;

  initial begin
    int cycles = 0;
    mask_valid = 1'b0;
    rd_valid = 1'b0;
    release_valid = 1'b0;
    repeat (5) @(posedge clk);
    if (mask_ready) fail("mask_ready high before enable");
    rst_n = 1'b1;
    repeat (10) @(posedge clk);
    if (mask_ready) fail("mask_ready high before enable");
    enable = 1'b1;
    @(posedge clk);
    while (sent < BEATS + 500 && sent < tiles * BEATS) @(posedge clk);
    enable = 1'b0;
    repeat (2) @(posedge clk);
    begin
      int frozen;
      frozen = sent;
      repeat (50) @(posedge clk);
      if (sent != frozen) fail("beats taken while disabled");
    end
    enable = 1'b1;

    // a core reset in the middle of a tile, after which the stream starts over
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      wait (sent >= reset_at);
      repeat ($urandom_range(0, 20)) @(posedge clk);
      #2;
      rst_n = 1'b0;
      repeat (3) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      $display("core reset at mask beat %0d", reset_at);
    end

    while (read_tile < tiles && cycles < 400000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (20) @(posedge clk);
    if (read_tile != tiles) fail($sformatf("only %0d of %0d tiles read", read_tile, tiles));
    if (seen_frame_errors != expected_frame_errors) begin
      fail($sformatf("%0d frame errors, expected %0d", seen_frame_errors, expected_frame_errors));
    end
    $display("tiles %0d, words checked %0d, frame errors %0d", tiles, read_tile * WORDS, seen_frame_errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
