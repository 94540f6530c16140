// Max-shift ROI scaler and bit-plane coder of one image tile stream. The
// mask propagator and the scaler fill the lanes' SRAMs, each lane codes one
// code-block at a time, and the merger tags the lanes' words onto cs_*.
module mortirolo_bpc
  import bpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic [15:0] coef_data,
  input  logic [4:0]  coef_block,
  input  logic        coef_last,
  input  logic        coef_valid,
  output logic        coef_ready,

  input  logic [7:0]  mask_data,
  input  logic        mask_last,
  input  logic        mask_valid,
  output logic        mask_ready,

  output logic [31:0] cs_data,
  output logic [1:0]  cs_kind,
  output logic [5:0]  cs_block,
  output logic        cs_last,
  output logic        cs_valid,
  input  logic        cs_ready,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_n;
  logic apb_rst_n;

  bpc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  bpc_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  // configuration and status
  logic       cfg_loaded;
  logic       cfg_enable;
  logic [3:0] cfg_shift;
  logic [5:0] cfg_style;
  logic       stat_saturated;
  logic       stat_coef_frame;
  logic       stat_mask_frame;
  logic       block_done;
  logic       tile_done;
  logic       core_busy;

  logic       cfg_req;
  logic [11:0] cfg_data;
  logic       cfg_ack;
  logic       reload_req;
  logic       snap_req;
  logic [2:0] snap_clear;
  logic       snap_ack;
  logic [35:0] snap_data;

  bpc_regs u_regs (
    .pclk        (pclk),
    .rst_n       (apb_rst_n),
    .paddr       (apb_paddr),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .cfg_req     (cfg_req),
    .cfg_data    (cfg_data),
    .cfg_ack     (cfg_ack),
    .reload_req  (reload_req),
    .snap_req    (snap_req),
    .snap_clear  (snap_clear),
    .snap_ack    (snap_ack),
    .snap_data   (snap_data)
  );

  bpc_core_regs u_core_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cfg_req         (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .reload_req      (reload_req),
    .snap_req        (snap_req),
    .snap_clear      (snap_clear),
    .snap_ack        (snap_ack),
    .snap_data       (snap_data),
    .cfg_loaded      (cfg_loaded),
    .cfg_enable      (cfg_enable),
    .cfg_shift       (cfg_shift),
    .cfg_style       (cfg_style),
    .stat_saturated  (stat_saturated),
    .stat_coef_frame (stat_coef_frame),
    .stat_mask_frame (stat_mask_frame),
    .block_done      (block_done),
    .tile_done       (tile_done),
    .core_busy       (core_busy)
  );

  // mask propagator
  logic [1:0][7:0] mask_lines_done;
  logic        mask_rd_valid;
  logic        mask_rd_ready;
  logic        mask_rd_buf;
  logic [8:0]  mask_rd_addr;
  logic        mask_rd_data_valid;
  logic [31:0] mask_rd_data;
  logic        mask_release;
  logic        mask_release_buf;
  logic        mask_wake;

  bpc_mask_prop u_mask_prop (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .enable         (cfg_loaded & cfg_enable),
    .mask_data      (mask_data),
    .mask_last      (mask_last),
    .mask_valid     (mask_valid),
    .mask_ready     (mask_ready),
    .lines_done     (mask_lines_done),
    .rd_valid       (mask_rd_valid),
    .rd_ready       (mask_rd_ready),
    .rd_buf         (mask_rd_buf),
    .rd_addr        (mask_rd_addr),
    .rd_data_valid  (mask_rd_data_valid),
    .rd_data        (mask_rd_data),
    .release_valid  (mask_release),
    .release_buf    (mask_release_buf),
    .scaler_wake    (mask_wake),
    .frame_error    (stat_mask_frame)
  );

  // scaler, behind its own clock gate
  logic                          scaler_clk;
  logic                          scaler_active;
  logic [NUM_LANES-1:0][1:0]     lane_half_free;
  logic [NUM_LANES-1:0]          lane_claim;
  logic                          claim_half;
  logic [NUM_LANES-1:0]          ld_valid;
  logic                          ld_half;
  logic [7:0]                    ld_addr;
  logic [63:0]                   ld_data;
  logic [NUM_LANES-1:0]          dsp_valid;
  logic                          dsp_half;
  desc_t                         dsp_desc;
  logic                          done_valid;
  logic                          done_tile;

  bpc_clock_gate u_scaler_gate (
    .clk       (clk),
    .enable    (scaler_active | coef_valid | done_valid),
    .test_enable (test_mode),
    .gated_clk (scaler_clk)
  );

  bpc_scaler u_scaler (
    .clk                (scaler_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .coef_data          (coef_data),
    .coef_block         (coef_block),
    .coef_last          (coef_last),
    .coef_valid         (coef_valid),
    .coef_ready         (coef_ready),
    .cfg_loaded         (cfg_loaded),
    .cfg_enable         (cfg_enable),
    .cfg_shift          (cfg_shift),
    .cfg_style          (cfg_style),
    .mask_lines_done    (mask_lines_done),
    .mask_rd_valid      (mask_rd_valid),
    .mask_rd_ready      (mask_rd_ready),
    .mask_rd_buf        (mask_rd_buf),
    .mask_rd_addr       (mask_rd_addr),
    .mask_rd_data_valid (mask_rd_data_valid),
    .mask_rd_data       (mask_rd_data),
    .mask_release       (mask_release),
    .mask_release_buf   (mask_release_buf),
    .mask_wake          (mask_wake),
    .lane_half_free     (lane_half_free),
    .lane_claim         (lane_claim),
    .claim_half         (claim_half),
    .ld_valid           (ld_valid),
    .ld_half            (ld_half),
    .ld_addr            (ld_addr),
    .ld_data            (ld_data),
    .dsp_valid          (dsp_valid),
    .dsp_half           (dsp_half),
    .dsp_desc           (dsp_desc),
    .done_valid         (done_valid),
    .done_tile          (done_tile),
    .stat_saturated     (stat_saturated),
    .stat_frame_error   (stat_coef_frame),
    .active             (scaler_active)
  );

  // coding lanes, each behind its own clock gate
  logic [NUM_LANES-1:0]          lane_active;
  logic [NUM_LANES-1:0]          lane_out_valid;
  logic [NUM_LANES-1:0]          lane_out_ready;
  logic [NUM_LANES-1:0][1:0]     lane_out_kind;
  logic [NUM_LANES-1:0][31:0]    lane_out_data;
  logic [NUM_LANES-1:0][5:0]     lane_out_block;
  logic [NUM_LANES-1:0]          lane_out_last;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic lane_clk;
    logic lane_enable;
    logic sram_clk;

    assign lane_enable = lane_active[lane] | lane_claim[lane] | ld_valid[lane] | dsp_valid[lane];

    bpc_clock_gate u_gate (
      .clk       (clk),
      .enable    (lane_enable),
      .test_enable (test_mode),
      .gated_clk (lane_clk)
    );

    // The block SRAM has its own gate with the lane's enable, so the clock tree can hang it on
    // the trunk ahead of the lane gate and clock the macro about 1 ns before its capture
    // registers, which its 6.7 ns read needs at 150 MHz.
    bpc_clock_gate u_sram_gate (
      .clk       (clk),
      .enable    (lane_enable),
      .test_enable (test_mode),
      .gated_clk (sram_clk)
    );

    bpc_lane u_lane (
      .clk         (lane_clk),
      .sram_clk    (sram_clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .claim_valid (lane_claim[lane]),
      .claim_half  (claim_half),
      .ld_valid    (ld_valid[lane]),
      .ld_half     (ld_half),
      .ld_addr     (ld_addr),
      .ld_data     (ld_data),
      .dsp_valid   (dsp_valid[lane]),
      .dsp_half    (dsp_half),
      .dsp_desc    (dsp_desc),
      .half_free   (lane_half_free[lane]),
      .active      (lane_active[lane]),
      .out_valid   (lane_out_valid[lane]),
      .out_ready   (lane_out_ready[lane]),
      .out_kind    (lane_out_kind[lane]),
      .out_data    (lane_out_data[lane]),
      .out_block   (lane_out_block[lane]),
      .out_last    (lane_out_last[lane])
    );
  end

  // output merger
  bpc_merge u_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_out_valid),
    .lane_ready (lane_out_ready),
    .lane_kind  (lane_out_kind),
    .lane_data  (lane_out_data),
    .lane_block (lane_out_block),
    .lane_last  (lane_out_last),
    .cs_data    (cs_data),
    .cs_kind    (cs_kind),
    .cs_block   (cs_block),
    .cs_last    (cs_last),
    .cs_valid   (cs_valid),
    .cs_ready   (cs_ready),
    .done_valid (done_valid),
    .done_tile  (done_tile),
    .block_done (block_done),
    .tile_done  (tile_done)
  );

  assign core_busy = scaler_active | (|lane_active) | cs_valid;

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
