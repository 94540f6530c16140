// Lane output: packs code bytes into words and queues header, code and pass-length words.
// The FIFO shifts towards entry 0, so out_* come straight from flops. The coder is held
// (coder_ready low) unless two words fit, because one cycle can complete a code word and
// bring a pass length. The final length waits until the partial code word has been sent.
module bpc_lane_output
  import bpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        header_valid,
  output logic        header_ready,
  input  logic [31:0] header_data,
  input  logic [5:0]  header_block,
  input  logic        header_last,

  input  logic        tag_push,
  input  logic [5:0]  tag_block,

  output logic        coder_ready,
  input  logic [1:0]  byte_count,
  input  logic [15:0] byte_data,
  input  logic        len_valid,
  input  logic [15:0] len_value,
  input  logic        len_final,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [1:0]  out_kind,
  output logic [31:0] out_data,
  output logic [5:0]  out_block,
  output logic        out_last,

  output logic        busy
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [1:0]  kind;
    logic [31:0] data;
    logic [5:0]  block;
    logic        last;
  } word_t;

  word_t [DEPTH-1:0] entry;
  logic  [2:0]       count;
  logic  [2:0]       free;

  // block tags of coded blocks, oldest first
  logic [1:0][5:0] tag;
  logic [1:0]      tag_count;
  logic [5:0]      coder_block;
  logic            tag_pop;

  assign coder_block = tag[0];

  // packer and pass counter
  logic [23:0] part_bytes;
  logic [1:0]  part_count;
  logic [6:0]  pass_number;
  logic        final_pending;
  logic [15:0] final_value;
  logic        header_pending;
  word_t       header_word;

  logic pop;

  assign pop = out_valid && out_ready;
  assign free = 3'(DEPTH) - count;
  assign coder_ready = (free >= 3'd2) && !final_pending && !header_pending;
  assign header_ready = !header_pending;

  // words formed this cycle
  word_t push_word [2];
  logic [1:0] push_count;

  logic [39:0] joined;
  logic [2:0]  joined_count;
  logic [23:0] next_part_bytes;
  logic [1:0]  next_part_count;
  logic        code_word_done;

  // Bytes past the valid count stay zero, which pads the last code word.
  logic [15:0] new_bytes;

  always_comb begin
    case (byte_count)
      2'd1: new_bytes = {byte_data[15:8], 8'h0};
      2'd2: new_bytes = byte_data;
      default: new_bytes = 16'h0;
    endcase
    case (part_count)
      2'd0: joined = {new_bytes, 24'h0};
      2'd1: joined = {part_bytes[23:16], new_bytes, 16'h0};
      2'd2: joined = {part_bytes[23:8], new_bytes, 8'h0};
      default: joined = {part_bytes, new_bytes};
    endcase
    joined_count = 3'(part_count) + 3'(byte_count);
    code_word_done = (joined_count >= 3'd4);
    if (code_word_done) begin
      next_part_bytes = {joined[7:0], 16'h0};
      next_part_count = 2'(joined_count - 3'd4);
    end else begin
      next_part_bytes = joined[39:16];
      next_part_count = 2'(joined_count);
    end
  end

  logic header_taken;

  always_comb begin
    push_count = 2'd0;
    push_word[0] = '0;
    push_word[1] = '0;
    tag_pop = 1'b0;
    header_taken = 1'b0;

    if (coder_ready) begin
      if (code_word_done) begin
        push_word[0] = '{kind: KIND_CODE, data: joined[39:8], block: coder_block, last: 1'b0};
        push_count = 2'd1;
      end
      if (len_valid && !len_final) begin
        push_word[push_count[0]] = '{kind: KIND_LENGTH, data: {9'h0, pass_number, len_value},
                                     block: coder_block, last: 1'b0};
        push_count = push_count + 2'd1;
      end
    end else if (final_pending && free != 3'd0) begin
      if (part_count != 2'd0) begin
        push_word[0] = '{kind: KIND_CODE, data: {part_bytes, 8'h0}, block: coder_block, last: 1'b0};
      end else begin
        push_word[0] = '{kind: KIND_LENGTH, data: {9'h0, pass_number, final_value},
                         block: coder_block, last: 1'b1};
        tag_pop = 1'b1;
      end
      push_count = 2'd1;
    end else if (header_pending && free != 3'd0) begin
      push_word[0] = header_word;
      push_count = 2'd1;
      header_taken = 1'b1;
    end
  end

  // packer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_bytes <= '0;
      part_count <= '0;
      pass_number <= '0;
      final_pending <= 1'b0;
      final_value <= '0;
    end else begin
      if (coder_ready) begin
        part_bytes <= next_part_bytes;
        part_count <= next_part_count;
        if (len_valid && !len_final) begin
          pass_number <= pass_number + 7'd1;
        end
        if (len_valid && len_final) begin
          final_pending <= 1'b1;
          final_value <= len_value;
        end
      end else if (final_pending && free != 3'd0) begin
        if (part_count != 2'd0) begin
          part_count <= 2'd0;
          part_bytes <= '0;
        end else begin
          final_pending <= 1'b0;
          pass_number <= '0;
        end
      end
    end
  end

  // header, its word behind a gate that opens only when a header is taken in
  logic header_load;
  logic header_clk;

  assign header_load = header_valid && header_ready;

  bpc_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
    end else begin
      if (header_load) begin
        header_pending <= 1'b1;
      end else if (header_taken) begin
        header_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_word <= '0;
    end else if (header_load) begin
      header_word <= '{kind: KIND_HEADER, data: header_data, block: header_block,
                       last: header_last};
    end
  end

  // tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
      tag_count <= '0;
    end else begin
      case ({tag_push, tag_pop})
        2'b10: begin
          tag[tag_count[0]] <= tag_block;
          tag_count <= tag_count + 2'd1;
        end
        2'b01: begin
          tag[0] <= tag[1];
          tag_count <= tag_count - 2'd1;
        end
        2'b11: begin
          tag[0] <= (tag_count == 2'd1) ? tag_block : tag[1];
          tag[1] <= tag_block;
        end
        default: begin
        end
      endcase
    end
  end

  // output FIFO, whose entries change only on a push or a pop
  logic [2:0] base;
  logic       fifo_load;
  logic       fifo_clk;

  assign base = count - 3'(pop);
  assign fifo_load = pop || (push_count != 2'd0);

  bpc_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (fifo_load),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (3'(slot) == base && push_count != 2'd0) begin
          entry[slot] <= push_word[0];
        end else if (3'(slot) == base + 3'd1 && push_count == 2'd2) begin
          entry[slot] <= push_word[1];
        end else if (pop && slot < DEPTH - 1) begin
          entry[slot] <= entry[slot + 1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= base + 3'(push_count);
    end
  end

  assign out_valid = (count != 3'd0);
  assign out_kind = entry[0].kind;
  assign out_data = entry[0].data;
  assign out_block = entry[0].block;
  assign out_last = entry[0].last;

  assign busy = (count != 3'd0) || (part_count != 2'd0) || final_pending || header_pending
                || (tag_count != 2'd0);

endmodule
