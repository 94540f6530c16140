// Decision FIFO between the context unit and the MQ coder, up to four ops in, one out.
// The ops arrive in four fixed slots with a mask and are registered once before they are
// packed into the entries, which keeps the packing out of the context unit's cycle.
module bpc_lane_op_fifo #(
  parameter int DEPTH = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic [3:0] push_mask,
  input  logic [3:0][1:0] push_kind,
  input  logic [3:0][4:0] push_ctx,
  input  logic [3:0] push_bit,
  input  logic       push_reset_ctx,
  output logic       space4,

  output logic       op_valid,
  input  logic       op_ready,
  output logic [1:0] op_kind,
  output logic [4:0] op_ctx,
  output logic       op_bit,
  output logic       op_reset_ctx,
  output logic       not_empty
);

  localparam int PTR_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][1:0] entry_kind;
  logic [DEPTH-1:0][4:0] entry_ctx;
  logic [DEPTH-1:0]      entry_bit;
  logic [DEPTH-1:0]      entry_reset_ctx;
  logic [PTR_BITS-1:0]   write_ptr;
  logic [PTR_BITS-1:0]   read_ptr;
  logic [PTR_BITS:0]     count;
  logic                  pop;
  logic [3:0]            stage_mask;
  logic [2:0]            stage_count;
  logic [3:0][1:0]       packed_slot;
  logic [3:0][1:0]       stage_kind;
  logic [3:0][4:0]       stage_ctx;
  logic [3:0]            stage_bit;
  logic                  stage_reset_ctx;

  assign pop = op_valid && op_ready;
  assign op_valid = (count != '0);
  assign not_empty = op_valid || (stage_mask != 4'h0);
  // Room for four more ops, from registers alone: the limit for each staged count is
  // compared with the entry count in parallel.
  logic [2:0] staged;

  always_comb begin
    space4 = 1'b0;
    for (int ops = 0; ops <= 4; ops++) begin
      if (staged == 3'(ops)) begin
        space4 = (count <= (PTR_BITS + 1)'(DEPTH - 4 - ops));
      end
    end
  end

  // input stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_mask <= '0;
      staged <= '0;
      stage_kind <= '0;
      stage_ctx <= '0;
      stage_bit <= '0;
      stage_reset_ctx <= 1'b0;
    end else begin
      stage_mask <= push_mask;
      staged <= 3'(push_mask[0]) + 3'(push_mask[1]) + 3'(push_mask[2]) + 3'(push_mask[3]);
      stage_kind <= push_kind;
      stage_ctx <= push_ctx;
      stage_bit <= push_bit;
      stage_reset_ctx <= push_reset_ctx;
    end
  end

  assign op_kind = entry_kind[read_ptr];
  assign op_ctx = entry_ctx[read_ptr];
  assign op_bit = entry_bit[read_ptr];
  assign op_reset_ctx = entry_reset_ctx[read_ptr];

  // slot of the n-th op in the mask
  always_comb begin
    stage_count = 3'd0;
    packed_slot = '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (stage_mask[slot]) begin
        packed_slot[stage_count[1:0]] = 2'(slot);
        stage_count = stage_count + 3'd1;
      end
    end
  end

  // write slots
  logic [DEPTH-1:0][PTR_BITS-1:0] slot_offset;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      slot_offset[slot] = PTR_BITS'(slot) - write_ptr;
    end
  end

  // Entries are clocked in groups of four by the write pointer. A push of up to four ops
  // starting at write_ptr touches its own group and, when it wraps past the group's end,
  // the next one, so both enables come from the pointer and the staged mask alone.
  localparam int GROUPS = DEPTH / 4;

  logic [PTR_BITS-3:0] first_group;
  logic                spill;
  logic [GROUPS-1:0]   group_load;
  logic [GROUPS-1:0]   group_clk;

  assign first_group = write_ptr[PTR_BITS-1:2];
  assign spill = (3'(write_ptr[1:0]) + stage_count) > 3'd4;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    assign group_load[group] = (stage_mask != 4'h0 && first_group == (PTR_BITS - 2)'(group))
                               || (spill && first_group + 1'b1 == (PTR_BITS - 2)'(group));

    bpc_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_load[group]),
      .test_enable (scan_en),
      .gated_clk   (group_clk[group])
    );

    logic [3:0][1:0] kind_q;
    logic [3:0][4:0] ctx_q;
    logic [3:0]      bit_q;
    logic [3:0]      reset_ctx_q;

    always_ff @(posedge group_clk[group] or negedge rst_n) begin
      if (!rst_n) begin
        kind_q <= '0;
        ctx_q <= '0;
        bit_q <= '0;
        reset_ctx_q <= '0;
      end else begin
        for (int member = 0; member < 4; member++) begin
          if (slot_offset[group * 4 + member] < PTR_BITS'(stage_count)) begin
            kind_q[member] <= stage_kind[packed_slot[slot_offset[group * 4 + member][1:0]]];
            ctx_q[member] <= stage_ctx[packed_slot[slot_offset[group * 4 + member][1:0]]];
            bit_q[member] <= stage_bit[packed_slot[slot_offset[group * 4 + member][1:0]]];
            reset_ctx_q[member] <= stage_reset_ctx;
          end
        end
      end
    end

    assign entry_kind[group * 4 +: 4] = kind_q;
    assign entry_ctx[group * 4 +: 4] = ctx_q;
    assign entry_bit[group * 4 +: 4] = bit_q;
    assign entry_reset_ctx[group * 4 +: 4] = reset_ctx_q;
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + PTR_BITS'(stage_count);
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + (PTR_BITS + 1)'(stage_count) - (PTR_BITS + 1)'(pop);
    end
  end

endmodule
