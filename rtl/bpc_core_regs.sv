// Core side of the register file. It keeps the core copy of the configuration,
// the sticky STATUS bits and the two counters, and answers the APB side's
// configuration and snapshot requests with four-phase acknowledges. From its
// reset until a reload answer whose request rose after our reset has arrived,
// it holds reload_req high and cfg_loaded low, which keeps the scaler and the
// mask propagator from taking any beat.
module bpc_core_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic [11:0] cfg_data,
  output logic        cfg_ack,
  output logic        reload_req,
  input  logic        snap_req,
  input  logic [2:0]  snap_clear,
  output logic        snap_ack,
  output logic [35:0] snap_data,

  output logic        cfg_loaded,
  output logic        cfg_enable,
  output logic [3:0]  cfg_shift,
  output logic [5:0]  cfg_style,

  input  logic        stat_saturated,
  input  logic        stat_coef_frame,
  input  logic        stat_mask_frame,
  input  logic        block_done,
  input  logic        tile_done,
  input  logic        core_busy
);

  // crossings from the APB side
  logic cfg_req_seen;
  logic snap_req_seen;

  bpc_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_cfg_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (cfg_req),
    .sync_out (cfg_req_seen)
  );

  bpc_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_snap_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (snap_req),
    .sync_out (snap_req_seen)
  );

  // Both request synchronizers read 0 for two cycles after our reset, whatever
  // the APB side holds. A request is trusted only once it has been seen low
  // after they have refilled, because a request that was already up was
  // loaded before our reset ended. Such a snapshot request is never answered,
  // and such a configuration word is acknowledged but cannot end the reload.
  logic [1:0] sync_filled;
  logic       cfg_req_fresh;
  logic       snap_req_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_filled <= '0;
      cfg_req_fresh <= 1'b0;
      snap_req_fresh <= 1'b0;
    end else begin
      sync_filled <= {sync_filled[0], 1'b1};
      if (sync_filled[1] & !cfg_req_seen) begin
        cfg_req_fresh <= 1'b1;
      end
      if (sync_filled[1] & !snap_req_seen) begin
        snap_req_fresh <= 1'b1;
      end
    end
  end

  // configuration copy
  logic cfg_take;

  assign cfg_take = cfg_req_seen & !cfg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      reload_req <= 1'b1;
      cfg_loaded <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_shift <= '0;
      cfg_style <= '0;
    end else begin
      if (cfg_take) begin
        cfg_ack <= 1'b1;
      end else if (!cfg_req_seen) begin
        cfg_ack <= 1'b0;
      end

      if (cfg_take) begin
        cfg_enable <= cfg_data[0];
        cfg_shift <= cfg_data[4:1];
        cfg_style <= cfg_data[10:5];
      end

      // Only a reload answer whose request rose after our reset ends the
      // reload, so the first word that we run on carries every write that
      // completed before the release. That also keeps reload_req high long
      // enough for the APB side to see.
      if (cfg_take & cfg_data[11] & cfg_req_fresh) begin
        cfg_loaded <= 1'b1;
        reload_req <= 1'b0;
      end
    end
  end

  // status and counters
  logic       snap_take;
  logic [2:0] status;
  logic [2:0] status_set;
  logic [2:0] status_clear;
  logic [15:0] tile_count;
  logic [15:0] block_count;

  assign snap_take = snap_req_seen & !snap_ack & snap_req_fresh;
  assign status_set = {stat_mask_frame, stat_coef_frame, stat_saturated};
  assign status_clear = snap_take ? snap_clear : 3'b000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      tile_count <= '0;
      block_count <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      if (tile_done) begin
        tile_count <= tile_count + 16'd1;
      end
      if (block_done) begin
        block_count <= block_count + 16'd1;
      end
    end
  end

  // snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else if (snap_take) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_seen) begin
      snap_ack <= 1'b0;
    end
  end

  // Held without reset, so that a core reset cannot change the word while the
  // APB side samples it. A request left up by a short reset is not taken, so
  // the word stays stable until the APB side has dropped it.
  always_ff @(posedge clk) begin
    if (snap_take) begin
      snap_data <= {block_count, tile_count, core_busy, status};
    end
  end

endmodule
