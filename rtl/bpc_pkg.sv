package bpc_pkg;

  localparam int NUM_LANES = 3;
  localparam int SCAN_CHAINS = 8;

  // block descriptor, taken by the scaler and kept by a lane for each SRAM half
  typedef struct packed {
    logic [4:0] index;
    logic       tile;
    logic [3:0] shift;
    logic [5:0] style;
    logic [4:0] top_plane;
    logic       coded;
    logic       small_block;
  } desc_t;

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_CODE   = 2'd1;
  localparam logic [1:0] KIND_LENGTH = 2'd2;

  localparam int STYLE_VCAUSAL = 3;

endpackage
