// ============================================================================
// quad_labeler.sv : quadrant labeler partition
// ============================================================================

module quad_labeler
  import cct_pkg::*;
#(
  parameter int LANES = QUAD_LANES
) (
  input  logic                        clk_core,
  input  logic                        rst_n,

  // Test
  input  logic                        scan_en,
  input  logic [SCAN_QUAD_CHAINS-1:0] scan_in,
  output logic [SCAN_QUAD_CHAINS-1:0] scan_out,

  // Hit lanes
  input  logic [LANES-1:0]            lane_valid,
  input  logic [64*LANES-1:0]         lane_data,
  output logic                        lane_ready,

  // Slice markers
  input  logic                        slice_valid,
  output logic                        slice_ready,
  input  logic [SLICE_W-1:0]          slice_number,
  input  logic [1:0]                  slice_split,

  // Fragment records
  output logic                        frag_valid,
  input  logic                        frag_ready,
  output logic                        frag_last,
  output logic [63:0]                 frag_data,

  // Equivalence records
  output logic [LANES-1:0]            equiv_valid,
  input  logic                        equiv_ready,
  output logic [EQUIV_W*LANES-1:0]    equiv_data
);

endmodule
