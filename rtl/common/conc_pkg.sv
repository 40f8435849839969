// ============================================================================
// conc_pkg.sv : word formats and sizes shared by both levels
// ============================================================================

package conc_pkg;

  // Word types in bits 31:27
  localparam logic [4:0] TYPE_EVENT_HEADER  = 5'd24;
  localparam logic [4:0] TYPE_LAYER_HEADER  = 5'd25;
  localparam logic [4:0] TYPE_READBACK      = 5'd26;
  localparam logic [4:0] TYPE_EVENT_TRAILER = 5'd28;
  localparam logic [4:0] TYPE_SL_TRAILER    = 5'd30;
  localparam logic [4:0] TYPE_CANDIDATE     = 5'd31;

  // Downlink commands in bits 14:12
  localparam logic [2:0] CMD_IDLE     = 3'd0;
  localparam logic [2:0] CMD_BCR      = 3'd1;
  localparam logic [2:0] CMD_ECR      = 3'd2;
  localparam logic [2:0] CMD_CFG_HEAD = 3'd3;
  localparam logic [2:0] CMD_CFG_DATA = 3'd4;

  // Configuration targets
  localparam logic [2:0] TARGET_TOP       = 3'd0;
  localparam logic [2:0] TARGET_BROADCAST = 3'd7;

  // Time base and trigger handling
  localparam int TIME_BITS       = 12;
  localparam int LATE_MAX        = 6;
  localparam int LAG_LIMIT       = 1024;
  localparam int SLOT_COUNT      = 8;
  localparam int OPEN_MAX        = 4;
  localparam int EVT_CREDITS     = 16;
  localparam int CANDIDATE_MAX   = 16;
  localparam int PAIR_DEPTH      = 6;

  // Register reset values
  localparam logic [10:0] LATENCY_DEFAULT   = 11'd501;
  localparam logic [11:0] ORBIT_DEFAULT     = 12'd3564;
  localparam logic [4:0]  WINDOW_DEFAULT    = 5'd16;
  localparam logic [9:0]  TMAX_DEFAULT      = 10'd500;
  localparam logic [5:0]  TOLERANCE_DEFAULT = 6'd8;

endpackage
