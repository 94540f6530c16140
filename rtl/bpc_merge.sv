// Output merger. Each lane's words land in a two-entry input buffer, a
// round-robin arbiter moves one word a cycle from the buffers into a skid
// buffer, and the skid buffer drives cs_* from flops. It also reports each
// block whose last word has left, and each tile whose 19 blocks have left.
module bpc_merge
  import bpc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [NUM_LANES-1:0]       lane_valid,
  output logic [NUM_LANES-1:0]       lane_ready,
  input  logic [NUM_LANES-1:0][1:0]  lane_kind,
  input  logic [NUM_LANES-1:0][31:0] lane_data,
  input  logic [NUM_LANES-1:0][5:0]  lane_block,
  input  logic [NUM_LANES-1:0]       lane_last,

  output logic [31:0]                cs_data,
  output logic [1:0]                 cs_kind,
  output logic [5:0]                 cs_block,
  output logic                       cs_last,
  output logic                       cs_valid,
  input  logic                       cs_ready,

  output logic                       done_valid,
  output logic                       done_tile,
  output logic                       block_done,
  output logic                       tile_done
);

  localparam int LANE_BITS = (NUM_LANES > 1) ? $clog2(NUM_LANES) : 1;
  localparam int BLOCKS_PER_TILE = 19;

  typedef struct packed {
    logic       last;
    logic [5:0] block;
    logic [1:0] kind;
    logic [31:0] data;
  } word_t;

  // lane input buffers
  // lane_ready is a flop, so it is raised only when the buffer will still
  // have a free entry after this cycle's push and pop.
  word_t [NUM_LANES-1:0]       head;
  logic  [NUM_LANES-1:0][1:0]  count;
  logic  [NUM_LANES-1:0]       head_valid;
  logic  [NUM_LANES-1:0]       grant;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_input
    word_t incoming;
    logic  push;
    logic  pop;
    logic [1:0] count_next;
    logic  head_load;
    logic  tail_load;
    logic  head_clk;
    logic  tail_clk;
    word_t head_q;
    word_t tail_q;

    assign incoming = '{last: lane_last[lane], block: lane_block[lane], kind: lane_kind[lane], data: lane_data[lane]};
    assign push = lane_valid[lane] & lane_ready[lane];
    assign pop = grant[lane];
    assign head_valid[lane] = (count[lane] != 2'd0);

    always_comb begin
      count_next = count[lane];
      if (push & !pop) begin
        count_next = count[lane] + 2'd1;
      end else if (pop & !push) begin
        count_next = count[lane] - 2'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[lane] <= '0;
        lane_ready[lane] <= 1'b0;
      end else begin
        count[lane] <= count_next;
        lane_ready[lane] <= (count_next != 2'd2);
      end
    end

    // One clock gate over each entry. The head opens on a grant or on a push
    // into an empty buffer, the tail on a push behind a held word.
    assign head_load = pop | (push & (count[lane] == 2'd0));
    assign tail_load = push & (count[lane] != 2'd0);

    bpc_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    bpc_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (tail_load),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q <= '0;
      end else if (pop) begin
        if (count[lane] == 2'd2) begin
          head_q <= tail_q;
        end else if (push) begin
          head_q <= incoming;
        end
      end else if (push && count[lane] == 2'd0) begin
        head_q <= incoming;
      end
    end

    always_ff @(posedge tail_clk or negedge rst_n) begin
      if (!rst_n) begin
        tail_q <= '0;
      end else if (pop) begin
        if (push & (count[lane] == 2'd2)) begin
          tail_q <= incoming;
        end
      end else if (push && count[lane] != 2'd0) begin
        tail_q <= incoming;
      end
    end

    assign head[lane] = head_q;
  end

  // round-robin choice
  logic [LANE_BITS-1:0] last_lane;
  logic [LANE_BITS-1:0] next_lane;
  logic                 skid_valid;
  logic                 take;
  word_t                chosen;

  always_comb begin
    grant = '0;
    next_lane = last_lane;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (head_valid[lane]) begin
        grant = NUM_LANES'(1) << lane;
        next_lane = LANE_BITS'(lane);
      end
    end
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (head_valid[lane] && (lane > int'(last_lane))) begin
        grant = NUM_LANES'(1) << lane;
        next_lane = LANE_BITS'(lane);
      end
    end
    if (skid_valid) begin
      grant = '0;
    end
  end

  always_comb begin
    chosen = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      chosen = chosen | (head[lane] & {$bits(word_t){grant[lane]}});
    end
  end

  assign take = |grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= LANE_BITS'(NUM_LANES - 1);
    end else if (take) begin
      last_lane <= next_lane;
    end
  end

  // skid buffer and cs_* flops
  // cs_ready enables only the cs_* flops and the two valid bits, which sit
  // at the north pins. The arbiter sees the registered skid_valid.
  word_t skid;
  logic  out_free;
  logic  word_open;
  logic  word_clk;
  logic  skid_clk;

  assign out_free = cs_ready | !cs_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      cs_valid <= skid_valid | take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // The word's gate opens whenever a word waits, whatever cs_ready does, so
  // the late port stays off the gate's enable and only reaches the flops.
  assign word_open = skid_valid | take;

  bpc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_open),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      {cs_last, cs_block, cs_kind, cs_data} <= '0;
    end else if (out_free) begin
      if (skid_valid) begin
        {cs_last, cs_block, cs_kind, cs_data} <= skid;
      end else if (take) begin
        {cs_last, cs_block, cs_kind, cs_data} <= chosen;
      end
    end
  end

  // The skid register is empty whenever the arbiter takes a word, so it may
  // load every taken word. That keeps cs_ready off its 41 enables.
  bpc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid <= '0;
    end else if (take) begin
      skid <= chosen;
    end
  end

  // block and tile completion
  logic [1:0][4:0] tile_blocks;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_tile <= 1'b0;
      tile_done <= 1'b0;
      tile_blocks <= '0;
    end else begin
      done_valid <= cs_valid & cs_ready & cs_last;
      done_tile <= cs_block[5];
      tile_done <= 1'b0;
      if (done_valid) begin
        if (tile_blocks[done_tile] == 5'(BLOCKS_PER_TILE - 1)) begin
          tile_blocks[done_tile] <= '0;
          tile_done <= 1'b1;
        end else begin
          tile_blocks[done_tile] <= tile_blocks[done_tile] + 5'd1;
        end
      end
    end
  end

  assign block_done = done_valid;

endmodule
