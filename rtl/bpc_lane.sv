// Coding lane. It holds two code-blocks in its SRAM, codes them in dispatch order pass by
// pass, and packs its MQ coder's bytes into words for the merger. We chose a
// coefficient-serial context unit over a column-per-cycle one: the scan fetches only the
// stripe columns that the pass can code and their significant neighbours, and the context
// unit codes up to two coefficients, a whole refinement column or a run-length group a cycle.
// That gives more than one decision a cycle wherever signs and refinement bits come, which
// refills the decision FIFO after each pass turnaround and keeps the MQ coder busy.
module bpc_lane
  import bpc_pkg::*;
(
  input  logic        clk,
  input  logic        sram_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        claim_valid,
  input  logic        claim_half,

  input  logic        ld_valid,
  input  logic        ld_half,
  input  logic [7:0]  ld_addr,
  input  logic [63:0] ld_data,

  input  logic        dsp_valid,
  input  logic        dsp_half,
  input  desc_t       dsp_desc,

  output logic [1:0]  half_free,
  output logic        active,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [1:0]  out_kind,
  output logic [31:0] out_data,
  output logic [5:0]  out_block,
  output logic        out_last
);

  localparam logic [1:0] PASS_SP = 2'd0;
  localparam logic [1:0] PASS_MR = 2'd1;
  localparam logic [1:0] PASS_CU = 2'd2;
  localparam int QUEUE_DEPTH = 6;

  // input registers
  logic        claim_q;
  logic        claim_half_q;
  logic        ld_valid_q;
  logic        ld_half_q;
  logic [7:0]  ld_addr_q;
  logic [63:0] ld_data_q;
  logic        dsp_valid_q;
  logic        dsp_half_q;
  logic [4:0]  dsp_desc_index;
  logic        dsp_desc_tile;
  logic [3:0]  dsp_desc_shift;
  logic [5:0]  dsp_desc_style;
  logic [4:0]  dsp_desc_top;
  logic        dsp_desc_coded;
  logic        dsp_desc_small;

  // Block loads and dispatches come a few hundred cycles apart, so their data registers
  // and the descriptors sit behind two gates of their own.
  logic load_clk;
  logic desc_clk;

  bpc_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (ld_valid || ld_valid_q),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  bpc_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (dsp_valid || dsp_valid_q),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_q <= 1'b0;
      claim_half_q <= 1'b0;
      ld_valid_q <= 1'b0;
      dsp_valid_q <= 1'b0;
    end else begin
      claim_q <= claim_valid;
      claim_half_q <= claim_half;
      ld_valid_q <= ld_valid;
      dsp_valid_q <= dsp_valid;
    end
  end

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      ld_half_q <= 1'b0;
      ld_addr_q <= '0;
      ld_data_q <= '0;
    end else if (ld_valid) begin
      ld_half_q <= ld_half;
      ld_addr_q <= ld_addr;
      ld_data_q <= ld_data;
    end
  end

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_half_q <= 1'b0;
      dsp_desc_index <= '0;
      dsp_desc_tile <= 1'b0;
      dsp_desc_shift <= '0;
      dsp_desc_style <= '0;
      dsp_desc_top <= '0;
      dsp_desc_coded <= 1'b0;
      dsp_desc_small <= 1'b0;
    end else if (dsp_valid) begin
      dsp_half_q <= dsp_half;
      {dsp_desc_index, dsp_desc_tile, dsp_desc_shift, dsp_desc_style, dsp_desc_top,
       dsp_desc_coded, dsp_desc_small} <= dsp_desc;
    end
  end

  // descriptors of both halves and the dispatch order
  logic [1:0][4:0] half_desc_index;
  logic [1:0]      half_desc_tile;
  logic [1:0][3:0] half_desc_shift;
  logic [1:0][5:0] half_desc_style;
  logic [1:0][4:0] half_desc_top;
  logic [1:0]      half_desc_coded;
  logic [1:0]      half_desc_small;
  logic [1:0]      order;
  logic [1:0]      order_count;
  logic            order_pop;
  logic            free_half;

  always_ff @(posedge desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_desc_index <= '0;
      half_desc_tile <= '0;
      half_desc_shift <= '0;
      half_desc_style <= '0;
      half_desc_top <= '0;
      half_desc_coded <= '0;
      half_desc_small <= '0;
    end else if (dsp_valid_q) begin
      half_desc_index[dsp_half_q] <= dsp_desc_index;
      half_desc_tile[dsp_half_q] <= dsp_desc_tile;
      half_desc_shift[dsp_half_q] <= dsp_desc_shift;
      half_desc_style[dsp_half_q] <= dsp_desc_style;
      half_desc_top[dsp_half_q] <= dsp_desc_top;
      half_desc_coded[dsp_half_q] <= dsp_desc_coded;
      half_desc_small[dsp_half_q] <= dsp_desc_small;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order <= '0;
      order_count <= '0;
    end else begin
      case ({dsp_valid_q, order_pop})
        2'b10: begin
          order[order_count[0]] <= dsp_half_q;
          order_count <= order_count + 2'd1;
        end
        2'b01: begin
          order[0] <= order[1];
          order_count <= order_count - 2'd1;
        end
        2'b11: begin
          order[0] <= (order_count == 2'd1) ? dsp_half_q : order[1];
          order[1] <= dsp_half_q;
        end
        default: begin
        end
      endcase
    end
  end

  // the block being coded
  logic       code_half;
  logic [4:0] code_desc_index;
  logic       code_desc_tile;
  logic [3:0] code_desc_shift;
  logic [5:0] code_desc_style;
  logic [4:0] code_desc_top;
  logic       code_desc_coded;
  logic       code_desc_small;
  logic [1:0] orient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_free <= 2'b11;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (claim_q && claim_half_q == 1'(half)) begin
          half_free[half] <= 1'b0;
        end else if (free_half && code_half == 1'(half)) begin
          half_free[half] <= 1'b1;
        end
      end
    end
  end

  // LL and LH share a zero-coding table, HL swaps it, HH has its own
  always_comb begin
    case (code_desc_index)
      5'd0, 5'd1, 5'd2, 5'd3, 5'd12, 5'd16: orient = 2'd1;
      5'd8, 5'd9, 5'd10, 5'd11, 5'd14, 5'd18: orient = 2'd2;
      default: orient = 2'd0;
    endcase
  end

  // pass control
  typedef enum logic [2:0] {
    CTRL_IDLE,
    CTRL_HEADER,
    CTRL_START,
    CTRL_SETUP,
    CTRL_RUN,
    CTRL_TAIL,
    CTRL_NEXT
  } ctrl_t;

  ctrl_t      ctrl;
  logic [1:0] pass_kind;
  logic [4:0] plane;
  logic       first_plane;
  logic       last_pass;
  logic       clear_summary;
  logic       reload_cleanup;
  logic       scan_start;
  logic       header_valid;
  logic       header_ready;
  logic [31:0] header_data;
  logic       tag_push;
  logic       start_request;
  logic       start_done;
  logic       tail_request;
  logic       tail_done;
  logic       drained;

  logic       scan_running;
  logic       fetch_empty;
  logic [2:0] queue_count;
  logic       coder_idle;

  assign last_pass = (pass_kind == PASS_CU) && (plane == 5'd0);
  assign drained = !scan_running && fetch_empty && (queue_count == 3'd0) && coder_idle;
  assign header_valid = (ctrl == CTRL_HEADER);
  assign tag_push = header_valid && header_ready && code_desc_coded;
  assign start_request = (ctrl == CTRL_START);
  assign tail_request = (ctrl == CTRL_TAIL);
  assign order_pop = (header_valid && header_ready && !code_desc_coded)
                     || ((ctrl == CTRL_NEXT) && last_pass);
  assign free_half = order_pop;

  always_comb begin
    logic [6:0] passes;
    logic [4:0] zero_planes;
    passes = code_desc_coded ? (7'(code_desc_top) * 7'd3 + 7'd1) : 7'd0;
    zero_planes = code_desc_coded ? (5'd28 - code_desc_top) : 5'd29;
    header_data = {2'b00, code_desc_style, 4'h0, code_desc_shift, 3'b000, zero_planes,
                   code_desc_small, passes};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= CTRL_IDLE;
      code_half <= 1'b0;
      code_desc_index <= '0;
      code_desc_tile <= 1'b0;
      code_desc_shift <= '0;
      code_desc_style <= '0;
      code_desc_top <= '0;
      code_desc_coded <= 1'b0;
      code_desc_small <= 1'b0;
      pass_kind <= PASS_CU;
      plane <= '0;
      first_plane <= 1'b0;
      clear_summary <= 1'b0;
      reload_cleanup <= 1'b0;
      scan_start <= 1'b0;
    end else begin
      clear_summary <= 1'b0;
      reload_cleanup <= 1'b0;
      scan_start <= 1'b0;
      case (ctrl)
        CTRL_IDLE: begin
          if (order_count != 2'd0) begin
            code_half <= order[0];
            code_desc_index <= half_desc_index[order[0]];
            code_desc_tile <= half_desc_tile[order[0]];
            code_desc_shift <= half_desc_shift[order[0]];
            code_desc_style <= half_desc_style[order[0]];
            code_desc_top <= half_desc_top[order[0]];
            code_desc_coded <= half_desc_coded[order[0]];
            code_desc_small <= half_desc_small[order[0]];
            ctrl <= CTRL_HEADER;
          end
        end
        CTRL_HEADER: begin
          if (header_ready) begin
            if (code_desc_coded) begin
              clear_summary <= 1'b1;
              pass_kind <= PASS_CU;
              plane <= code_desc_top;
              first_plane <= 1'b1;
              ctrl <= CTRL_START;
            end else begin
              ctrl <= CTRL_IDLE;
            end
          end
        end
        CTRL_START: begin
          if (start_done) begin
            ctrl <= CTRL_SETUP;
          end
        end
        CTRL_SETUP: begin
          scan_start <= 1'b1;
          ctrl <= CTRL_RUN;
        end
        CTRL_RUN: begin
          if (drained && !scan_start) begin
            ctrl <= CTRL_TAIL;
          end
        end
        CTRL_TAIL: begin
          if (tail_done) begin
            ctrl <= CTRL_NEXT;
          end
        end
        default: begin
          if (last_pass) begin
            ctrl <= CTRL_IDLE;
          end else begin
            case (pass_kind)
              PASS_CU: begin
                pass_kind <= PASS_SP;
                plane <= plane - 5'd1;
                first_plane <= 1'b0;
                reload_cleanup <= 1'b1;
              end
              PASS_SP: begin
                pass_kind <= PASS_MR;
              end
              default: begin
                pass_kind <= PASS_CU;
              end
            endcase
            ctrl <= CTRL_SETUP;
          end
        end
      endcase
    end
  end

  // bit masks of the plane for background and ROI magnitudes
  logic [13:0] bg_above;
  logic [13:0] bg_above_next;
  logic [13:0] bg_bit;
  logic [13:0] roi_above;
  logic [13:0] roi_above_next;
  logic [13:0] roi_bit;
  logic [13:0][5:0] coded_position;

  always_comb begin
    for (int position = 0; position < 14; position++) begin
      coded_position[position] = 6'(position) + 6'(code_desc_shift);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bg_above <= '0;
      bg_above_next <= '0;
      bg_bit <= '0;
      roi_above <= '0;
      roi_above_next <= '0;
      roi_bit <= '0;
    end else begin
      for (int position = 0; position < 14; position++) begin
        bg_above[position] <= (6'(position) > 6'(plane));
        bg_above_next[position] <= (6'(position) > 6'(plane) + 6'd1);
        bg_bit[position] <= (6'(position) == 6'(plane));
        roi_above[position] <= (coded_position[position] > 6'(plane));
        roi_above_next[position] <= (coded_position[position] > 6'(plane) + 6'd1);
        roi_bit[position] <= (coded_position[position] == 6'(plane));
      end
    end
  end

  // column scan and summaries
  logic        scan_advance;
  logic [2:0]  scan_stripe;
  logic [31:0] scan_none_sig;
  logic [31:0] scan_all_sig;
  logic [31:0] scan_cleanup;
  logic [31:0] scan_above_sig;
  logic [31:0] scan_below_sig;
  logic        scan_next;
  logic        issue;
  logic [7:0]  issue_index;
  logic [8:0]  scan_position;
  logic        gain_valid;
  logic [7:0]  gain_index;
  logic        gain;

  logic        update_valid;
  logic [7:0]  update_index;
  logic [3:0]  update_sig;
  logic [3:0]  update_sign;
  logic        update_rows;
  logic        update_cleanup;
  logic        update_cleanup_value;
  logic [2:0]  look_above_sig;
  logic        look_above_sign;
  logic [2:0]  look_below_sig;
  logic        look_below_sign;

  logic        fetch1_valid;
  logic [7:0]  fetch1_index;
  logic        fetch2_valid;
  logic [7:0]  fetch2_index;
  logic        fetch3_valid;
  logic [7:0]  fetch3_index;

  // Loads own the SRAM port in their cycle. The scan also stops while the column queue
  // could not take every fetch already in flight.
  assign scan_advance = !ld_valid_q
                        && (3'(queue_count) + 3'(fetch1_valid) + 3'(fetch2_valid)
                            + 3'(fetch3_valid) < 3'(QUEUE_DEPTH));
  assign fetch_empty = !fetch1_valid && !fetch2_valid && !fetch3_valid;

  bpc_lane_scan u_scan (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (scan_start),
    .pass_kind   (pass_kind),
    .small_block (code_desc_small),
    .advance     (scan_advance),
    .none_sig    (scan_none_sig),
    .all_sig     (scan_all_sig),
    .cleanup     (scan_cleanup),
    .above_sig   (scan_above_sig),
    .below_sig   (scan_below_sig),
    .stripe      (scan_stripe),
    .gain_valid  (gain_valid),
    .gain_index  (gain_index),
    .gain        (gain),
    .done_valid  (update_valid),
    .done_index  (update_index),
    .next_stripe (scan_next),
    .issue       (issue),
    .issue_index (issue_index),
    .running     (scan_running),
    .position    (scan_position)
  );

  bpc_lane_summary u_summary (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .clear                (clear_summary),
    .reload_cleanup       (reload_cleanup),
    .update_valid         (update_valid),
    .update_stripe        (update_index[7:5]),
    .update_col           (update_index[4:0]),
    .update_sig           (update_sig),
    .update_sign          (update_sign),
    .update_rows          (update_rows),
    .update_cleanup       (update_cleanup),
    .update_cleanup_value (update_cleanup_value),
    .scan_start           (scan_start),
    .scan_next            (scan_next),
    .scan_stripe          (scan_stripe),
    .scan_none_sig        (scan_none_sig),
    .scan_all_sig         (scan_all_sig),
    .scan_cleanup         (scan_cleanup),
    .scan_above_sig       (scan_above_sig),
    .scan_below_sig       (scan_below_sig),
    .look_stripe          (fetch3_index[7:5]),
    .look_col             (fetch3_index[4:0]),
    .look_above_sig       (look_above_sig),
    .look_above_sign      (look_above_sign),
    .look_below_sig       (look_below_sig),
    .look_below_sign      (look_below_sign)
  );

  // SRAM ports, each driven from its own registers
  logic        mem_req;
  logic        mem_write;
  logic [8:0]  mem_addr;
  logic [63:0] mem_wdata;
  logic [63:0] mem_rdata;
  logic        state_read;
  logic [7:0]  state_read_addr;
  logic [15:0] state_rdata;
  logic        state_write;
  logic [7:0]  state_write_addr;
  logic [15:0] state_wdata;
  logic [7:0]  issue_addr;

  assign issue_addr = code_desc_small ? {2'b00, issue_index[6:5], issue_index[3:0]} : issue_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
      mem_write <= 1'b0;
      mem_addr <= '0;
      state_read <= 1'b0;
      state_read_addr <= '0;
    end else begin
      mem_req <= ld_valid_q || issue;
      mem_write <= ld_valid_q;
      if (ld_valid_q) begin
        mem_addr <= {ld_half_q, ld_addr_q};
      end else if (issue) begin
        mem_addr <= {code_half, issue_addr};
      end
      state_read <= issue;
      if (issue) begin
        state_read_addr <= issue_index;
      end
    end
  end

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata <= '0;
    end else if (ld_valid_q) begin
      mem_wdata <= ld_data_q;
    end
  end

  bpc_sram_1p512x64 u_block_sram (
    .clk   (sram_clk),
    .req   (mem_req),
    .write (mem_write),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (mem_rdata)
  );

  bpc_sram_2p256x16 u_state_sram (
    .clk        (clk),
    .write      (state_write),
    .write_addr (state_write_addr),
    .wdata      (state_wdata),
    .read       (state_read),
    .read_addr  (state_read_addr),
    .rdata      (state_rdata)
  );

  // fetch pipeline: request, SRAM access, data register straight from the macro outputs
  logic [63:0] word_q;
  logic [15:0] state_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch1_valid <= 1'b0;
      fetch1_index <= '0;
      fetch2_valid <= 1'b0;
      fetch2_index <= '0;
      fetch3_valid <= 1'b0;
      fetch3_index <= '0;
      word_q <= '0;
      state_q <= '0;
    end else begin
      fetch1_valid <= issue;
      if (issue) begin
        fetch1_index <= issue_index;
      end
      fetch2_valid <= fetch1_valid;
      fetch2_index <= fetch1_index;
      fetch3_valid <= fetch2_valid;
      fetch3_index <= fetch2_index;
      word_q <= mem_rdata;
      state_q <= state_rdata;
    end
  end

  // plane bits of the fetched column
  logic [3:0] column_sig_start;
  logic [3:0] column_sig_pass;
  logic [3:0] column_bit;
  logic [3:0] column_first_refine;
  logic [3:0] column_sign;
  logic [3:0] column_visited;
  logic       column_quiet;

  bpc_lane_column u_column (
    .word           (word_q),
    .state          (state_q),
    .plane          (plane),
    .pass_kind      (pass_kind),
    .use_state      ((pass_kind != PASS_SP) && !first_plane),
    .bg_above       (bg_above),
    .bg_above_next  (bg_above_next),
    .bg_bit         (bg_bit),
    .roi_above      (roi_above),
    .roi_above_next (roi_above_next),
    .roi_bit        (roi_bit),
    .sig_start      (column_sig_start),
    .sig_pass       (column_sig_pass),
    .plane_bit      (column_bit),
    .first_refine   (column_first_refine),
    .sign           (column_sign),
    .visited        (column_visited),
    .quiet          (column_quiet),
    .gain           (gain)
  );

  assign gain_valid = fetch3_valid;
  assign gain_index = fetch3_index;

  // column queue entry
  typedef struct packed {
    logic [7:0] index;
    logic [3:0] sig_start;
    logic [3:0] sig_pass;
    logic [3:0] plane_bit;
    logic [3:0] first_refine;
    logic [3:0] sign;
    logic [3:0] visited;
    logic       quiet;
    logic       adjacent;
    logic [2:0] above_sig;
    logic       above_sign;
    logic [2:0] below_sig;
    logic       below_sign;
  } column_t;

  // A column is adjacent when the column fetched before it in this pass is its left
  // neighbour. The context unit consumes columns in fetch order, so the flag tells it
  // whether its left and right registers hold real neighbours.
  logic       fetched_valid;
  logic [7:0] fetched_index;
  logic       column_adjacent;

  assign column_adjacent = fetched_valid && (fetch3_index[4:0] != 5'd0)
                           && (fetch3_index == fetched_index + 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
      fetched_index <= '0;
    end else if (scan_start) begin
      fetched_valid <= 1'b0;
    end else if (fetch3_valid) begin
      fetched_valid <= 1'b1;
      fetched_index <= fetch3_index;
    end
  end

  // Column queue. Its read pointers are one-hot, so the head and the entry behind it are
  // a plain AND-OR of the entries.
  column_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0] queue_pop;
  column_t    head;
  column_t    second;
  logic [2:0] queue_write;
  logic       incoming_taken;
  logic [QUEUE_DEPTH-1:0] head_slot;
  logic [QUEUE_DEPTH-1:0] second_slot;

  always_comb begin
    head = '0;
    second = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      head = head | (queue[slot] & {$bits(column_t){head_slot[slot]}});
      second = second | (queue[slot] & {$bits(column_t){second_slot[slot]}});
    end
  end

  // The last completed column, registered. Queued columns take its bottom row from here,
  // and the context unit forwards it and the completion of its own cycle.
  logic       completed_valid;
  logic [7:0] completed_index;
  logic       completed_sig;
  logic       completed_sign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed_valid <= 1'b0;
      completed_index <= '0;
      completed_sig <= 1'b0;
      completed_sign <= 1'b0;
    end else begin
      completed_valid <= update_valid && update_rows;
      if (update_valid) begin
        completed_index <= update_index;
        completed_sig <= update_sig[3];
        completed_sign <= update_sign[3];
      end
    end
  end

  // Each queue slot has a gate that opens while the slot holds a column and in the cycle a
  // fetched column can be written into it. Free slots see no clock, and their stale rows
  // above are replaced whole when the next column is written.
  logic [QUEUE_DEPTH-1:0] slot_held;
  logic [QUEUE_DEPTH-1:0] slot_load;
  logic [QUEUE_DEPTH-1:0] slot_clk;

  always_comb begin
    for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
      slot_held[slot] = 1'b0;
      for (int age = 0; age < QUEUE_DEPTH; age++) begin
        if (3'(age) < queue_count && head_slot[(slot - age + QUEUE_DEPTH) % QUEUE_DEPTH]) begin
          slot_held[slot] = 1'b1;
        end
      end
    end
  end

  // A queued column keeps its row above current: only columns of the stripe above,
  // fetched before it, can complete while it waits.
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue_slot
    assign slot_load[slot] = slot_held[slot] || (fetch3_valid && queue_write == 3'(slot));

    bpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    column_t column_q;

    always_ff @(posedge slot_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        column_q <= '0;
      end else begin
        for (int offset = 0; offset < 3; offset++) begin
          if (completed_valid && completed_sig
              && completed_index[7:5] + 3'd1 == column_q.index[7:5]
              && 6'(completed_index[4:0]) + 6'd1 == 6'(column_q.index[4:0]) + 6'(offset)) begin
            column_q.above_sig[offset] <= 1'b1;
            if (offset == 1) begin
              column_q.above_sign <= completed_sign;
            end
          end
        end
        if (fetch3_valid && !incoming_taken && queue_write == 3'(slot)) begin
          column_q <= '{index: fetch3_index, sig_start: column_sig_start,
                        sig_pass: column_sig_pass, plane_bit: column_bit,
                        first_refine: column_first_refine, sign: column_sign,
                        visited: column_visited, quiet: column_quiet,
                        adjacent: column_adjacent, above_sig: look_above_sig,
                        above_sign: look_above_sign, below_sig: look_below_sig,
                        below_sign: look_below_sign};
        end
      end
    end

    assign queue[slot] = column_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_count <= '0;
      head_slot <= QUEUE_DEPTH'(1);
      second_slot <= QUEUE_DEPTH'(2);
    end else begin
      if (fetch3_valid && !incoming_taken) begin
        queue_write <= (queue_write == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write + 3'd1;
      end
      if (queue_pop == 2'd1) begin
        head_slot <= {head_slot[QUEUE_DEPTH-2:0], head_slot[QUEUE_DEPTH-1]};
        second_slot <= {second_slot[QUEUE_DEPTH-2:0], second_slot[QUEUE_DEPTH-1]};
      end else if (queue_pop == 2'd2) begin
        head_slot <= {head_slot[QUEUE_DEPTH-3:0], head_slot[QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
        second_slot <= {second_slot[QUEUE_DEPTH-3:0], second_slot[QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
      end
      queue_count <= queue_count + 3'(fetch3_valid && !incoming_taken) - 3'(queue_pop);
    end
  end

  // context unit and decision FIFO
  logic            space4;
  logic [3:0]      push_mask;
  logic [3:0][1:0] push_kind;
  logic [3:0][4:0] push_ctx;
  logic [3:0]      push_bit;
  logic            push_reset_ctx;

  bpc_lane_coder u_coder (
    .clk                  (clk),
    .rst_n                (rst_n),
    .pass_kind            (pass_kind),
    .first_plane          (first_plane),
    .last_pass            (last_pass),
    .plane                (plane),
    .orient               (orient),
    .small_block          (code_desc_small),
    .style_reset          (code_desc_style[1]),
    .style_segment        (code_desc_style[5]),
    .start_request        (start_request),
    .start_done           (start_done),
    .tail_request         (tail_request),
    .tail_done            (tail_done),
    .idle                 (coder_idle),
    .head_valid           (queue_count != 3'd0),
    .head_index           (head.index),
    .head_sig_start       (head.sig_start),
    .head_sig_pass        (head.sig_pass),
    .head_bit             (head.plane_bit),
    .head_first_refine    (head.first_refine),
    .head_sign            (head.sign),
    .head_visited         (head.visited),
    .head_quiet           (head.quiet),
    .head_adjacent        (head.adjacent),
    .second_valid         (queue_count >= 3'd2),
    .second_index         (second.index),
    .second_sig_start     (second.sig_start),
    .second_sig_pass      (second.sig_pass),
    .second_bit           (second.plane_bit),
    .second_first_refine  (second.first_refine),
    .second_sign          (second.sign),
    .second_visited       (second.visited),
    .second_quiet         (second.quiet),
    .second_adjacent      (second.adjacent),
    .queue_pop            (queue_pop),
    .fetch_empty          (fetch_empty),
    .scan_running         (scan_running),
    .scan_position        (scan_position),
    .incoming_valid       (fetch3_valid),
    .incoming_index       (fetch3_index),
    .incoming_sig_start   (column_sig_start),
    .incoming_sig_pass    (column_sig_pass),
    .incoming_bit         (column_bit),
    .incoming_first_refine (column_first_refine),
    .incoming_sign        (column_sign),
    .incoming_visited     (column_visited),
    .incoming_quiet       (column_quiet),
    .incoming_adjacent    (column_adjacent),
    .incoming_above_sig   (look_above_sig),
    .incoming_above_sign  (look_above_sign),
    .incoming_below_sig   (look_below_sig),
    .incoming_below_sign  (look_below_sign),
    .incoming_taken       (incoming_taken),
    .head_above_sig       (head.above_sig),
    .head_above_sign      (head.above_sign),
    .head_below_sig       (head.below_sig),
    .head_below_sign      (head.below_sign),
    .second_above_sig     (second.above_sig),
    .second_above_sign    (second.above_sign),
    .second_below_sig     (second.below_sig),
    .second_below_sign    (second.below_sign),
    .completed_valid      (completed_valid),
    .completed_index      (completed_index),
    .completed_sig        (completed_sig),
    .completed_sign       (completed_sign),
    .update_valid         (update_valid),
    .update_index         (update_index),
    .update_sig           (update_sig),
    .update_sign          (update_sign),
    .update_rows          (update_rows),
    .update_cleanup       (update_cleanup),
    .update_cleanup_value (update_cleanup_value),
    .state_write          (state_write),
    .state_addr           (state_write_addr),
    .state_wdata          (state_wdata),
    .space4               (space4),
    .push_mask            (push_mask),
    .push_kind            (push_kind),
    .push_ctx             (push_ctx),
    .push_bit             (push_bit),
    .push_reset_ctx       (push_reset_ctx)
  );

  logic       op_valid;
  logic       op_ready;
  logic [1:0] op_kind;
  logic [4:0] op_ctx;
  logic       op_bit;
  logic       op_reset_ctx;
  logic       ops_waiting;

  bpc_lane_op_fifo #(
    .DEPTH (16)
  ) u_op_fifo (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .push_mask      (push_mask),
    .push_kind      (push_kind),
    .push_ctx       (push_ctx),
    .push_bit       (push_bit),
    .push_reset_ctx (push_reset_ctx),
    .space4         (space4),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_kind        (op_kind),
    .op_ctx         (op_ctx),
    .op_bit         (op_bit),
    .op_reset_ctx   (op_reset_ctx),
    .not_empty      (ops_waiting)
  );

  // MQ coder and output words
  logic        coder_ready;
  logic [1:0]  byte_count;
  logic [15:0] byte_data;
  logic        len_valid;
  logic [15:0] len_value;
  logic        len_final;
  logic        mq_busy;
  logic        output_busy;

  bpc_mq_coder u_mq (
    .clk          (clk),
    .rst_n        (rst_n),
    .out_ready    (coder_ready),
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
    .busy         (mq_busy)
  );

  bpc_lane_output u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .header_valid (header_valid),
    .header_ready (header_ready),
    .header_data  (header_data),
    .header_block ({code_desc_tile, code_desc_index}),
    .header_last  (!code_desc_coded),
    .tag_push     (tag_push),
    .tag_block    ({code_desc_tile, code_desc_index}),
    .coder_ready  (coder_ready),
    .byte_count   (byte_count),
    .byte_data    (byte_data),
    .len_valid    (len_valid),
    .len_value    (len_value),
    .len_final    (len_final),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_kind     (out_kind),
    .out_data     (out_data),
    .out_block    (out_block),
    .out_last     (out_last),
    .busy         (output_busy)
  );

  // Held work, for the clock gate. The inputs of this cycle count too: the gate opens for
  // them alone, and their registers, and a load's SRAM write, need the next clock edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= claim_valid || ld_valid || dsp_valid || claim_q || ld_valid_q || dsp_valid_q
                || mem_req || (half_free != 2'b11) || (order_count != 2'd0) || (ctrl != CTRL_IDLE)
                || ops_waiting || mq_busy || output_busy;
    end
  end

endmodule
