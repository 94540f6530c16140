// Mutant 92 is equivalent because no lane updates its column summaries in a cycle in
// which update_rows differs from the cycle before. With CONTROL defined the property is
// replaced by a false one, whose counterexample shows that updates are reachable after a
// reset.
module summary_rows_check (
  input logic clk,
  input logic rst_n,
  input logic update_valid,
  input logic update_rows
);
  logic rows_before;
  logic reset_seen = 1'b0;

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

  always_comb begin
    if (reset_seen && rst_n && update_valid) begin
`ifdef CONTROL
      assert (1'b0);
`else
      assert (update_rows == rows_before);
`endif
    end
  end
endmodule

bind bpc_lane_summary summary_rows_check u_rows_check (.*);
