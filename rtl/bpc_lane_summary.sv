// Per-column summary bits and the top and bottom rows of every stripe.
// The scan reads a whole stripe of summaries to choose the columns it fetches, and the
// queue looks up the rows above and below each column that it takes in.
module bpc_lane_summary (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clear,
  input  logic        reload_cleanup,

  input  logic        update_valid,
  input  logic [2:0]  update_stripe,
  input  logic [4:0]  update_col,
  input  logic [3:0]  update_sig,
  input  logic [3:0]  update_sign,
  input  logic        update_rows,
  input  logic        update_cleanup,
  input  logic        update_cleanup_value,

  input  logic        scan_start,
  input  logic        scan_next,
  input  logic [2:0]  scan_stripe,
  output logic [31:0] scan_none_sig,
  output logic [31:0] scan_all_sig,
  output logic [31:0] scan_cleanup,
  output logic [31:0] scan_above_sig,
  output logic [31:0] scan_below_sig,

  input  logic [2:0]  look_stripe,
  input  logic [4:0]  look_col,
  output logic [2:0]  look_above_sig,
  output logic        look_above_sign,
  output logic [2:0]  look_below_sig,
  output logic        look_below_sign
);

  // The update of a completed column is registered first, because its enable is decoded
  // over every column and would otherwise close the context unit's cycle.
  logic       applied_valid;
  logic [2:0] applied_stripe;
  logic [4:0] applied_col;
  logic [3:0] applied_sig;
  logic [3:0] applied_sign;
  logic       applied_rows;
  logic       applied_cleanup;
  logic       applied_cleanup_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_valid <= 1'b0;
      applied_stripe <= '0;
      applied_col <= '0;
      applied_sig <= '0;
      applied_sign <= '0;
      applied_rows <= 1'b0;
      applied_cleanup <= 1'b0;
      applied_cleanup_value <= 1'b0;
    end else begin
      applied_valid <= update_valid;
      if (update_valid) begin
        applied_stripe <= update_stripe;
        applied_col <= update_col;
        applied_sig <= update_sig;
        applied_sign <= update_sign;
        applied_rows <= update_rows;
        applied_cleanup <= update_cleanup;
        applied_cleanup_value <= update_cleanup_value;
      end
    end
  end

  logic [7:0][31:0] none_sig;
  logic [7:0][31:0] all_sig;
  logic [7:0][31:0] cleanup_pending;

  // top row of stripes 1 to 7, bottom row of stripes 0 to 6
  logic [7:1][31:0] top_sig;
  logic [7:1][31:0] top_sign;
  logic [6:0][31:0] bottom_sig;
  logic [6:0][31:0] bottom_sign;

  // One clock gate per stripe over its summary bits and its own top and bottom rows. The
  // enable comes from the registered update alone, so only the stripe being written gets a
  // clock, and a block start or plane turnaround opens every stripe.
  logic [7:0] stripe_load;
  logic [7:0] stripe_clk;

  for (genvar stripe = 0; stripe < 8; stripe++) begin : g_stripe
    assign stripe_load[stripe] = clear || reload_cleanup
                                 || (applied_valid && applied_stripe == 3'(stripe));

    bpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stripe_load[stripe]),
      .test_enable (scan_en),
      .gated_clk   (stripe_clk[stripe])
    );

    // column summaries
    logic [31:0] none_q;
    logic [31:0] all_q;
    logic [31:0] cleanup_q;

    always_ff @(posedge stripe_clk[stripe] or negedge rst_n) begin
      if (!rst_n) begin
        none_q <= '1;
        all_q <= '0;
        cleanup_q <= '1;
      end else if (clear) begin
        none_q <= '1;
        all_q <= '0;
        cleanup_q <= '1;
      end else begin
        if (reload_cleanup) begin
          cleanup_q <= ~all_q;
        end
        if (applied_valid && applied_stripe == 3'(stripe)) begin
          none_q[applied_col] <= (applied_sig == 4'h0);
          all_q[applied_col] <= (applied_sig == 4'hf);
          if (applied_cleanup) begin
            cleanup_q[applied_col] <= applied_cleanup_value;
          end
        end
      end
    end

    assign none_sig[stripe] = none_q;
    assign all_sig[stripe] = all_q;
    assign cleanup_pending[stripe] = cleanup_q;

    // stripe edge rows
    if (stripe != 0) begin : g_top
      logic [31:0] sig_q;
      logic [31:0] sign_q;

      always_ff @(posedge stripe_clk[stripe] or negedge rst_n) begin
        if (!rst_n) begin
          sig_q <= '0;
          sign_q <= '0;
        end else if (clear) begin
          sig_q <= '0;
        end else if (applied_valid && applied_rows && applied_stripe == 3'(stripe)) begin
          sig_q[applied_col] <= applied_sig[0];
          sign_q[applied_col] <= applied_sign[0];
        end
      end

      assign top_sig[stripe] = sig_q;
      assign top_sign[stripe] = sign_q;
    end

    if (stripe != 7) begin : g_bottom
      logic [31:0] sig_q;
      logic [31:0] sign_q;

      always_ff @(posedge stripe_clk[stripe] or negedge rst_n) begin
        if (!rst_n) begin
          sig_q <= '0;
          sign_q <= '0;
        end else if (clear) begin
          sig_q <= '0;
        end else if (applied_valid && applied_rows && applied_stripe == 3'(stripe)) begin
          sig_q[applied_col] <= applied_sig[3];
          sign_q[applied_col] <= applied_sign[3];
        end
      end

      assign bottom_sig[stripe] = sig_q;
      assign bottom_sign[stripe] = sign_q;
    end
  end

  // rows by stripe, zero outside the arrays
  function automatic logic [31:0] top_row(input logic [7:1][31:0] rows, input logic [3:0] stripe);
    top_row = '0;
    for (int index = 1; index < 8; index++) begin
      top_row = top_row | (rows[index] & {32{stripe == 4'(index)}});
    end
  endfunction

  function automatic logic [31:0] bottom_row(input logic [6:0][31:0] rows,
                                             input logic [3:0] stripe);
    bottom_row = '0;
    for (int index = 0; index < 7; index++) begin
      bottom_row = bottom_row | (rows[index] & {32{stripe == 4'(index)}});
    end
  endfunction

  // Stripe view for the scan, registered, so it shows the arrays as they were in the cycle
  // before. It takes the next stripe's rows in the cycle that the scan moves on.
  logic [2:0] view_stripe;

  always_comb begin
    if (scan_start) begin
      view_stripe = 3'd0;
    end else if (scan_next) begin
      view_stripe = scan_stripe + 3'd1;
    end else begin
      view_stripe = scan_stripe;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_none_sig <= '1;
      scan_all_sig <= '0;
      scan_cleanup <= '0;
      scan_above_sig <= '0;
      scan_below_sig <= '0;
    end else begin
      scan_none_sig <= none_sig[view_stripe];
      scan_all_sig <= all_sig[view_stripe];
      scan_cleanup <= cleanup_pending[view_stripe];
      scan_above_sig <= (view_stripe == 3'd0) ? 32'h0
                                              : bottom_row(bottom_sig, 4'(view_stripe) - 4'd1);
      scan_below_sig <= top_row(top_sig, 4'(view_stripe) + 4'd1);
    end
  end

  // Rows around a column as it enters the column queue, with the registered update
  // passed through.
  logic [33:0] above_sig_row;
  logic [33:0] above_sign_row;
  logic [33:0] below_sig_row;
  logic [33:0] below_sign_row;

  always_comb begin
    above_sig_row = '0;
    above_sign_row = '0;
    below_sig_row = '0;
    below_sign_row = '0;
    if (look_stripe != 3'd0) begin
      above_sig_row[32:1] = bottom_row(bottom_sig, 4'(look_stripe) - 4'd1);
      above_sign_row[32:1] = bottom_row(bottom_sign, 4'(look_stripe) - 4'd1);
      if (applied_valid && applied_rows && applied_stripe + 3'd1 == look_stripe) begin
        above_sig_row[6'(applied_col) + 6'd1] = applied_sig[3];
        above_sign_row[6'(applied_col) + 6'd1] = applied_sign[3];
      end
    end
    below_sig_row[32:1] = top_row(top_sig, 4'(look_stripe) + 4'd1);
    below_sign_row[32:1] = top_row(top_sign, 4'(look_stripe) + 4'd1);
    look_above_sig = above_sig_row[6'(look_col) +: 3];
    look_above_sign = above_sign_row[6'(look_col) + 6'd1];
    look_below_sig = below_sig_row[6'(look_col) +: 3];
    look_below_sign = below_sign_row[6'(look_col) + 6'd1];
  end

endmodule
