// ============================================================================
// quad_sum_fold.sv : saturating merge of up to three class sums
// ============================================================================

module quad_sum_fold
  import cct_pkg::*;
  import quad_pkg::*;
(
  input  quad_sum_t [2:0] part,
  input  logic [2:0]      present,
  output quad_sum_t       merged
);

  // ==========================================================================
  // Plain sums
  // ==========================================================================

  logic [CHARGE_W+1:0] charge_total;
  logic [COUNT_W+1:0]  count_total;

  always_comb begin
    charge_total = '0;
    count_total  = '0;
    for (int index = 0; index < 3; index++) begin
      if (present[index]) begin
        charge_total = charge_total + (CHARGE_W+2)'(part[index].charge);
        count_total  = count_total + (COUNT_W+2)'(part[index].count);
      end
    end
    merged.charge = (charge_total[CHARGE_W+1:CHARGE_W] != 2'd0) ? '1 : charge_total[CHARGE_W-1:0];
    merged.count  = (count_total[COUNT_W+1:COUNT_W] != 2'd0) ? '1 : count_total[COUNT_W-1:0];
  end

  // ==========================================================================
  // Bounding box
  // ==========================================================================

  // An absent part stands as an empty box
  always_comb begin
    merged.row_min = 4'hF;
    merged.row_max = 4'h0;
    merged.col_min = 4'hF;
    merged.col_max = 4'h0;
    for (int index = 0; index < 3; index++) begin
      if (present[index]) begin
        merged.row_min = (part[index].row_min < merged.row_min) ? part[index].row_min : merged.row_min;
        merged.row_max = (part[index].row_max > merged.row_max) ? part[index].row_max : merged.row_max;
        merged.col_min = (part[index].col_min < merged.col_min) ? part[index].col_min : merged.col_min;
        merged.col_max = (part[index].col_max > merged.col_max) ? part[index].col_max : merged.col_max;
      end
    end
  end

  // ==========================================================================
  // First time and duration
  // ==========================================================================

  // One serial difference per pair gives the order both ways and the offset
  // of either part from the other. An offset of 32 ticks or more saturates
  // the duration, so only its low five bits and a range test are kept.
  logic [2:0][2:0][TS_W-1:0]       difference;
  logic [2:0][2:0]                 ahead;
  logic [2:0][2:0]                 near;
  logic [2:0][2:0][DURATION_W-1:0] offset;
  logic [2:0]                      earliest;
  logic [2:0]                      chosen;

  always_comb begin
    difference = '0;
    ahead      = '0;
    near       = '0;
    offset     = '0;
    for (int low = 0; low < 3; low++) begin
      for (int high = low + 1; high < 3; high++) begin
        difference[low][high] = part[high].first - part[low].first;
        ahead[low][high]      = !difference[low][high][TS_W-1];
        ahead[high][low]      = difference[low][high][TS_W-1];
        near[high][low]       = difference[low][high][TS_W-1:DURATION_W] == '0;
        offset[high][low]     = difference[low][high][DURATION_W-1:0];
        near[low][high]       = difference[low][high] == '0
                                || (&difference[low][high][TS_W-1:DURATION_W] && difference[low][high][DURATION_W-1:0] != '0);
        offset[low][high]     = -difference[low][high][DURATION_W-1:0];
      end
    end
    for (int index = 0; index < 3; index++) begin
      earliest[index] = present[index];
      for (int other = 0; other < 3; other++) begin
        if (other != index && present[other] && !ahead[index][other]) begin
          earliest[index] = 1'b0;
        end
      end
    end
    chosen[0] = earliest[0];
    chosen[1] = earliest[1] && !earliest[0];
    chosen[2] = !chosen[0] && !chosen[1];
  end

  // Reach of every part's last tick from each candidate first time, offset
  // [part][from] being the part's first time less the candidate's
  logic [2:0][DURATION_W-1:0] span;

  always_comb begin
    logic [DURATION_W:0]   reach;
    logic [DURATION_W-1:0] limited;
    reach   = '0;
    limited = '0;
    for (int from = 0; from < 3; from++) begin
      span[from] = part[from].duration;
      for (int index = 0; index < 3; index++) begin
        if (index != from && present[index]) begin
          reach   = {1'b0, offset[index][from]} + {1'b0, part[index].duration};
          limited = (!near[index][from] || reach[DURATION_W]) ? '1 : reach[DURATION_W-1:0];
          span[from] = (limited > span[from]) ? limited : span[from];
        end
      end
    end
  end

  always_comb begin
    merged.first    = '0;
    merged.duration = '0;
    for (int from = 0; from < 3; from++) begin
      if (chosen[from]) begin
        merged.first    = merged.first | part[from].first;
        merged.duration = merged.duration | span[from];
      end
    end
  end

endmodule
