// Plane bits of one stripe column, from its SRAM word and its coding-state word.
module bpc_lane_column (
  input  logic [63:0] word,
  input  logic [15:0] state,
  input  logic [4:0]  plane,
  input  logic [1:0]  pass_kind,
  input  logic        use_state,
  input  logic [13:0] bg_above,
  input  logic [13:0] bg_above_next,
  input  logic [13:0] bg_bit,
  input  logic [13:0] roi_above,
  input  logic [13:0] roi_above_next,
  input  logic [13:0] roi_bit,

  output logic [3:0]  sig_start,
  output logic [3:0]  sig_pass,
  output logic [3:0]  plane_bit,
  output logic [3:0]  first_refine,
  output logic [3:0]  sign,
  output logic [3:0]  visited,
  output logic        quiet,
  output logic        gain
);

  logic state_current;

  assign state_current = use_state && (state[8:4] == plane);

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      logic [13:0] magnitude;
      logic        roi;
      logic [13:0] above;
      logic [13:0] above_next;
      logic [13:0] bit_select;
      magnitude = word[16 * row +: 14];
      roi = word[16 * row + 14];
      sign[row] = word[16 * row + 15];
      above = roi ? roi_above : bg_above;
      above_next = roi ? roi_above_next : bg_above_next;
      bit_select = roi ? roi_bit : bg_bit;
      sig_start[row] = |(magnitude & above);
      plane_bit[row] = |(magnitude & bit_select);
      first_refine[row] = sig_start[row] && !(|(magnitude & above_next));
      visited[row] = state_current && state[row];
    end
    sig_pass = sig_start | (visited & plane_bit);
    gain = |(plane_bit & ~sig_start);

    // nothing to code in this pass whatever the neighbours hold
    case (pass_kind)
      2'd0: quiet = (sig_pass == 4'hf);
      2'd1: quiet = (sig_start == 4'h0);
      default: quiet = ((sig_pass | visited) == 4'hf);
    endcase
  end

endmodule
