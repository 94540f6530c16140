// MQ arithmetic coder of T.800 Annex C for one lane, taking one decision a cycle.
// An op is registered and then reads its context state, with a bypass from the decision just ahead
// of it, so back-to-back decisions in one context see the new state. The interval stage updates A,
// the low 16 bits of C and the context in one cycle, and the byte-out stage keeps the rest of C and
// sends up to two bytes a cycle, the pass lengths and the flushed length.

module bpc_mq_coder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        out_ready,
  input  logic        op_valid,
  output logic        op_ready,
  input  logic [1:0]  op_kind,
  input  logic [4:0]  op_ctx,
  input  logic        op_bit,
  input  logic        op_reset_ctx,
  output logic [1:0]  byte_count,
  output logic [15:0] byte_data,
  output logic        len_valid,
  output logic [15:0] len_value,
  output logic        len_final,
  output logic        busy
);

  localparam int NUM_CONTEXTS = 19;

  localparam logic [1:0] OP_DECISION = 2'd0;
  localparam logic [1:0] OP_PASS_END = 2'd1;
  localparam logic [1:0] OP_BLOCK_END = 2'd2;
  localparam logic [1:0] OP_START = 2'd3;

  function automatic logic [5:0] initial_index(input logic [4:0] ctx);
    case (ctx)
      5'd0: return 6'd4;
      5'd17: return 6'd3;
      5'd18: return 6'd46;
      default: return 6'd0;
    endcase
  endfunction

  logic advance;
  logic op_take;
  logic [1:0] hold_count;

  assign advance = out_ready;
  assign op_ready = out_ready && (hold_count == 2'd0);
  assign op_take = op_valid && op_ready;

  // input stage
  logic       read_valid;
  logic [1:0] read_kind;
  logic [4:0] read_ctx;
  logic       read_bit;
  logic       read_reset_ctx;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_kind <= OP_DECISION;
      read_ctx <= '0;
      read_bit <= 1'b0;
      read_reset_ctx <= 1'b0;
    end else if (advance) begin
      read_valid <= op_take;
      if (op_take) begin
        read_kind <= op_kind;
        read_ctx <= op_ctx;
        read_bit <= op_bit;
        read_reset_ctx <= op_reset_ctx;
      end
    end
  end

  // The flush needs two more cycles in the byte-out stage, so we take no op for two cycles after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 2'd0;
    end else if (advance) begin
      if (op_take && (op_kind == OP_BLOCK_END)) begin
        hold_count <= 2'd2;
      end else if (hold_count != 2'd0) begin
        hold_count <= hold_count - 2'd1;
      end
    end
  end

  // interval stage registers
  logic       code_valid;
  logic [1:0] code_kind;
  logic [4:0] code_ctx;
  logic       code_bit;
  logic       code_reset_ctx;
  logic [5:0] code_index;
  logic       code_mps;

  logic [15:0] interval;
  logic [15:0] code_low;

  logic [5:0] ctx_index [NUM_CONTEXTS];
  logic       ctx_mps [NUM_CONTEXTS];

  // probability state
  logic [15:0] qe;
  logic [5:0]  next_mps_index;
  logic [5:0]  next_lps_index;
  logic        switch_mps;
  logic [3:0]  qe_shift;
  logic [15:0] qe_renormalized;

  bpc_mq_qe_table u_qe_table (
    .index           (code_index),
    .qe              (qe),
    .next_mps_index  (next_mps_index),
    .next_lps_index  (next_lps_index),
    .switch_mps      (switch_mps),
    .qe_shift        (qe_shift),
    .qe_renormalized (qe_renormalized)
  );

  // interval update
  logic        deciding;
  logic        is_mps;
  logic [15:0] interval_less_qe;
  logic        below_qe;
  logic        take_qe;
  logic [16:0] code_plus_qe;
  logic [1:0]  interval_shift;
  logic [15:0] interval_next;
  logic [15:0] code_low_next;
  logic [15:0] code_sum;
  logic        code_carry;
  logic [3:0]  shift;
  logic [5:0]  index_next;
  logic        mps_next;

  assign deciding = code_valid && (code_kind == OP_DECISION);
  assign is_mps = (code_bit == code_mps);
  assign interval_less_qe = interval - qe;
  // A - Qe < Qe is tested as A < 2 Qe, beside the subtraction rather than after it.
  assign below_qe = ({1'b0, interval} < {qe, 1'b0});
  assign code_plus_qe = {1'b0, code_low} + {1'b0, qe};

  // A is taken as Qe on an MPS exchange and on an LPS without one, and then C keeps its value.
  assign take_qe = is_mps ? (!interval_less_qe[15] && below_qe) : !below_qe;

  // A - Qe is at least 0x8000 - 0x5601, so it never needs more than two shifts.
  always_comb begin
    if (interval_less_qe[15]) begin
      interval_shift = 2'd0;
    end else if (interval_less_qe[14]) begin
      interval_shift = 2'd1;
    end else begin
      interval_shift = 2'd2;
    end
  end

  assign interval_next = take_qe ? qe_renormalized : (interval_less_qe << interval_shift);
  assign code_low_next = take_qe ? (code_low << qe_shift) : (code_plus_qe[15:0] << interval_shift);
  assign code_sum = take_qe ? code_low : code_plus_qe[15:0];
  assign code_carry = !take_qe && code_plus_qe[16];
  assign shift = take_qe ? qe_shift : {2'b00, interval_shift};

  always_comb begin
    if (!is_mps) begin
      index_next = next_lps_index;
    end else if (!interval_less_qe[15]) begin
      index_next = next_mps_index;
    end else begin
      index_next = code_index;
    end
  end

  assign mps_next = code_mps ^ (!is_mps && switch_mps);

  // flush: SETBITS
  // C | 0xFFFF is below C + A exactly when C + A carries out of the low 16 bits (C > ~A).
  // C then keeps 0xFFFF in its low bits, otherwise 0x7FFF, and the upper bits never change.
  logic [15:0] flush_code;

  assign flush_code = (code_low > ~interval) ? 16'hFFFF : 16'h7FFF;

  // context registers
  logic contexts_reset;
  logic same_context;
  logic [5:0] stored_index;
  logic       stored_mps;
  logic [5:0] read_index;
  logic       read_mps;

  assign contexts_reset = code_valid && ((code_kind == OP_START) || ((code_kind == OP_PASS_END) && code_reset_ctx));
  assign same_context = deciding && (code_ctx == read_ctx);

  always_comb begin
    stored_index = '0;
    stored_mps = 1'b0;
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      if (read_ctx == k[4:0]) begin
        stored_index = ctx_index[k];
        stored_mps = ctx_mps[k];
      end
    end
  end

  // bypass from the decision ahead
  always_comb begin
    if (same_context) begin
      read_index = index_next;
      read_mps = mps_next;
    end else if (contexts_reset) begin
      read_index = initial_index(read_ctx);
      read_mps = 1'b0;
    end else begin
      read_index = stored_index;
      read_mps = stored_mps;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < NUM_CONTEXTS; k++) begin
        ctx_index[k] <= initial_index(k[4:0]);
        ctx_mps[k] <= 1'b0;
      end
    end else if (advance) begin
      for (int k = 0; k < NUM_CONTEXTS; k++) begin
        if (contexts_reset) begin
          ctx_index[k] <= initial_index(k[4:0]);
          ctx_mps[k] <= 1'b0;
        end else if (deciding && (code_ctx == k[4:0])) begin
          ctx_index[k] <= index_next;
          ctx_mps[k] <= mps_next;
        end
      end
    end
  end

  // interval stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      code_kind <= OP_DECISION;
      code_ctx <= '0;
      code_bit <= 1'b0;
      code_reset_ctx <= 1'b0;
      code_index <= '0;
      code_mps <= 1'b0;
    end else if (advance) begin
      code_valid <= read_valid;
      code_kind <= read_kind;
      code_ctx <= read_ctx;
      code_bit <= read_bit;
      code_reset_ctx <= read_reset_ctx;
      code_index <= read_index;
      code_mps <= read_mps;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= 16'h8000;
      code_low <= '0;
    end else if (advance && code_valid) begin
      if (code_kind == OP_START) begin
        interval <= 16'h8000;
        code_low <= '0;
      end else if (code_kind == OP_DECISION) begin
        interval <= interval_next;
        code_low <= code_low_next;
      end
    end
  end

  // byte-out stage
  logic        byte_in_carry;
  logic [15:0] byte_in_code;
  logic [3:0]  byte_in_shift;
  logic        byte_active;

  assign byte_in_carry = deciding && code_carry;
  assign byte_in_code = (code_kind == OP_BLOCK_END) ? flush_code : code_sum;
  assign byte_in_shift = deciding ? shift : 4'd0;

  bpc_mq_byte_out u_byte_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .advance    (advance),
    .in_valid   (code_valid),
    .in_kind    (code_kind),
    .in_carry   (byte_in_carry),
    .in_code    (byte_in_code),
    .in_shift   (byte_in_shift),
    .byte_count (byte_count),
    .byte_data  (byte_data),
    .len_valid  (len_valid),
    .len_value  (len_value),
    .len_final  (len_final),
    .active     (byte_active)
  );

  // busy covers an open block and every op or output still in the pipeline
  logic in_block;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_block <= 1'b0;
    end else if (op_take) begin
      in_block <= (op_kind != OP_BLOCK_END);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= op_take || in_block || read_valid || code_valid || byte_active;
    end
  end

endmodule
