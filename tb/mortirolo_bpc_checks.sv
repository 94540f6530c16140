// Column fetches of every coding lane, checked at its lane SRAM against the block it holds.
// Only tb/mortirolo_bpc_checks_run.py compiles it, because the sign-off bench may not look
// inside the design.
module lane_fetch_check (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [8:0]  A_ADDR,
  input logic [63:0] A_DIN
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SP = 0;
  localparam int MR = 1;
  localparam int CU = 2;
  localparam int MAX_PASSES = 85;

  int lane;

  // blocks held in the two halves
  logic [63:0] words [2][256];
  int          loaded [2];
  int          shift [2];
  int          tile [2];
  bit          holds [2];
  int          fetches [2][$];

  initial begin
    string name;
    holds[0] = 1'b0;
    holds[1] = 1'b0;
    name = $sformatf("%m");
    lane = -1;
    for (int i = 0; i + 7 < name.len(); i++)
      if (name.substr(i, i + 6) == "g_lane[")
        lane = name.getc(i + 7) - "0";
  end

  // passes of the block under check
  int         pass_kind [MAX_PASSES];
  int         pass_plane [MAX_PASSES];
  bit [255:0] must [MAX_PASSES];
  bit [255:0] work [MAX_PASSES];
  bit [255:0] significant [MAX_PASSES];
  bit [255:0] quiet_start [MAX_PASSES];
  int         passes;
  int         width;

  string kind_name [3] = '{"SP", "MR", "CU"};

  function automatic void fail(string text);
    if (mortirolo_bpc_tb.finished) begin
      $display("ERROR [lane %0d] %s", lane, text);
      $display("BENCH FAIL");
    end else begin
      mortirolo_bpc_tb.report_error($sformatf("lane %0d: %s", lane, text));
    end
  endfunction

  // columns of a stripe that hold a bit of the rows
  function automatic bit [31:0] stripe_columns(bit [31:0] rows [32], int stripe);
    return rows[4 * stripe] | rows[4 * stripe + 1] | rows[4 * stripe + 2] | rows[4 * stripe + 3];
  endfunction

  function automatic bit [255:0] block_columns(bit [31:0] rows [32]);
    bit [255:0] columns;
    columns = '0;
    for (int k = 0; k < width / 4; k++)
      columns |= 256'(stripe_columns(rows, k)) << (k * width);
    return columns;
  endfunction

  // Significance of every coefficient through the passes, as the standard codes them
  function automatic void plan_passes(int half);
    int unsigned value [32][32];
    bit [31:0]   sig [32];
    bit [31:0]   coded [32];
    bit [31:0]   plane_bits [32];
    bit [31:0]   at_start [32];
    int          top;

    width = (loaded[half] == 64) ? 16 : 32;
    top = -1;
    for (int address = 0; address < width * width / 4; address++) begin
      for (int row = 0; row < 4; row++) begin
        logic [15:0] entry;
        int unsigned magnitude;
        entry = words[half][address][16 * row +: 16];
        magnitude = entry[13:0];
        if (entry[14])
          magnitude = magnitude << shift[half];
        value[4 * (address / width) + row][address % width] = magnitude;
        for (int b = 0; b < 29; b++)
          if (magnitude[b] && b > top)
            top = b;
      end
    end

    passes = 0;
    if (top < 0)
      return;
    for (int y = 0; y < 32; y++) begin
      sig[y] = '0;
      coded[y] = '0;
    end

    for (int plane = top; plane >= 0; plane--) begin
      for (int y = 0; y < width; y++) begin
        plane_bits[y] = '0;
        for (int x = 0; x < width; x++)
          plane_bits[y][x] = value[y][x][plane];
        coded[y] = '0;
        at_start[y] = sig[y];
      end

      for (int kind = (plane == top) ? CU : SP; kind <= CU; kind++) begin
        int i;
        i = passes;
        passes++;
        pass_kind[i] = kind;
        pass_plane[i] = plane;
        must[i] = '0;
        quiet_start[i] = ~block_columns(sig);

        case (kind)
          SP: begin
            for (int k = 0; k < width / 4; k++)
              for (int c = 0; c < width; c++)
                for (int y = 4 * k; y < 4 * k + 4; y++) begin
                  bit [31:0] around;
                  around = (sig[y] << 1) | (sig[y] >> 1);
                  if (y > 0)
                    around |= sig[y - 1] | (sig[y - 1] << 1) | (sig[y - 1] >> 1);
                  if (y < width - 1)
                    around |= sig[y + 1] | (sig[y + 1] << 1) | (sig[y + 1] >> 1);
                  if (!sig[y][c] && around[c]) begin
                    coded[y][c] = 1'b1;
                    must[i][k * width + c] = 1'b1;
                    sig[y][c] = plane_bits[y][c];
                  end
                end
          end
          MR: begin
            must[i] = block_columns(at_start);
          end
          default: begin
            bit [31:0] open [32];
            for (int y = 0; y < width; y++) begin
              open[y] = ~sig[y] & ~coded[y] & ((width == 32) ? 32'hffff_ffff : 32'h0000_ffff);
              sig[y] |= open[y] & plane_bits[y];
            end
            for (int y = width; y < 32; y++)
              open[y] = '0;
            must[i] = block_columns(open);
          end
        endcase

        significant[i] = block_columns(sig);
        work[i] = (kind == MR) ? significant[i] : must[i];
      end
    end
  endfunction

  // One pass taken from position start of the fetch list. A pass fetches every column that
  // it codes, in address order. Besides those it may fetch a significant column beside a
  // column that it codes, for the signs, and in SP an insignificant column beside or below
  // a column that it fetched. MR may fetch any column that holds a significant coefficient.
  // Returns the positions at which the pass may end and, when it cannot go further, why.
  function automatic void walk(int half, int i, int start, ref bit ends [int], output string reason);
    int         count;
    int         previous;
    bit         previous_work;
    bit         pending;
    bit [255:0] seen;
    bit [255:0] left;

    count = fetches[half].size();
    left = must[i];
    previous = -1;
    previous_work = 1'b0;
    pending = 1'b0;
    seen = '0;
    reason = "";
    if (left == '0)
      ends[start] = 1'b1;

    for (int j = start; j < count; j++) begin
      int  column;
      int  stripe;
      int  position;
      bit  beside;
      bit  below;
      bit  is_work;

      column = fetches[half][j];
      if (column <= previous) begin
        reason = "order";
        break;
      end
      if (left != '0 && (left & ((256'd1 << column) - 256'd1)) != '0) begin
        for (int m = 0; m < 256; m++)
          if (left[m]) begin
            reason = $sformatf("column %0d (stripe %0d, column %0d) not fetched", m, m / width, m % width);
            break;
          end
        break;
      end
      left[column] = 1'b0;
      stripe = column / width;
      position = column % width;
      beside = (previous == column - 1) && (position != 0);

      // The scan cannot know yet what significance a fetched column gains in SP.
      below = 1'b0;
      if (stripe > 0)
        for (int d = -1; d <= 1; d++)
          if (position + d >= 0 && position + d < width && seen[column - width + d])
            below = 1'b1;
      is_work = work[i][column]
                || (pass_kind[i] == SP && quiet_start[i][column] && (beside || below));

      if (pending && !(beside && is_work)) begin
        reason = $sformatf("column %0d (stripe %0d, column %0d) fetched with nothing to code beside it",
                           previous, previous / width, previous % width);
        break;
      end
      pending = 1'b0;
      if (!is_work && !(significant[i][column] && beside && previous_work)) begin
        if (significant[i][column] && pass_kind[i] != MR) begin
          pending = 1'b1;
        end else begin
          reason = $sformatf("column %0d (stripe %0d, column %0d) fetched with nothing to code",
                             column, stripe, position);
          break;
        end
      end
      seen[column] = 1'b1;
      previous = column;
      previous_work = is_work;
      if (left == '0 && !pending)
        ends[j + 1] = 1'b1;
    end
  endfunction

  // Splits the fetch list into the block's passes in order. More than one split can fit
  // up to a point, so every position at which the next pass may start is kept.
  function automatic void check_block(int half);
    int    count;
    bit    reach [int];
    bit    next [int];
    string reason;
    int    failed_start;

    plan_passes(half);
    count = fetches[half].size();
    if (passes == 0) begin
      if (count != 0)
        fail($sformatf("block of tile %0d in half %0d has no passes but %0d column fetches",
                       tile[half], half, count));
      return;
    end

    reach[0] = 1'b1;
    for (int i = 0; i < passes; i++) begin
      next.delete();
      failed_start = -1;
      foreach (reach[start]) begin
        walk(half, i, start, next, reason);
        failed_start = start;
      end
      if (next.num() == 0) begin
        fail($sformatf("block of tile %0d in half %0d, %s pass of plane %0d (pass %0d of %0d) from fetch %0d of %0d (column %0d): %s",
                       tile[half], half, kind_name[pass_kind[i]], pass_plane[i], i, passes, failed_start,
                       count, (failed_start < count) ? fetches[half][failed_start] : -1, reason));
        return;
      end
      reach = next;
    end
    if (!reach.exists(count))
      fail($sformatf("block of tile %0d in half %0d: %0d column fetches after its last pass",
                     tile[half], half, count));
  endfunction

  // SRAM port
  always @(posedge A_CLK) begin
    if (mortirolo_bpc_tb.checks_on && mortirolo_bpc_tb.rst_n && A_MEN === 1'b1) begin
      int half;
      int address;
      half = A_ADDR[8];
      address = A_ADDR[7:0];
      if (A_WEN === 1'b1) begin
        if (address == 0) begin
          int beat;
          if (holds[half])
            check_block(half);

          // The lane SRAM does not hold the shift. The block's first word is written
          // while the bench offers the block's first beats, so the beat gives the tile.
          beat = (mortirolo_bpc_tb.coef_position > 0) ? mortirolo_bpc_tb.coef_position - 1 : 0;
          holds[half] = 1'b1;
          loaded[half] = 0;
          tile[half] = mortirolo_bpc_tb.beat_tile[beat];
          shift[half] = mortirolo_bpc_tb.tile_shift[tile[half]];
          fetches[half].delete();
        end
        if (holds[half]) begin
          words[half][address] = A_DIN;
          loaded[half]++;
        end
      end else if (A_REN === 1'b1 && holds[half]) begin
        fetches[half].push_back(address);
      end
    end
  end

  // A core reset drops the blocks in the lane.
  always @(negedge mortirolo_bpc_tb.rst_n) begin
    holds[0] = 1'b0;
    holds[1] = 1'b0;
  end

  // The last blocks are checked at the end of a run that passed.
  final begin
    if (mortirolo_bpc_tb.errors == 0)
      for (int half = 0; half < 2; half++)
        if (holds[half])
          check_block(half);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist lane_fetch_check u_fetch_check (.*);
