// ============================================================================
// quad_pkg.sv : quadrant labeler sizes, types and helpers
// ============================================================================

package quad_pkg;

  import cct_pkg::*;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // Each root label owns the sum entry of the same index
  localparam int LABELS        = 32;
  localparam int INDEX_W       = 5;
  localparam int EPOCH_W       = 3;
  localparam int NEIGHBORS     = 9;
  localparam int SLOTS         = 4;
  localparam int SKID_DEPTH    = 3;
  localparam int JOB_DEPTH     = 4;
  localparam int JOB_INDEX_W   = 2;
  localparam int MARKER_W      = 3;
  localparam int EQUIV_DEPTH   = 32;
  localparam int EQUIV_INDEX_W = 5;
  localparam int DROP_W        = 16;

  // Neighborhood positions, row offset major (south row first)
  localparam int POS_SW        = 0;
  localparam int POS_S         = 1;
  localparam int POS_SE        = 2;
  localparam int POS_W         = 3;
  localparam int POS_CENTER    = 4;
  localparam int POS_E         = 5;
  localparam int POS_NW        = 6;
  localparam int POS_N         = 7;
  localparam int POS_NE        = 8;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [3:0]      row;
    logic [3:0]      col;
    logic [TS_W-1:0] ts;
    logic [7:0]      adc;
  } quad_hit_t;

  // Fields saturate at the cluster record's limits
  typedef struct packed {
    logic [CHARGE_W-1:0]   charge;
    logic [COUNT_W-1:0]    count;
    logic [TS_W-1:0]       first;
    logic [DURATION_W-1:0] duration;
    logic [3:0]            row_min;
    logic [3:0]            row_max;
    logic [3:0]            col_min;
    logic [3:0]            col_max;
  } quad_sum_t;

  typedef struct packed {
    logic               valid;
    logic [INDEX_W-1:0] label;
    logic [1:0]         tick;
  } quad_entry_t;

  typedef struct packed {
    logic               valid;
    logic [INDEX_W-1:0] label;
  } quad_slot_t;

  // ==========================================================================
  // Vector helpers
  // ==========================================================================

  function automatic logic [LABELS-1:0] lowest_label(input logic [LABELS-1:0] vector);
    logic [LABELS-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < LABELS; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return vector & ~below;
  endfunction

  function automatic logic [INDEX_W-1:0] label_index(input logic [LABELS-1:0] onehot);
    logic [INDEX_W-1:0] index;
    index = '0;
    for (int i = 0; i < LABELS; i++) begin
      if (onehot[i]) begin
        index = index | INDEX_W'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [LABELS-1:0] label_onehot(input logic [INDEX_W-1:0] index);
    logic [LABELS-1:0] onehot;
    onehot = '0;
    onehot[index] = 1'b1;
    return onehot;
  endfunction

  // Ticks of one slice compare as plain magnitudes
  function automatic logic [1:0] tick_max(input logic [1:0] left, input logic [1:0] right);
    return (left > right) ? left : right;
  endfunction

  // One hit as a class sum
  function automatic quad_sum_t hit_sum(input quad_hit_t hit);
    quad_sum_t sum;
    sum.charge   = CHARGE_W'(hit.adc);
    sum.count    = COUNT_W'(1);
    sum.first    = hit.ts;
    sum.duration = '0;
    sum.row_min  = hit.row;
    sum.row_max  = hit.row;
    sum.col_min  = hit.col;
    sum.col_max  = hit.col;
    return sum;
  endfunction

endpackage
