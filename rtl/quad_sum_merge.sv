// ============================================================================
// quad_sum_merge.sv : saturating merge of two class sums
// ============================================================================

module quad_sum_merge
  import cct_pkg::*;
  import quad_pkg::*;
(
  input  quad_sum_t left,
  input  quad_sum_t right,
  output quad_sum_t merged
);

  logic [CHARGE_W:0]     charge_total;
  logic [COUNT_W:0]      count_total;
  logic [TS_W-1:0]       right_offset;
  logic [TS_W-1:0]       left_offset;
  logic                  left_earlier;
  logic [DURATION_W:0]   right_reach;
  logic [DURATION_W:0]   left_reach;
  logic [DURATION_W-1:0] right_span;
  logic [DURATION_W-1:0] left_span;

  // Plain sums
  always_comb begin
    charge_total  = {1'b0, left.charge} + {1'b0, right.charge};
    count_total   = {1'b0, left.count} + {1'b0, right.count};
    merged.charge = charge_total[CHARGE_W] ? '1 : charge_total[CHARGE_W-1:0];
    merged.count  = count_total[COUNT_W] ? '1 : count_total[COUNT_W-1:0];
  end

  // Bounding box
  always_comb begin
    merged.row_min = (right.row_min < left.row_min) ? right.row_min : left.row_min;
    merged.row_max = (right.row_max > left.row_max) ? right.row_max : left.row_max;
    merged.col_min = (right.col_min < left.col_min) ? right.col_min : left.col_min;
    merged.col_max = (right.col_max > left.col_max) ? right.col_max : left.col_max;
  end

  // First time and duration
  // Both offsets are formed so that the earlier operand is found by one serial
  // comparison and the later one's last tick is reached without a second one.
  always_comb begin
    right_offset = right.first - left.first;
    left_offset  = left.first - right.first;
    left_earlier = ~right_offset[TS_W-1];

    right_reach = {1'b0, right_offset[DURATION_W-1:0]} + {1'b0, right.duration};
    left_reach  = {1'b0, left_offset[DURATION_W-1:0]} + {1'b0, left.duration};

    if (right_offset[TS_W-1:DURATION_W] != '0 || right_reach[DURATION_W]) begin
      right_span = '1;
    end else begin
      right_span = right_reach[DURATION_W-1:0];
    end

    if (left_offset[TS_W-1:DURATION_W] != '0 || left_reach[DURATION_W]) begin
      left_span = '1;
    end else begin
      left_span = left_reach[DURATION_W-1:0];
    end

    if (left_earlier) begin
      merged.first    = left.first;
      merged.duration = (right_span > left.duration) ? right_span : left.duration;
    end else begin
      merged.first    = right.first;
      merged.duration = (left_span > right.duration) ? left_span : right.duration;
    end
  end

endmodule
