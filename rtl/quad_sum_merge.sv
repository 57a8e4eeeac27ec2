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

  logic [16:0]     charge_total;
  logic [8:0]      count_total;
  logic [20:0]     row_total;
  logic [20:0]     col_total;
  logic [TS_W-1:0] right_offset;
  logic [TS_W-1:0] left_offset;
  logic            left_earlier;
  logic [8:0]      right_reach;
  logic [8:0]      left_reach;
  logic [7:0]      right_span;
  logic [7:0]      left_span;

  // Plain sums
  always_comb begin
    charge_total = {1'b0, left.charge} + {1'b0, right.charge};
    count_total  = {1'b0, left.count} + {1'b0, right.count};
    row_total    = {1'b0, left.row_sum} + {1'b0, right.row_sum};
    col_total    = {1'b0, left.col_sum} + {1'b0, right.col_sum};
    merged.charge  = charge_total[16] ? '1 : charge_total[15:0];
    merged.count   = count_total[8] ? '1 : count_total[7:0];
    merged.row_sum = row_total[20] ? '1 : row_total[19:0];
    merged.col_sum = col_total[20] ? '1 : col_total[19:0];
  end

  // First time and duration
  // Both offsets are formed so that the earlier operand is found by one serial
  // comparison and the later one's last tick is reached without a second one.
  always_comb begin
    right_offset = right.first - left.first;
    left_offset  = left.first - right.first;
    left_earlier = ~right_offset[TS_W-1];

    right_reach = {1'b0, right_offset[7:0]} + {1'b0, right.duration};
    left_reach  = {1'b0, left_offset[7:0]} + {1'b0, left.duration};

    if (right_offset[TS_W-1:8] != '0 || right_reach[8]) begin
      right_span = '1;
    end else begin
      right_span = right_reach[7:0];
    end

    if (left_offset[TS_W-1:8] != '0 || left_reach[8]) begin
      left_span = '1;
    end else begin
      left_span = left_reach[7:0];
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
