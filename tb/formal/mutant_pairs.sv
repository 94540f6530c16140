// Miters of a module and its mutant

// Mutant 92. update_rows keeps its last value in every cycle with update_valid, as
// summary_rows_check proves for the lane. With CONTROL defined it is left free, and the
// mutant must then differ.
module summary_pair (
  input logic        clk,
  input logic        rst_n,
  input logic        clear,
  input logic        reload_cleanup,
  input logic        update_valid,
  input logic [2:0]  update_stripe,
  input logic [4:0]  update_col,
  input logic [3:0]  update_sig,
  input logic [3:0]  update_sign,
  input logic        rows_in,
  input logic        update_cleanup,
  input logic        update_cleanup_value,
  input logic        scan_start,
  input logic        scan_next,
  input logic [2:0]  scan_stripe,
  input logic [2:0]  look_stripe,
  input logic [4:0]  look_col
);
  logic rows_before;
  logic update_rows;
  logic reset_seen = 1'b0;

`ifdef CONTROL
  assign update_rows = rows_in;
`else
  assign update_rows = update_valid ? rows_before : rows_in;
`endif

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_before <= 1'b0;
    end else begin
      rows_before <= update_rows;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic [5:0][31:0] scan_design;
  logic [5:0][31:0] scan_mutant;
  logic [5:0]       look_design;
  logic [5:0]       look_mutant;

  bpc_lane_summary u_design (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .clear (clear),
    .reload_cleanup (reload_cleanup), .update_valid (update_valid),
    .update_stripe (update_stripe), .update_col (update_col),
    .update_sig (update_sig), .update_sign (update_sign), .update_rows (update_rows),
    .update_cleanup (update_cleanup), .update_cleanup_value (update_cleanup_value),
    .scan_start (scan_start), .scan_next (scan_next), .scan_stripe (scan_stripe),
    .scan_none_sig (scan_design[0]), .scan_all_sig (scan_design[1]),
    .scan_cleanup (scan_design[2]), .scan_above_sig (scan_design[3]),
    .scan_below_sig (scan_design[4]),
    .look_stripe (look_stripe), .look_col (look_col),
    .look_above_sig (look_design[2:0]), .look_above_sign (look_design[3]),
    .look_below_sig ({look_design[5:4], scan_design[5][0]}), .look_below_sign (scan_design[5][1])
  );

  summary_92 u_mutant (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .clear (clear),
    .reload_cleanup (reload_cleanup), .update_valid (update_valid),
    .update_stripe (update_stripe), .update_col (update_col),
    .update_sig (update_sig), .update_sign (update_sign), .update_rows (update_rows),
    .update_cleanup (update_cleanup), .update_cleanup_value (update_cleanup_value),
    .scan_start (scan_start), .scan_next (scan_next), .scan_stripe (scan_stripe),
    .scan_none_sig (scan_mutant[0]), .scan_all_sig (scan_mutant[1]),
    .scan_cleanup (scan_mutant[2]), .scan_above_sig (scan_mutant[3]),
    .scan_below_sig (scan_mutant[4]),
    .look_stripe (look_stripe), .look_col (look_col),
    .look_above_sig (look_mutant[2:0]), .look_above_sign (look_mutant[3]),
    .look_below_sig ({look_mutant[5:4], scan_mutant[5][0]}), .look_below_sign (scan_mutant[5][1])
  );

  assign scan_design[5][31:2] = '0;
  assign scan_mutant[5][31:2] = '0;

  always_comb begin
    if (reset_seen) begin
      assert (scan_design == scan_mutant);
      assert (look_design == look_mutant);
    end
  end
endmodule

// Mutant 4, from any inputs. A reset sets CT to 12, and the bits of upper above CT never
// reach a byte or the next value of upper.
module byte_out_pair (
  input logic        clk,
  input logic        rst_n,
  input logic        advance,
  input logic        in_valid,
  input logic [1:0]  in_kind,
  input logic        in_carry,
  input logic [15:0] in_code,
  input logic [3:0]  in_shift
);
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic [52:0] out_design;
  logic [52:0] out_mutant;

  bpc_mq_byte_out u_design (
    .clk (clk), .rst_n (rst_n), .advance (advance), .in_valid (in_valid), .in_kind (in_kind),
    .in_carry (in_carry), .in_code (in_code), .in_shift (in_shift),
    .byte_count (out_design[1:0]), .byte_data (out_design[17:2]), .len_valid (out_design[18]),
    .len_value (out_design[34:19]), .len_final (out_design[35]), .active (out_design[36])
  );

  byte_out_4 u_mutant (
    .clk (clk), .rst_n (rst_n), .advance (advance), .in_valid (in_valid), .in_kind (in_kind),
    .in_carry (in_carry), .in_code (in_code), .in_shift (in_shift),
    .byte_count (out_mutant[1:0]), .byte_data (out_mutant[17:2]), .len_valid (out_mutant[18]),
    .len_value (out_mutant[34:19]), .len_final (out_mutant[35]), .active (out_mutant[36])
  );

  assign out_design[52:37] = '0;
  assign out_mutant[52:37] = '0;

  always_comb begin
    if (reset_seen) begin
      assert (out_design == out_mutant);
    end
  end
endmodule
