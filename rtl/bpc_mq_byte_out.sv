// Byte-out stage of the MQ coder: upper code register bits, CT, the byte register B and the flush

module bpc_mq_byte_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        advance,
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic        in_carry,
  input  logic [15:0] in_code,
  input  logic [3:0]  in_shift,
  output logic [1:0]  byte_count,
  output logic [15:0] byte_data,
  output logic        len_valid,
  output logic [15:0] len_value,
  output logic        len_final,
  output logic        active
);

  localparam logic [1:0] OP_DECISION = 2'd0;
  localparam logic [1:0] OP_PASS_END = 2'd1;
  localparam logic [1:0] OP_BLOCK_END = 2'd2;
  localparam logic [1:0] OP_START = 2'd3;

  // A truncated pass needs up to 26 code bits that have not reached a byte, which four bytes after B always hold.
  localparam logic [15:0] PASS_LENGTH_MARGIN = 16'd4;

  localparam logic [1:0] FLUSH_IDLE = 2'd0;
  localparam logic [1:0] FLUSH_LAST_BYTE = 2'd1;
  localparam logic [1:0] FLUSH_LENGTH = 2'd2;

  // The 12-bit view of C[27:16] after a left shift of the extended code value.
  function automatic logic [11:0] window(input logic [35:0] value, input logic [4:0] position);
    return value[35 - position -: 12];
  endfunction

  logic        op_valid;
  logic [1:0]  op_kind;
  logic        op_carry;
  logic [15:0] op_code;
  logic [3:0]  op_shift;

  logic [11:0] upper;
  logic [3:0]  ct;
  logic [7:0]  byte_reg;
  // B stands for the byte before the code stream until the first byte-out, and is never sent.
  logic        byte_placed;
  logic [15:0] count;
  logic [1:0]  flush_step;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_kind <= OP_DECISION;
      op_carry <= 1'b0;
      op_code <= '0;
      op_shift <= '0;
    end else if (advance) begin
      op_valid <= in_valid;
      op_kind <= in_kind;
      op_carry <= in_carry;
      op_code <= in_code;
      op_shift <= in_shift;
    end
  end

  logic deciding;
  logic flushing;
  logic starting;
  logic pass_ending;

  assign deciding = op_valid && (op_kind == OP_DECISION);
  assign flushing = op_valid && (op_kind == OP_BLOCK_END);
  assign starting = op_valid && (op_kind == OP_START);
  assign pass_ending = op_valid && (op_kind == OP_PASS_END);

  // code register with the carry applied
  // The flush shifts by up to CT + 8 = 20 bits, so zeros are appended below C[15:0].
  logic [35:0] extended;
  logic signed [5:0] remaining;

  assign extended = {upper + {11'd0, op_carry}, op_code, 8'd0};
  assign remaining = $signed({2'b00, op_shift}) - $signed({2'b00, ct});

  // first byte-out, after CT shifts
  logic [11:0] first_window;
  logic        byte_ff;
  logic        byte_fe;
  logic        carry_in;
  logic [7:0]  released_byte;
  logic        first_seven;
  logic [7:0]  first_byte;
  logic        first_out;

  assign first_window = window(extended, {1'b0, ct});
  assign byte_ff = (byte_reg == 8'hFF);
  assign byte_fe = (byte_reg == 8'hFE);
  assign carry_in = first_window[11] && !byte_ff;
  assign released_byte = byte_reg + {7'd0, carry_in};
  assign first_seven = byte_ff || (carry_in && byte_fe);
  assign first_out = flushing || (deciding && !remaining[5]);

  always_comb begin
    if (byte_ff) begin
      first_byte = first_window[11:4];
    end else if (first_seven) begin
      first_byte = {1'b0, first_window[10:4]};
    end else begin
      first_byte = first_window[10:3];
    end
  end

  // second byte-out, 7 or 8 shifts later
  // A carry cannot reach the second byte of one renormalization, because the
  // addition happened before the first byte-out took the bits above it.
  logic [11:0] second_window;
  logic        second_seven;
  logic [7:0]  second_byte;
  logic        second_out;

  assign second_window = first_seven ? window(extended, {1'b0, ct} + 5'd7) : window(extended, {1'b0, ct} + 5'd8);
  assign second_seven = (first_byte == 8'hFF);
  assign second_out = flushing || (deciding && !remaining[5] && (remaining >= (first_seven ? 6'sd7 : 6'sd8)));

  always_comb begin
    if (second_seven) begin
      second_byte = {1'b0, second_window[10:4]};
    end else begin
      second_byte = second_window[10:3];
    end
  end

  // CT and the bits left in C[27:16] after the whole shift
  logic [5:0]  ct_base;
  logic [5:0]  ct_after;
  logic [11:0] keep_mask;
  logic [11:0] upper_after;

  always_comb begin
    ct_base = 6'd0;
    if (first_out) begin
      ct_base = first_seven ? 6'd7 : 6'd8;
    end
    if (second_out) begin
      ct_base = ct_base + (second_seven ? 6'd7 : 6'd8);
    end
  end

  assign ct_after = ct_base - remaining;

  // After a byte-out the carry position holds the last bit of the byte just taken, so it is masked as well.
  assign keep_mask = (first_out ? 12'h7FF : 12'hFFF) >> ct_after[3:0];
  assign upper_after = window(extended, {1'b0, op_shift}) & keep_mask;

  // coder registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper <= '0;
      ct <= 4'd12;
      byte_reg <= '0;
      byte_placed <= 1'b0;
      count <= '0;
      flush_step <= FLUSH_IDLE;
    end else if (advance) begin
      if (starting) begin
        upper <= '0;
        ct <= 4'd12;
        byte_reg <= '0;
        byte_placed <= 1'b0;
        count <= '0;
      end

      if (deciding) begin
        upper <= upper_after;
        ct <= ct_after[3:0];
      end

      if (first_out) begin
        byte_reg <= second_out ? second_byte : first_byte;
        byte_placed <= 1'b1;
        count <= count + (second_out ? 16'd2 : 16'd1);
      end

      // The last byte and the length use the two empty slots that follow an end-of-block op.
      case (flush_step)
        FLUSH_IDLE: flush_step <= flushing ? FLUSH_LAST_BYTE : FLUSH_IDLE;
        FLUSH_LAST_BYTE: flush_step <= FLUSH_LENGTH;
        default: flush_step <= FLUSH_IDLE;
      endcase
    end
  end

  // outputs
  logic [1:0]  byte_count_next;
  logic [15:0] byte_data_next;
  logic        len_valid_next;
  logic [15:0] len_value_next;
  logic        len_final_next;

  always_comb begin
    byte_count_next = 2'd0;
    byte_data_next = '0;
    len_valid_next = 1'b0;
    len_value_next = '0;
    len_final_next = 1'b0;

    if (first_out && byte_placed) begin
      byte_count_next = second_out ? 2'd2 : 2'd1;
      byte_data_next = {released_byte, second_out ? first_byte : 8'h00};
    end else if (second_out) begin
      byte_count_next = 2'd1;
      byte_data_next = {first_byte, 8'h00};
    end

    if (pass_ending) begin
      len_valid_next = 1'b1;
      len_value_next = count + PASS_LENGTH_MARGIN;
    end

    // The flush drops a final 0xFF, so it is neither sent nor counted.
    if (flush_step == FLUSH_LAST_BYTE && !byte_ff) begin
      byte_count_next = 2'd1;
      byte_data_next = {byte_reg, 8'h00};
    end

    if (flush_step == FLUSH_LENGTH) begin
      len_valid_next = 1'b1;
      len_value_next = count - {15'd0, byte_ff};
      len_final_next = 1'b1;
    end
  end

  // An emission stays on the outputs until a cycle with advance high takes it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_count <= 2'd0;
      byte_data <= '0;
      len_valid <= 1'b0;
      len_value <= '0;
      len_final <= 1'b0;
    end else if (advance) begin
      byte_count <= byte_count_next;
      byte_data <= byte_data_next;
      len_valid <= len_valid_next;
      len_value <= len_value_next;
      len_final <= len_final_next;
    end
  end

  assign active = op_valid || (flush_step != FLUSH_IDLE) || len_valid || (byte_count != 2'd0);

endmodule
