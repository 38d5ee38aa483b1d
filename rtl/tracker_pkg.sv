// ============================================================================
// tracker_pkg.sv : sizes and constants of the speckle tracker
// ============================================================================

package tracker_pkg;

  // --------------------------------------------------------------------------
  // Correlator sizing
  // --------------------------------------------------------------------------
  localparam int LANES               = 8;
  localparam int GROUPS              = (16 + LANES - 1) / LANES;
  localparam int NODE_PASSES         = 4 * GROUPS;
  localparam int PASS_CYCLES         = 288;
  localparam int NODE_CYCLES         = PASS_CYCLES * NODE_PASSES;

  // --------------------------------------------------------------------------
  // Schedule and result path
  // --------------------------------------------------------------------------
  localparam int RESULT_DEPTH        = 2;
  localparam int FIRST_PRODUCT_DELAY = 16;
  localparam int LAST_PRODUCT_DELAY  = FIRST_PRODUCT_DELAY + NODE_CYCLES - 1;

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  localparam int CORR_SCAN_CHAINS    = 6;
  localparam int TOP_SCAN_CHAINS     = 8;
  localparam int SCAN_PORTS          = 4 * CORR_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // --------------------------------------------------------------------------
  // Register ring
  // --------------------------------------------------------------------------
  localparam logic [7:0]  RING_STATION = 8'h5A;
  localparam logic [31:0] VERSION      = 32'h0001_0002;

endpackage
