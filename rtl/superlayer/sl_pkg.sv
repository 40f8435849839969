// ============================================================================
// sl_pkg.sv : superlayer partition sizes
// ============================================================================

package sl_pkg;

  localparam int LAYER_COUNT      = 4;
  localparam int ADDR_BITS        = 10;
  localparam int REORDER_DEPTH    = 8;
  localparam int RELEASE_DISTANCE = 7;
  localparam int EARLY_MAX        = 2;
  localparam int PAIR_INDEX_BITS  = $clog2(conc_pkg::PAIR_DEPTH);
  localparam int CANDIDATE_STORE  = 4;
  localparam int STORE_INDEX_BITS = $clog2(CANDIDATE_STORE);

  // Crossing times are compared as 12-bit signed distances
  function automatic logic time_before(input logic [11:0] first, input logic [11:0] second);
    return 12'(first - second) >= 12'h800;
  endfunction

endpackage
