// ============================================================================
// cct_pkg.sv : shared sizes and word fields
// ============================================================================

package cct_pkg;

  // Sizing
  localparam int QUAD_LANES       = 2;
  localparam int SCAN_QUAD_CHAINS = 8;
  localparam int SCAN_TOP_CHAINS  = 12;
  localparam int SCAN_CHAINS      = SCAN_TOP_CHAINS + 4 * SCAN_QUAD_CHAINS;

  // Hit word fields
  localparam int HIT_ROW_LSB      = 0;
  localparam int HIT_COL_LSB      = 5;
  localparam int HIT_TS_LSB       = 10;
  localparam int HIT_ADC_LSB      = 41;
  localparam int HIT_PARITY_BIT   = 63;

  // Lane word fields
  localparam int LANE_ROW_LSB     = 0;
  localparam int LANE_COL_LSB     = 4;
  localparam int LANE_TS_LSB      = 8;
  localparam int LANE_ADC_LSB     = 39;

  // Widths
  localparam int TS_W             = 31;
  localparam int BUCKET_W         = 27;
  localparam int SLICE_W          = 29;
  localparam int LABEL_W          = 6;
  localparam int EQUIV_W          = 16;

  // Record types
  localparam logic [1:0] FRAG_TYPE_FRAGMENT  = 2'b01;
  localparam logic [1:0] FRAG_TYPE_SLICE     = 2'b10;
  localparam logic [1:0] EQUIV_TYPE_BOUNDARY = 2'b00;
  localparam logic [1:0] EQUIV_TYPE_JOIN     = 2'b01;
  localparam logic [1:0] EQUIV_TYPE_SLICE    = 2'b10;

endpackage
