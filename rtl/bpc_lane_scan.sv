// Stripe-column scan of one pass. Each cycle it picks the next column to fetch from the
// summary bits of the current stripe: columns that may have something to code, and their
// horizontal neighbours that hold significant coefficients. Columns that are not fetched
// are known to be all insignificant, or are never next to a column that is coded.
module bpc_lane_scan (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [1:0]  pass_kind,
  input  logic        small_block,
  input  logic        advance,

  input  logic [31:0] none_sig,
  input  logic [31:0] all_sig,
  input  logic [31:0] cleanup,
  input  logic [31:0] above_sig,
  input  logic [31:0] below_sig,
  output logic [2:0]  stripe,

  // the fetched column's data has arrived: does it hold a bit of this plane
  input  logic        gain_valid,
  input  logic [7:0]  gain_index,
  input  logic        gain,

  // a column has left the context unit
  input  logic        done_valid,
  input  logic [7:0]  done_index,

  output logic        next_stripe,
  output logic        issue,
  output logic [7:0]  issue_index,
  output logic        running,
  output logic [8:0]  position
);

  localparam logic [1:0] PASS_SP = 2'd0;
  localparam logic [1:0] PASS_MR = 2'd1;

  logic [5:0]  pos;
  logic        left_work;
  logic        wait_valid;
  logic [4:0]  wait_col;
  logic        wait_known;
  logic        wait_gain;
  logic [31:0] stripe_in_flight;
  logic [31:0] upper_in_flight;

  logic [31:0] width_mask;
  logic [2:0]  last_stripe;

  assign width_mask = small_block ? 32'h0000_ffff : 32'hffff_ffff;
  assign last_stripe = small_block ? 3'd3 : 3'd7;
  assign position = 9'({stripe, 5'h0}) + 9'(pos);

  // possible work and neighbour need of every column of the stripe
  logic [31:0] above_view;
  logic [31:0] below_view;
  logic [31:0] sig_any;
  logic [31:0] mixed;
  logic [31:0] near_sig;
  logic [31:0] work;
  logic [31:0] needed;
  logic [31:0] left_of;
  logic [31:0] read;
  logic [31:0] from_pos;
  logic        dynamic_stall;

  always_comb begin
    // Columns of the stripe above that are still in flight may turn significant, so the
    // scan counts them as significant to avoid missing a column below them. The views are
    // zero beyond the block's edges.
    above_view = above_sig | upper_in_flight;
    below_view = below_sig;
    sig_any = ~none_sig & width_mask;
    mixed = sig_any & ~all_sig;

    near_sig = above_view | (above_view << 1) | (above_view >> 1)
             | below_view | (below_view << 1) | (below_view >> 1)
             | (sig_any << 1) | (sig_any >> 1);
    if (wait_valid && wait_known && wait_gain && wait_col != 5'd31) begin
      near_sig[wait_col + 5'd1] = 1'b1;
    end

    case (pass_kind)
      PASS_SP: begin
        work = mixed | (~sig_any & near_sig & width_mask);
        needed = sig_any;
      end
      PASS_MR: begin
        work = sig_any;
        needed = sig_any;
      end
      default: begin
        work = cleanup & width_mask;
        needed = sig_any;
      end
    endcase

    from_pos = 32'hffff_ffff << pos[4:0];
    if (pos[5]) begin
      from_pos = 32'h0;
    end

    // the column left of pos is decided already
    left_of = work << 1;
    if (pos != 6'd0 && !pos[5]) begin
      left_of[pos[4:0]] = left_work;
    end
    read = from_pos & (work | (needed & (left_of | (work >> 1))));

    // A column right after a fetched all-insignificant column waits for that column's data
    // in the significance pass, because the new significance can make it codable.
    dynamic_stall = (pass_kind == PASS_SP) && wait_valid && !wait_known && !pos[5]
                    && (wait_col + 5'd1 == pos[4:0]) && width_mask[pos[4:0]]
                    && !sig_any[pos[4:0]] && !near_sig[pos[4:0]];
  end

  // First column to fetch, as a one-hot vector from a prefix OR, and its number
  logic [31:0] first_column;
  logic        found;
  logic [4:0]  next_col;

  always_comb begin
    logic [31:0] lower;
    lower = read << 1;
    for (int span = 1; span < 32; span = span * 2) begin
      lower = lower | (lower << span);
    end
    first_column = read & ~lower;
    found = (read != 32'h0);
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      logic [31:0] has_bit;
      for (int col = 0; col < 32; col++) begin
        has_bit[col] = ((col >> bit_index) & 1) != 0;
      end
      next_col[bit_index] = |(first_column & has_bit);
    end
  end

  logic step;

  assign step = running && advance && !dynamic_stall;
  assign issue = step && found;
  assign next_stripe = step && !found && (stripe != last_stripe);
  assign issue_index = {stripe, next_col};

  // scan state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      stripe <= '0;
      pos <= '0;
      left_work <= 1'b0;
      wait_valid <= 1'b0;
      wait_col <= '0;
      wait_known <= 1'b0;
      wait_gain <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        stripe <= '0;
        pos <= '0;
        left_work <= 1'b0;
        wait_valid <= 1'b0;
      end else if (step) begin
        if (found) begin
          pos <= 6'(next_col) + 6'd1;
          left_work <= |(first_column & work);
          wait_valid <= (pass_kind == PASS_SP) && !(|(first_column & sig_any));
          wait_col <= next_col;
          wait_known <= 1'b0;
        end else if (stripe == last_stripe) begin
          running <= 1'b0;
          pos <= 6'd32;
        end else begin
          stripe <= stripe + 3'd1;
          pos <= '0;
          left_work <= 1'b0;
          wait_valid <= 1'b0;
        end
      end
      if (gain_valid && wait_valid && gain_index == {stripe, wait_col} && !issue) begin
        wait_known <= 1'b1;
        wait_gain <= gain;
      end
    end
  end

  // Columns fetched but not yet through the context unit, this stripe and the one above.
  // A completion clears its column two cycles late, when the stripe view shows its result.
  logic       done_late;
  logic [7:0] done_late_index;
  logic       done_seen;
  logic [7:0] done_seen_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_late <= 1'b0;
      done_late_index <= '0;
      done_seen <= 1'b0;
      done_seen_index <= '0;
    end else begin
      done_late <= done_valid;
      done_late_index <= done_index;
      done_seen <= done_late;
      done_seen_index <= done_late_index;
    end
  end

  logic [31:0] stripe_next;
  logic [31:0] upper_next;

  always_comb begin
    stripe_next = stripe_in_flight;
    upper_next = upper_in_flight;
    if (done_seen && done_seen_index[7:5] == stripe) begin
      stripe_next[done_seen_index[4:0]] = 1'b0;
    end
    if (done_seen && done_seen_index[7:5] == stripe - 3'd1) begin
      upper_next[done_seen_index[4:0]] = 1'b0;
    end
    if (issue) begin
      stripe_next = stripe_next | first_column;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_in_flight <= '0;
      upper_in_flight <= '0;
    end else begin
      if (start) begin
        stripe_in_flight <= '0;
        upper_in_flight <= '0;
      end else if (next_stripe) begin
        stripe_in_flight <= '0;
        upper_in_flight <= stripe_next;
      end else begin
        stripe_in_flight <= stripe_next;
        upper_in_flight <= upper_next;
      end
    end
  end

endmodule
