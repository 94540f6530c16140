// APB3 register file on pclk. CTRL, ROI_SHIFT and CB_STYLE live here and go
// to the core as one held word with a four-phase handshake, sent again after
// every write to them, after our own reset and while the core asks for a
// reload. STATUS and the counters live in the core, so an access to them
// raises a snapshot request that carries the W1C mask. It completes on the
// core's acknowledge, or with PSLVERR while the core is in reset or reloading.
module bpc_regs (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        cfg_req,
  output logic [11:0] cfg_data,
  input  logic        cfg_ack,
  input  logic        reload_req,
  output logic        snap_req,
  output logic [2:0]  snap_clear,
  input  logic        snap_ack,
  input  logic [35:0] snap_data
);

  localparam logic [9:0] ADDR_CTRL        = 10'h000;
  localparam logic [9:0] ADDR_ROI_SHIFT   = 10'h001;
  localparam logic [9:0] ADDR_CB_STYLE    = 10'h002;
  localparam logic [9:0] ADDR_STATUS      = 10'h003;
  localparam logic [9:0] ADDR_TILE_COUNT  = 10'h004;
  localparam logic [9:0] ADDR_BLOCK_COUNT = 10'h005;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    WAIT_ACK,
    RESPOND
  } state_t;

  // crossings from the core
  // The acknowledge synchronizers reset to 1, so after our own reset we wait
  // until the core has really dropped an acknowledge that it may still hold.
  logic cfg_ack_seen;
  logic snap_ack_seen;
  logic core_down;

  bpc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_cfg_ack_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (cfg_ack),
    .sync_out (cfg_ack_seen)
  );

  bpc_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) u_snap_ack_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (snap_ack),
    .sync_out (snap_ack_seen)
  );

  // core_down resets to 0, so an access just after our own reset is not
  // refused. A core that really is down shows up two cycles later and ends
  // the access with an error then.
  bpc_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_reload_sync (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (reload_req),
    .sync_out (core_down)
  );

  // address decode
  state_t     state;
  logic [9:0] word;
  logic       core_register;
  logic       start;
  logic       config_write;

  assign word = paddr[11:2];
  assign core_register = (word == ADDR_STATUS) | (word == ADDR_TILE_COUNT) | (word == ADDR_BLOCK_COUNT);
  assign start = (state == IDLE) & psel & penable;
  assign config_write = start & pwrite & ((word == ADDR_CTRL) | (word == ADDR_ROI_SHIFT) | (word == ADDR_CB_STYLE));

  // configuration registers
  logic       ctrl_enable;
  logic [3:0] roi_shift;
  logic [5:0] cb_style;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b0;
      roi_shift <= '0;
      cb_style <= '0;
    end else if (config_write) begin
      if (word == ADDR_CTRL) begin
        ctrl_enable <= pwdata[0];
      end
      if (word == ADDR_ROI_SHIFT) begin
        roi_shift <= pwdata[3:0];
      end
      if (word == ADDR_CB_STYLE) begin
        cb_style <= pwdata[5:0];
      end
    end
  end

  logic [31:0] local_value;

  always_comb begin
    local_value = '0;
    case (word)
      ADDR_CTRL:      local_value[0] = ctrl_enable;
      ADDR_ROI_SHIFT: local_value[3:0] = roi_shift;
      ADDR_CB_STYLE:  local_value[5:0] = cb_style;
      default:        local_value = '0;
    endcase
  end

  // snapshot fields
  logic [31:0] core_value;

  always_comb begin
    core_value = '0;
    case (word)
      ADDR_STATUS: begin
        core_value[2:0] = snap_data[2:0];
        core_value[8] = snap_data[3];
      end
      ADDR_TILE_COUNT:  core_value[15:0] = snap_data[19:4];
      ADDR_BLOCK_COUNT: core_value[15:0] = snap_data[35:20];
      default:          core_value = '0;
    endcase
  end

  // transfers
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      snap_req <= 1'b0;
      prdata <= '0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start & !core_register) begin
            prdata <= local_value;
            pslverr <= 1'b0;
            pready <= 1'b1;
            state <= RESPOND;
          end else if (start & core_down) begin
            prdata <= '0;
            pslverr <= 1'b1;
            pready <= 1'b1;
            state <= RESPOND;
          end else if (start) begin
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (core_down) begin
            prdata <= '0;
            pslverr <= 1'b1;
            pready <= 1'b1;
            state <= RESPOND;
          end else if (!snap_ack_seen) begin
            snap_req <= 1'b1;
            state <= WAIT_ACK;
          end
        end

        // A core reset while we wait also ends the transfer with an error,
        // even when an acknowledge arrives in the same cycle.
        WAIT_ACK: begin
          if (core_down) begin
            snap_req <= 1'b0;
            prdata <= '0;
            pslverr <= 1'b1;
            pready <= 1'b1;
            state <= RESPOND;
          end else if (snap_ack_seen) begin
            snap_req <= 1'b0;
            prdata <= core_value;
            pslverr <= 1'b0;
            pready <= 1'b1;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          pready <= 1'b0;
          pslverr <= 1'b0;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Held without reset. The clear mask is loaded a cycle before the request
  // rises and only while the request is low.
  always_ff @(posedge pclk) begin
    if (start) begin
      snap_clear <= (pwrite & (word == ADDR_STATUS)) ? pwdata[2:0] : 3'b000;
    end
  end

  // configuration sender
  logic cfg_pending;
  logic cfg_loading;
  logic cfg_start;

  assign cfg_start = cfg_pending & !cfg_loading & !cfg_req & !cfg_ack_seen;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= 1'b1;
      cfg_loading <= 1'b0;
      cfg_req <= 1'b0;
    end else begin
      if (config_write | core_down) begin
        cfg_pending <= 1'b1;
      end else if (cfg_start) begin
        cfg_pending <= 1'b0;
      end

      cfg_loading <= cfg_start;

      if (cfg_loading) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_seen) begin
        cfg_req <= 1'b0;
      end
    end
  end

  // Held without reset, so that our own reset cannot change the word while
  // the core samples it. The reset values are loaded after release, one cycle
  // before the request rises. Bit 11 marks a word sent in answer to a reload.
  always_ff @(posedge pclk) begin
    if (cfg_start) begin
      cfg_data <= {core_down, cb_style, roi_shift, ctrl_enable};
    end
  end

endmodule
