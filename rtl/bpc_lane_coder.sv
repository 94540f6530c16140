// Context unit. It holds the column being coded between its left neighbour (as coded in
// this pass) and its right neighbour (the next fetched column, as at the pass start). Each
// cycle it codes up to two coefficients in the significance and cleanup passes, or the
// whole column in refinement, or a run-length group with its position and sign, and sends
// up to four ops to the decision FIFO.
module bpc_lane_coder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [1:0]  pass_kind,
  input  logic        first_plane,
  input  logic        last_pass,
  input  logic [4:0]  plane,
  input  logic [1:0]  orient,
  input  logic        small_block,
  input  logic        style_reset,
  input  logic        style_segment,

  input  logic        start_request,
  output logic        start_done,
  input  logic        tail_request,
  output logic        tail_done,
  output logic        idle,

  // next fetched column
  input  logic        head_valid,
  input  logic [7:0]  head_index,
  input  logic [3:0]  head_sig_start,
  input  logic [3:0]  head_sig_pass,
  input  logic [3:0]  head_bit,
  input  logic [3:0]  head_first_refine,
  input  logic [3:0]  head_sign,
  input  logic [3:0]  head_visited,
  input  logic        head_quiet,
  input  logic        head_adjacent,
  input  logic        second_valid,
  input  logic [7:0]  second_index,
  input  logic [3:0]  second_sig_start,
  input  logic [3:0]  second_sig_pass,
  input  logic [3:0]  second_bit,
  input  logic [3:0]  second_first_refine,
  input  logic [3:0]  second_sign,
  input  logic [3:0]  second_visited,
  input  logic        second_quiet,
  input  logic        second_adjacent,
  output logic [1:0]  queue_pop,

  // where the scan is
  input  logic        fetch_empty,
  input  logic        scan_running,
  input  logic [8:0]  scan_position,

  // column entering the queue, taken straight into the right register when the queue and
  // that register are empty
  input  logic        incoming_valid,
  input  logic [7:0]  incoming_index,
  input  logic [3:0]  incoming_sig_start,
  input  logic [3:0]  incoming_sig_pass,
  input  logic [3:0]  incoming_bit,
  input  logic [3:0]  incoming_first_refine,
  input  logic [3:0]  incoming_sign,
  input  logic [3:0]  incoming_visited,
  input  logic        incoming_quiet,
  input  logic        incoming_adjacent,
  input  logic [2:0]  incoming_above_sig,
  input  logic        incoming_above_sign,
  input  logic [2:0]  incoming_below_sig,
  input  logic        incoming_below_sign,
  output logic        incoming_taken,

  // rows above and below the queued columns
  input  logic [2:0]  head_above_sig,
  input  logic        head_above_sign,
  input  logic [2:0]  head_below_sig,
  input  logic        head_below_sign,
  input  logic [2:0]  second_above_sig,
  input  logic        second_above_sign,
  input  logic [2:0]  second_below_sig,
  input  logic        second_below_sign,

  // bottom row of the column completed in the cycle before
  input  logic        completed_valid,
  input  logic [7:0]  completed_index,
  input  logic        completed_sig,
  input  logic        completed_sign,

  // column done
  output logic        update_valid,
  output logic [7:0]  update_index,
  output logic [3:0]  update_sig,
  output logic [3:0]  update_sign,
  output logic        update_rows,
  output logic        update_cleanup,
  output logic        update_cleanup_value,

  output logic        state_write,
  output logic [7:0]  state_addr,
  output logic [15:0] state_wdata,

  // decision FIFO
  input  logic        space4,
  output logic [3:0]  push_mask,
  output logic [3:0][1:0] push_kind,
  output logic [3:0][4:0] push_ctx,
  output logic [3:0]  push_bit,
  output logic        push_reset_ctx
);

  localparam logic [1:0] PASS_SP = 2'd0;
  localparam logic [1:0] PASS_MR = 2'd1;
  localparam logic [1:0] PASS_CU = 2'd2;

  localparam logic [1:0] OP_PASS_END = 2'd1;
  localparam logic [1:0] OP_BLOCK_END = 2'd2;
  localparam logic [1:0] OP_START = 2'd3;

  localparam logic [4:0] CTX_RUN = 5'd17;
  localparam logic [4:0] CTX_UNIFORM = 5'd18;

  function automatic logic [3:0] zero_coding_label(input logic [1:0] band,
                                                   input logic [1:0] h_sum,
                                                   input logic [1:0] v_sum,
                                                   input logic [2:0] d_sum);
    logic [1:0] h;
    logic [1:0] v;
    logic [2:0] hv;
    h = (band == 2'd1) ? v_sum : h_sum;
    v = (band == 2'd1) ? h_sum : v_sum;
    hv = 3'(h_sum) + 3'(v_sum);
    if (band == 2'd2) begin
      if (d_sum >= 3'd3) return 4'd8;
      if (d_sum == 3'd2) return (hv != 3'd0) ? 4'd7 : 4'd6;
      if (d_sum == 3'd1) return (hv >= 3'd2) ? 4'd5 : ((hv == 3'd1) ? 4'd4 : 4'd3);
      return (hv >= 3'd2) ? 4'd2 : 4'(hv);
    end
    if (h == 2'd2) return 4'd8;
    if (h == 2'd1) begin
      if (v != 2'd0) return 4'd7;
      return (d_sum != 3'd0) ? 4'd6 : 4'd5;
    end
    if (v == 2'd2) return 4'd4;
    if (v == 2'd1) return 4'd3;
    if (d_sum >= 3'd2) return 4'd2;
    return 4'(d_sum);
  endfunction

  // column under coding
  logic       cur_valid;
  logic [7:0] cur_index;
  logic [3:0] cur_sig;
  logic [3:0] cur_sign;
  logic [3:0] cur_bit;
  logic [3:0] cur_first_refine;
  logic [3:0] cur_sig_start;
  logic [3:0] cur_visited;
  logic       cur_adjacent;
  logic [2:0] cursor;
  logic [2:0] above_sig;
  logic       above_sign;

  // The row below the stripe reaches every context and the run-length test from these two
  // registers only, so that the vertically causal mode can force them to zero in metal.
  logic [2:0] below_sig;
  logic       below_sign;

  // Column behind the current one, its right neighbour when adjacent. It is held here so
  // that the coding step starts from flops, and it is refilled from the column queue.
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

  logic    right_valid;
  column_t right;

  // column coded just before
  logic       last_valid;
  logic [3:0] last_sig;
  logic [3:0] last_sign;

  logic [4:0] cur_col;
  logic       right_edge;
  logic       left_near;
  logic       right_near;
  logic       right_known;
  logic [3:0] left_sig;
  logic [3:0] left_sign;
  logic [3:0] right_sig;
  logic [3:0] right_sign;

  assign cur_col = cur_index[4:0];
  assign right_edge = small_block ? (cur_col == 5'd15) : (cur_col == 5'd31);
  assign left_near = last_valid && cur_adjacent;
  assign right_near = right_valid && right.adjacent;
  assign right_known = right_edge || right_valid
                       || (!head_valid && fetch_empty
                           && (!scan_running || scan_position > 9'(cur_index) + 9'd1));
  assign left_sig = left_near ? last_sig : 4'h0;
  assign left_sign = left_near ? last_sign : 4'h0;
  assign right_sig = right_near ? right.sig_pass : 4'h0;
  assign right_sign = right_near ? right.sign : 4'h0;

  function automatic logic [5:0] sign_context(input logic west_sig, input logic west_sign,
                                              input logic east_sig, input logic east_sign,
                                              input logic north_sig, input logic north_sign,
                                              input logic south_sig, input logic south_sign);
    logic horizontal_plus;
    logic horizontal_minus;
    logic vertical_plus;
    logic vertical_minus;
    logic flip;
    logic [4:0] label;
    horizontal_plus = (west_sig && !west_sign && !(east_sig && east_sign))
            || (east_sig && !east_sign && !(west_sig && west_sign));
    horizontal_minus = (west_sig && west_sign && !(east_sig && !east_sign))
            || (east_sig && east_sign && !(west_sig && !west_sign));
    vertical_plus = (north_sig && !north_sign && !(south_sig && south_sign))
            || (south_sig && !south_sign && !(north_sig && north_sign));
    vertical_minus = (north_sig && north_sign && !(south_sig && !south_sign))
            || (south_sig && south_sign && !(north_sig && !north_sign));
    flip = horizontal_minus || (!horizontal_plus && vertical_minus);
    if (!horizontal_plus && !horizontal_minus) begin
      label = (vertical_plus || vertical_minus) ? 5'd10 : 5'd9;
    end else if (!vertical_plus && !vertical_minus) begin
      label = 5'd12;
    end else if ((horizontal_plus && vertical_plus) || (horizontal_minus && vertical_minus)) begin
      label = 5'd13;
    end else begin
      label = 5'd11;
    end
    return {label, flip};
  endfunction

  // Neighbourhood of each row, and again as it is once the row above has turned
  // significant, for the second coefficient coded in the same cycle.
  logic [3:0]      near_any;
  logic [3:0][3:0] zc_ctx;
  logic [3:0][4:0] sc_ctx;
  logic [3:0]      sc_bit;
  logic [3:0][3:0] zc_ctx_up;
  logic [3:0][4:0] sc_ctx_up;
  logic [3:0]      sc_bit_up;
  logic [3:0][4:0] mr_ctx;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      logic up_sig;
      logic up_sign;
      logic down_sig;
      logic down_sign;
      logic up_left;
      logic up_right;
      logic down_left;
      logic down_right;
      logic [1:0] h_sum;
      logic [1:0] v_sum;
      logic [2:0] d_sum;
      logic [5:0] sign_normal;
      logic [5:0] sign_up;

      if (row == 0) begin
        up_sig = above_sig[1];
        up_sign = above_sign;
        up_left = above_sig[0];
        up_right = above_sig[2];
      end else begin
        up_sig = cur_sig[row - 1];
        up_sign = cur_sign[row - 1];
        up_left = left_sig[row - 1];
        up_right = right_sig[row - 1];
      end
      if (row == 3) begin
        down_sig = below_sig[1];
        down_sign = below_sign;
        down_left = below_sig[0];
        down_right = below_sig[2];
      end else begin
        down_sig = cur_sig[row + 1];
        down_sign = cur_sign[row + 1];
        down_left = left_sig[row + 1];
        down_right = right_sig[row + 1];
      end

      h_sum = 2'(left_sig[row]) + 2'(right_sig[row]);
      v_sum = 2'(up_sig) + 2'(down_sig);
      d_sum = 3'(up_left) + 3'(up_right) + 3'(down_left) + 3'(down_right);
      near_any[row] = (h_sum != 2'd0) || (v_sum != 2'd0) || (d_sum != 3'd0);
      zc_ctx[row] = zero_coding_label(orient, h_sum, v_sum, d_sum);
      zc_ctx_up[row] = zero_coding_label(orient, h_sum, 2'd1 + 2'(down_sig), d_sum);

      sign_normal = sign_context(left_sig[row], left_sign[row], right_sig[row], right_sign[row],
                                 up_sig, up_sign, down_sig, down_sign);
      sign_up = sign_context(left_sig[row], left_sign[row], right_sig[row], right_sign[row],
                             1'b1, up_sign, down_sig, down_sign);
      sc_ctx[row] = sign_normal[5:1];
      sc_bit[row] = cur_sign[row] ^ sign_normal[0];
      sc_ctx_up[row] = sign_up[5:1];
      sc_bit_up[row] = cur_sign[row] ^ sign_up[0];

      if (!cur_first_refine[row]) begin
        mr_ctx[row] = 5'd16;
      end else begin
        mr_ctx[row] = near_any[row] ? 5'd15 : 5'd14;
      end
    end
  end

  // Rows to code, up to two coefficients a cycle. The second pick is formed for each
  // possible first row in parallel and then selected, to keep the two picks out of series.
  logic [3:0]      from_cursor;
  logic [3:0]      eligible;
  logic            run_mode;
  logic            found;
  logic [1:0]      row_sel;
  logic [3:0]      found_after;
  logic [3:0][1:0] row_after;
  logic [3:0]      more_after;
  logic [3:0][3:0] zc_after;
  logic [3:0][4:0] sc_after;
  logic [3:0]      sc_bit_after;
  logic            found_second;
  logic [1:0]      row_second;
  logic            more;
  logic            run_hit;
  logic [1:0]      run_row;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      from_cursor[row] = (3'(row) >= cursor);
    end
    if (pass_kind == PASS_SP) begin
      eligible = ~cur_sig & near_any & from_cursor;
    end else begin
      eligible = ~cur_sig & ~cur_visited & from_cursor;
    end
    run_mode = (pass_kind == PASS_CU) && (cursor == 3'd0) && (cur_sig == 4'h0)
               && (cur_visited == 4'h0) && (near_any == 4'h0);

    found = 1'b0;
    row_sel = 2'd0;
    for (int row = 3; row >= 0; row--) begin
      if (eligible[row]) begin
        found = 1'b1;
        row_sel = 2'(row);
      end
    end

    // In the significance pass the row under a coded one becomes codable when that row
    // turns significant.
    for (int first = 0; first < 4; first++) begin
      logic [3:0] candidates;
      logic [1:0] second;
      for (int row = 0; row < 4; row++) begin
        if (row <= first) begin
          candidates[row] = 1'b0;
        end else if (pass_kind == PASS_SP && row == first + 1) begin
          candidates[row] = !cur_sig[row] && (near_any[row] || cur_bit[first]);
        end else begin
          candidates[row] = eligible[row];
        end
      end
      found_after[first] = 1'b0;
      second = 2'd0;
      for (int row = 3; row >= 0; row--) begin
        if (candidates[row]) begin
          found_after[first] = 1'b1;
          second = 2'(row);
        end
      end
      row_after[first] = second;

      more_after[first] = 1'b0;
      for (int row = 1; row < 4; row++) begin
        if (row > int'(second)) begin
          if (pass_kind == PASS_SP && row == int'(second) + 1) begin
            more_after[first] = more_after[first]
                                || (!cur_sig[row] && (near_any[row] || cur_bit[second]));
          end else begin
            more_after[first] = more_after[first] || eligible[row];
          end
        end
      end
      more_after[first] = more_after[first] && found_after[first];

      if (first < 3 && int'(second) == first + 1 && cur_bit[first]) begin
        zc_after[first] = zc_ctx_up[second];
        sc_after[first] = sc_ctx_up[second];
        sc_bit_after[first] = sc_bit_up[second];
      end else begin
        zc_after[first] = zc_ctx[second];
        sc_after[first] = sc_ctx[second];
        sc_bit_after[first] = sc_bit[second];
      end
    end

    found_second = found_after[row_sel];
    row_second = row_after[row_sel];
    more = more_after[row_sel];

    run_hit = 1'b0;
    run_row = 2'd0;
    for (int row = 3; row >= 0; row--) begin
      if (cur_bit[row]) begin
        run_hit = 1'b1;
        run_row = 2'(row);
      end
    end
  end

  // One step of the column. The ops go to fixed slots (first coefficient and its sign,
  // second coefficient and its sign) with a mask, and the FIFO packs them.
  logic       go;
  logic       column_done;
  logic [3:0] sig_next;
  logic [3:0] visited_next;
  logic [2:0] cursor_next;
  logic [3:0] step_mask;
  logic [3:0][1:0] step_kind;
  logic [3:0][4:0] step_ctx;
  logic [3:0] step_bit;

  assign go = cur_valid && right_known && space4 && !start_request && !tail_request;

  always_comb begin
    sig_next = cur_sig;
    visited_next = cur_visited;
    cursor_next = cursor;
    column_done = 1'b0;
    step_mask = 4'h0;
    step_kind = '0;
    step_ctx = '0;
    step_bit = '0;

    if (pass_kind == PASS_MR) begin
      for (int row = 0; row < 4; row++) begin
        step_ctx[row] = mr_ctx[row];
        step_bit[row] = cur_bit[row];
      end
      step_mask = cur_sig_start;
      column_done = 1'b1;
    end else if (run_mode) begin
      step_ctx[0] = CTX_RUN;
      step_bit[0] = run_hit;
      step_ctx[1] = CTX_UNIFORM;
      step_bit[1] = run_row[1];
      step_ctx[2] = CTX_UNIFORM;
      step_bit[2] = run_row[0];
      step_ctx[3] = sc_ctx[run_row];
      step_bit[3] = sc_bit[run_row];
      if (run_hit) begin
        step_mask = 4'hf;
        sig_next[run_row] = 1'b1;
        cursor_next = 3'(run_row) + 3'd1;
        column_done = (run_row == 2'd3);
      end else begin
        step_mask = 4'h1;
        column_done = 1'b1;
      end
    end else if (found) begin
      step_ctx[0] = 5'(zc_ctx[row_sel]);
      step_bit[0] = cur_bit[row_sel];
      step_ctx[1] = sc_ctx[row_sel];
      step_bit[1] = sc_bit[row_sel];
      step_ctx[2] = 5'(zc_after[row_sel]);
      step_bit[2] = cur_bit[row_second];
      step_ctx[3] = sc_after[row_sel];
      step_bit[3] = sc_bit_after[row_sel];
      step_mask = {found_second && cur_bit[row_second], found_second, cur_bit[row_sel], 1'b1};
      if (cur_bit[row_sel]) begin
        sig_next[row_sel] = 1'b1;
      end
      if (pass_kind == PASS_SP) begin
        visited_next[row_sel] = 1'b1;
      end
      cursor_next = 3'(row_sel) + 3'd1;
      if (found_second) begin
        if (cur_bit[row_second]) begin
          sig_next[row_second] = 1'b1;
        end
        if (pass_kind == PASS_SP) begin
          visited_next[row_second] = 1'b1;
        end
        cursor_next = 3'(row_second) + 3'd1;
      end
      column_done = !more;
    end else begin
      column_done = 1'b1;
    end
  end

  // pass tail and block start
  logic tail_segment_done;
  logic tail_push_segment;
  logic tail_push_end;
  logic start_push;

  assign start_push = start_request && space4 && !cur_valid && !right_valid;
  assign tail_push_segment = tail_request && space4 && !tail_segment_done
                             && (pass_kind == PASS_CU) && style_segment;
  assign tail_push_end = tail_request && space4 && !tail_push_segment;
  assign start_done = start_push;
  assign tail_done = tail_push_end;
  assign idle = !cur_valid && !right_valid;

  always_comb begin
    push_mask = 4'h0;
    push_kind = '0;
    push_ctx = '0;
    push_bit = '0;
    push_reset_ctx = 1'b0;
    if (start_push) begin
      push_kind[0] = OP_START;
      push_mask = 4'h1;
    end else if (tail_push_segment) begin
      for (int slot = 0; slot < 4; slot++) begin
        push_ctx[slot] = CTX_UNIFORM;
        push_bit[slot] = (slot % 2 == 0);
      end
      push_mask = 4'hf;
    end else if (tail_push_end) begin
      push_kind[0] = last_pass ? OP_BLOCK_END : OP_PASS_END;
      push_reset_ctx = style_reset;
      push_mask = 4'h1;
    end else if (go) begin
      push_kind = step_kind;
      push_ctx = step_ctx;
      push_bit = step_bit;
      push_mask = step_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_segment_done <= 1'b0;
    end else if (tail_push_segment) begin
      tail_segment_done <= 1'b1;
    end else if (tail_push_end) begin
      tail_segment_done <= 1'b0;
    end
  end

  // Window. When the current column is done, the next columns come from the right register
  // and then the queue, in fetch order. A quiet one (nothing to code in this pass) goes
  // straight to the left register and the column behind it is taken at once.
  logic    finish;
  logic    advance;
  column_t head_column;
  column_t second_column;
  column_t first;
  column_t next;
  column_t after;
  logic    first_valid;
  logic    next_valid;
  logic    after_valid;
  logic    load_valid;
  column_t load;
  logic    right_load_valid;
  column_t right_load;
  logic    refill;
  logic    refill_ready;
  logic [1:0] used_advance;

  assign finish = go && column_done;
  assign advance = !cur_valid || finish;

  assign head_column = '{index: head_index, sig_start: head_sig_start, sig_pass: head_sig_pass,
                         plane_bit: head_bit, first_refine: head_first_refine, sign: head_sign,
                         visited: head_visited, quiet: head_quiet, adjacent: head_adjacent,
                         above_sig: head_above_sig, above_sign: head_above_sign,
                         below_sig: head_below_sig, below_sign: head_below_sign};
  assign second_column = '{index: second_index, sig_start: second_sig_start,
                           sig_pass: second_sig_pass, plane_bit: second_bit,
                           first_refine: second_first_refine, sign: second_sign,
                           visited: second_visited, quiet: second_quiet, adjacent: second_adjacent,
                           above_sig: second_above_sig, above_sign: second_above_sign,
                           below_sig: second_below_sig, below_sign: second_below_sign};

  // A column leaving the queue also takes the bottom row that the queue would have added
  // at this edge.
  function automatic column_t with_completed(input column_t column, input logic valid,
                                             input logic [7:0] index, input logic sig,
                                             input logic sign);
    with_completed = column;
    for (int offset = 0; offset < 3; offset++) begin
      if (valid && sig && index[7:5] + 3'd1 == column.index[7:5]
          && 6'(index[4:0]) + 6'd1 == 6'(column.index[4:0]) + 6'(offset)) begin
        with_completed.above_sig[offset] = 1'b1;
        if (offset == 1) begin
          with_completed.above_sign = sign;
        end
      end
    end
  endfunction

  always_comb begin
    if (right_valid) begin
      first = right;
      first_valid = 1'b1;
      next = head_column;
      next_valid = head_valid;
      after = second_column;
      after_valid = second_valid;
    end else begin
      first = head_column;
      first_valid = head_valid;
      next = second_column;
      next_valid = second_valid;
      after = '0;
      after_valid = 1'b0;
    end

    // taken when the current column is done
    if (first.quiet) begin
      load = next;
      load_valid = first_valid && next_valid;
      right_load = after;
      right_load_valid = first_valid && after_valid;
      used_advance = first_valid ? (2'(!right_valid) + 2'(next_valid) + 2'(after_valid)) : 2'd0;
    end else begin
      load = first;
      load_valid = first_valid;
      right_load = next;
      right_load_valid = first_valid && next_valid;
      used_advance = first_valid ? (2'(!right_valid) + 2'(next_valid)) : 2'd0;
    end
  end

  // refill while the current column is coded
  assign refill_ready = !right_valid && head_valid;
  assign refill = !advance && refill_ready;

  // queue entries consumed, the right register being first in line when it is full
  assign queue_pop = advance ? used_advance : 2'(refill_ready);

  // A column in the right register has the rows above it up to two cycles back. The
  // bottom rows of the columns completed in this cycle and the one before are added as
  // it is taken.
  logic [2:0] above_now;
  logic [2:0] above_before;
  logic [2:0] above_sig_next;
  logic       above_sign_next;

  always_comb begin
    for (int offset = 0; offset < 3; offset++) begin
      above_now[offset] = (cur_index[7:5] + 3'd1 == load.index[7:5])
                          && (6'(cur_col) + 6'd1 == 6'(load.index[4:0]) + 6'(offset));
      above_before[offset] = completed_valid && completed_sig
                             && (completed_index[7:5] + 3'd1 == load.index[7:5])
                             && (6'(completed_index[4:0]) + 6'd1
                                 == 6'(load.index[4:0]) + 6'(offset));
    end
    above_sig_next = load.above_sig | above_before | ({3{finish && sig_next[3]}} & above_now);
    if (finish && sig_next[3] && above_now[1]) begin
      above_sign_next = cur_sign[3];
    end else if (above_before[1]) begin
      above_sign_next = completed_sign;
    end else begin
      above_sign_next = load.above_sign;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_index <= '0;
      cur_sig <= '0;
      cur_sign <= '0;
      cur_bit <= '0;
      cur_first_refine <= '0;
      cur_sig_start <= '0;
      cur_visited <= '0;
      cur_adjacent <= 1'b0;
      cursor <= '0;
      above_sig <= '0;
      above_sign <= 1'b0;
      below_sig <= '0;
      below_sign <= 1'b0;
    end else if (advance && load_valid) begin
      cur_valid <= 1'b1;
      cur_index <= load.index;
      cur_sig <= load.sig_pass;
      cur_sign <= load.sign;
      cur_bit <= load.plane_bit;
      cur_first_refine <= load.first_refine;
      cur_sig_start <= load.sig_start;
      cur_visited <= load.visited;
      cur_adjacent <= load.adjacent;
      cursor <= '0;
      above_sig <= above_sig_next;
      above_sign <= above_sign_next;
      below_sig <= load.below_sig;
      below_sign <= load.below_sign;
    end else if (advance) begin
      cur_valid <= 1'b0;
    end else if (go) begin
      cur_sig <= sig_next;
      cur_visited <= visited_next;
      cursor <= cursor_next;
    end
  end

  // the right register, which follows completions of the stripe above like the queue
  // Each candidate takes the completed bottom row first, so that the late advance only
  // picks one of them.
  column_t right_taken;
  column_t right_refilled;
  column_t right_kept;

  column_t incoming_column;

  assign incoming_column = '{index: incoming_index, sig_start: incoming_sig_start,
                             sig_pass: incoming_sig_pass, plane_bit: incoming_bit,
                             first_refine: incoming_first_refine, sign: incoming_sign,
                             visited: incoming_visited, quiet: incoming_quiet,
                             adjacent: incoming_adjacent, above_sig: incoming_above_sig,
                             above_sign: incoming_above_sign, below_sig: incoming_below_sig,
                             below_sign: incoming_below_sign};
  assign incoming_taken = incoming_valid && !right_valid && !head_valid;

  assign right_taken = with_completed(right_load, completed_valid, completed_index,
                                      completed_sig, completed_sign);
  assign right_refilled = with_completed(head_column, completed_valid, completed_index,
                                         completed_sig, completed_sign);
  assign right_kept = with_completed(right, completed_valid, completed_index, completed_sig,
                                     completed_sign);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      right_valid <= 1'b0;
      right <= '0;
    end else if (incoming_taken) begin
      right_valid <= 1'b1;
      right <= incoming_column;
    end else if (advance) begin
      right_valid <= right_load_valid;
      right <= right_taken;
    end else if (refill) begin
      right_valid <= 1'b1;
      right <= right_refilled;
    end else begin
      right <= right_kept;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_sig <= '0;
      last_sign <= '0;
    end else if (advance && first_valid && first.quiet) begin
      last_valid <= 1'b1;
      last_sig <= first.sig_pass;
      last_sign <= first.sign;
    end else if (finish) begin
      last_valid <= 1'b1;
      last_sig <= sig_next;
      last_sign <= cur_sign;
    end else if (tail_push_end) begin
      last_valid <= 1'b0;
    end
  end

  // summaries, edge rows and coding state of the finished column
  assign update_valid = finish;
  assign update_index = cur_index;
  assign update_sig = sig_next;
  assign update_sign = cur_sign;
  assign update_rows = (pass_kind != PASS_MR);
  assign update_cleanup = (pass_kind == PASS_SP);
  assign update_cleanup_value = |(~cur_sig_start & ~visited_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_write <= 1'b0;
      state_addr <= '0;
      state_wdata <= '0;
    end else begin
      state_write <= finish && ((pass_kind == PASS_SP) || first_plane);
      if (finish) begin
        state_addr <= cur_index;
        state_wdata <= {7'h0, plane, (pass_kind == PASS_SP) ? visited_next : 4'h0};
      end
    end
  end

endmodule
