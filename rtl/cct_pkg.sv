// ============================================================================
// cct_pkg.sv : shared sizes and word fields
// ============================================================================

package cct_pkg;

  // Sizing
  localparam int QUAD_LANES       = 1;
  localparam int SPLIT_W          = $clog2(QUAD_LANES + 1);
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
  localparam int LANE_W           = 47;

  // Widths
  localparam int TS_W             = 31;
  localparam int BUCKET_W         = 27;
  localparam int SLICE_W          = 29;
  localparam int LABEL_W          = 5;
  localparam int EQUIV_W          = 15;
  localparam int FRAG_W           = 39;

  // Record fields, saturating where the cluster record does
  localparam int CHARGE_W         = 11;
  localparam int COUNT_W          = 5;
  localparam int DURATION_W       = 5;

  // Fragment first beat fields
  localparam int FRAG_LABEL_LSB    = 0;
  localparam int FRAG_CHARGE_LSB   = 5;
  localparam int FRAG_COUNT_LSB    = 16;
  localparam int FRAG_DURATION_LSB = 21;
  localparam int FRAG_COL_MIN_LSB  = 26;
  localparam int FRAG_COL_MAX_LSB  = 30;
  localparam int FRAG_TYPE_LSB     = 37;

  // Fragment second beat fields
  localparam int FRAG_FIRST_LSB    = 0;
  localparam int FRAG_ROW_MIN_LSB  = 31;
  localparam int FRAG_ROW_MAX_LSB  = 35;

  // Equivalence record fields
  localparam int EQUIV_TYPE_LSB    = 13;
  localparam int EQUIV_LABEL_LSB   = 8;
  localparam int EQUIV_POS_LSB     = 3;
  localparam int EQUIV_TICK_LSB    = 1;

  // Record types
  localparam logic [1:0] FRAG_TYPE_FRAGMENT  = 2'b01;
  localparam logic [1:0] FRAG_TYPE_SLICE     = 2'b10;
  localparam logic [1:0] EQUIV_TYPE_BOUNDARY = 2'b00;
  localparam logic [1:0] EQUIV_TYPE_JOIN     = 2'b01;
  localparam logic [1:0] EQUIV_TYPE_SLICE    = 2'b10;

endpackage
